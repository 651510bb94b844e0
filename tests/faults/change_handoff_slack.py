#!/usr/bin/env python3
# ----------------------------------------------------------------------
# change_handoff_slack.py      Deliberate test bug: hand-off slack changed
# ----------------------------------------------------------------------

import argparse
import os
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Change one slack figure of a hand-off timing summary.")
parser.add_argument("summary", type=Path, help="timing/summary.rpt of one hand-off level")
parser.add_argument("mode")
parser.add_argument("corner")
parser.add_argument("check", choices=["setup", "hold"])
parser.add_argument("--change-ps", type=float, default=6.2)
args = parser.parse_args()

if not os.path.realpath(args.summary).startswith(os.path.realpath(os.getcwd()) + os.sep):
    sys.exit(f"change_handoff_slack: {args.summary} lies outside this folder and is left alone")

# Columns: level, mode, corner, check, wns_ps, tns_ps, failing
lines = args.summary.read_text().splitlines()
changed = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[1:4] == [args.mode, args.corner, args.check]:
        old = words[4]
        new = f"{float(old) + args.change_ps:.1f}"
        lines[index] = line.replace(f" {old} ", f" {new.rjust(len(old))} ", 1)
        changed += 1
        print(f"change_handoff_slack: {args.mode} {args.corner} {args.check} slack {old} ps made {new} ps")
if changed != 1:
    sys.exit(f"change_handoff_slack: {changed} rows of {args.summary} match")
args.summary.write_text("\n".join(lines) + "\n")
