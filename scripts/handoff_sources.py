#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_sources.py           Hand-off sources against their sign-off runs
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def parse_args():
    parser = argparse.ArgumentParser(
        description="Check that the files of a hand-off are those that its sign-off runs read.")
    parser.add_argument("--run", action="append", required=True,
                        help="sign-off output folder holding report.json, repeated; the first is the level's own")
    parser.add_argument("--signed", action="append", default=[],
                        help="file that the first run must list as an input, with the same content")
    parser.add_argument("--file", action="append", default=[],
                        help="file handed off, held to any run that lists it")
    parser.add_argument("--output", action="append", default=[],
                        help="sign-off output that must exist and not be empty")
    parser.add_argument("--report", required=True, help="record of the runs and files")
    return parser.parse_args()


def main():
    args = parse_args()
    faults = []
    lines = []

    # Sign-off runs
    inputs = []
    for run in args.run:
        path = os.path.join(run, "report.json")
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            faults.append(f"no sign-off report {path}: {error}")
            inputs.append({})
            continue
        inputs.append(report.get("inputs", {}))
        lines.append(f"run     {run}  {report.get('name', '?')}  {report.get('verdict', '?')}")
        if not inputs[-1]:
            faults.append(f"{path} lists no inputs")

    # Outputs of the runs that the hand-off reads
    for path in args.output:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"sign-off output {path} is missing or empty")
        else:
            lines.append(f"output  {path}")

    # Files of the build folders, by content
    for path in args.signed + args.file:
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
            continue
        found = digest(path)
        held = [(run, listed[path]) for run, listed in zip(args.run, inputs) if path in listed]
        if path in args.signed and not any(run == args.run[0] for run, _ in held):
            faults.append(f"{path} is not an input of the sign-off run {args.run[0]}")
        for run, expected in held:
            if expected != found:
                faults.append(f"{path} differs from the file that {run} read "
                              f"(sha256 {found[:12]} against {expected[:12]})")
        where = ", ".join(run for run, _ in held) or "no run"
        lines.append(f"file    {path}  {found[:12]}  held to {where}")

    for fault in faults:
        print(f"handoff_sources: {fault}")
    if faults:
        return 1

    with open(args.report + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if os.path.exists(args.report):
        with open(args.report) as old, open(args.report + ".new") as new:
            if old.read() == new.read():
                os.remove(args.report + ".new")
                return 0
    os.replace(args.report + ".new", args.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
