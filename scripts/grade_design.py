#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade_design.py              Design file of the 1 GHz grade
# ----------------------------------------------------------------------

# The grade's design file is the function-B copy's with clk at 1.0 ns:
# every bench run is given that period, and the flow's constraints are
# the grade's.

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design file of the function-B copy")
parser.add_argument("target", help="design file of the grade")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", required=True, help="the grade's constraints")
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"grade_design: {args.source} has {len(clocks)} entries for clk")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

bench = design["bench"]
runs = bench["plusargs"]
if not runs or any("+period_ns=" in run for run in runs):
    raise SystemExit(f"grade_design: {args.source} has no runs, or runs that set their own period")
bench["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in runs]

design["flow"]["sdc"] = [args.sdc]

with open(args.target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
