#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_flat_timing.py         Slack of the flat timing sessions
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "boundary_setup_ps", "boundary_hold_ps"]
SLACKS = ["setup_wns_ps", "hold_wns_ps", "boundary_setup_ps", "boundary_hold_ps"]

# Warnings that a session may print. clk and reg_clk are asynchronous in
# func and have no common period; every path between them is bounded by
# the constraints' own max delays.
ALLOWED = {
    "func": [re.compile(r"^Warning 1010: No common period was found between clocks (reg_clk and clk|clk and reg_clk)\.$")],
    "shift": [],
}


def read_session(folder):
    summary = folder / "summary.tsv"
    log = folder / "sta.log"
    for path in (summary, log):
        if not path.is_file():
            raise ValueError(f"{path} is missing")

    values = {}
    for number, line in enumerate(summary.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{summary}:{number}: cannot read '{line}'")
        values[fields[0]] = fields[1]
    for key in ["mode", "corner", "top_clock", "boundary_setup_path", "boundary_hold_path"] + FIGURES:
        if key not in values:
            raise ValueError(f"{summary} has no {key}")
    for key in FIGURES:
        try:
            values[key] = float(values[key])
        except ValueError:
            raise ValueError(f"{summary}: {key} is '{values[key]}', not a number")

    mode = values["mode"]
    if mode not in ALLOWED:
        raise ValueError(f"{summary}: unknown mode {mode}")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("Warning", "Error")) and not any(p.match(line) for p in ALLOWED[mode]):
            raise ValueError(f"{log}: {line}")
    if f"flat_timing: {mode} {values['corner']} done" not in text:
        raise ValueError(f"{log} does not end with the session's last step")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+", type=Path)
    args = parser.parse_args()

    failed = 0
    rows = []
    paths = []
    for folder in args.sessions:
        try:
            values = read_session(folder)
        except (OSError, ValueError) as fault:
            print(f"check_flat_timing: {fault}")
            rows.append([folder.name] + ["-"] * 8 + ["FAIL"])
            failed += 1
            continue
        verdict = "PASS" if all(values[key] >= 0 for key in SLACKS) else "FAIL"
        failed += verdict == "FAIL"
        rows.append([values["mode"], values["corner"], values["top_clock"]]
                    + [f"{values[key]:.1f}" for key in FIGURES] + [verdict])
        paths.append(f"{values['mode']} {values['corner']} setup: {values['boundary_setup_path']}")
        paths.append(f"{values['mode']} {values['corner']} hold:  {values['boundary_hold_path']}")

    header = ["mode", "corner", "top clock", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
              "boundary setup", "boundary hold", "result"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print()
    print("Flat timing, slack in ps")
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if index > 2 else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    if paths:
        print()
        print("Worst paths through a partition boundary")
        for path in paths:
            print(f"  {path}")
    print(f"check_flat_timing: {'FAIL' if failed else 'PASS'}, {failed} of {len(rows)} sessions failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
