#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_compare.py           Hand-off slack against the sign-off figures
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys

SIGNOFF_CORNER = {"slow": "SS", "fast": "FF", "typical": "TT"}
MODES = ("func", "shift")
CHECKS = ("setup", "hold")


def read_summary(path):
    """Worst slack in ps of each mode, corner and check of one level."""
    slack = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["level", "mode", "corner", "check", "wns_ps"]:
            raise ValueError(f"{path} is not a hand-off timing summary")
        for line in handle:
            words = line.split()
            if len(words) >= 5:
                slack[(words[1], words[2], words[3])] = float(words[4])
    return slack


def parse_args():
    parser = argparse.ArgumentParser(
        description="Compare the worst slack of the hand-off sessions with the figures of the sign-off runs.")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LABEL", "SUMMARY", "RUN"),
                        help="revision and level, its timing summary and its sign-off output folder")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    faults = []
    rows = []
    for label, summary, run in args.level:
        try:
            handoff = read_summary(summary)
        except (OSError, ValueError) as error:
            faults.append(f"{label}: no hand-off summary: {error}")
            continue
        try:
            with open(os.path.join(run, "report.json")) as handle:
                figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{label}: no sign-off figures in {run}: {error}")
            continue

        for mode in MODES:
            for corner, signoff_corner in SIGNOFF_CORNER.items():
                for check in CHECKS:
                    key = f"{check}_slack_{mode}_{signoff_corner}_ns"
                    ours = handoff.get((mode, corner, check))
                    theirs = figures.get(key)
                    if ours is None or theirs is None:
                        faults.append(f"{label}: {mode} {corner} {check} missing from "
                                      f"{'the hand-off summary' if ours is None else run + '/report.json'}")
                        continue
                    theirs *= 1000.0
                    difference = ours - theirs
                    rows.append((label, mode, signoff_corner, check, ours, theirs, round(difference, 1) + 0.0))
                    if abs(difference) > args.tolerance_ps:
                        faults.append(f"{label}: {mode} {signoff_corner} {check} {ours:.1f} ps in the hand-off, "
                                      f"{theirs:.1f} ps at sign-off")

    lines = [f"{'level':<16} {'mode':<6} {'corner':<6} {'check':<6} {'handoff_ps':>10} "
             f"{'signoff_ps':>10} {'diff_ps':>8}"]
    for label, mode, corner, check, ours, theirs, difference in rows:
        lines.append(f"{label:<16} {mode:<6} {corner:<6} {check:<6} {ours:>10.1f} {theirs:>10.1f} "
                     f"{difference:>8.1f}")
    worst = max((abs(row[6]) for row in rows), default=None)
    if faults or worst is None:
        faults = faults or ["no figures compared"]
        noun = "figure" if len(faults) == 1 else "figures"
        verdict = f"FAIL  {len(faults)} {noun} missing or more than {args.tolerance_ps:g} ps from sign-off"
    else:
        verdict = (f"PASS  {len(rows)} figures within {args.tolerance_ps:g} ps of sign-off, "
                   f"largest difference {worst:.1f} ps")
    lines += [""] + faults + [verdict]

    print("\n".join(lines))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if verdict.startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
