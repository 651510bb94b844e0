#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_flat_slack.py          Deliberate test bug: flat boundary path fails
# ----------------------------------------------------------------------

import argparse
import os
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Give a flat session's worst boundary setup path a negative slack.")
parser.add_argument("session", type=Path, help="session folder holding summary.tsv")
parser.add_argument("--slack-ps", type=float, default=-18.4)
args = parser.parse_args()

summary = args.session / "summary.tsv"
if not os.path.realpath(summary).startswith(os.path.realpath(os.getcwd()) + os.sep):
    sys.exit(f"break_flat_slack: {summary} lies outside this folder and is left alone")

# The boundary path is one of the session's paths, so the worst setup
# slack follows it
lines = []
for line in summary.read_text().splitlines():
    key, _, value = line.partition("\t")
    if key == "boundary_setup_ps":
        value = f"{args.slack_ps:.1f}"
    elif key == "setup_wns_ps":
        value = f"{min(float(value), args.slack_ps):.1f}"
    elif key == "setup_tns_ps":
        value = f"{min(float(value), args.slack_ps):.1f}"
    lines.append(f"{key}\t{value}")
summary.write_text("\n".join(lines) + "\n")
print(f"break_flat_slack: boundary setup slack of {args.session} set to {args.slack_ps:.1f} ps")
