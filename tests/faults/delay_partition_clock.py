#!/usr/bin/env python3
# ----------------------------------------------------------------------
# delay_partition_clock.py     Deliberate test bug: one partition clocked late
# ----------------------------------------------------------------------

import argparse
import os
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Delay the port registers of one partition in a clock arrival table, "
                                             "as a weaker clock buffer on its branch would.")
parser.add_argument("arrivals", type=Path, help="clock_arrivals.tsv of a flat session")
parser.add_argument("partition", help="level as the table names it, such as g_strip[5].u_strip")
parser.add_argument("--delay-ps", type=float, default=38.0)
args = parser.parse_args()

if not os.path.realpath(args.arrivals).startswith(os.path.realpath(os.getcwd()) + os.sep):
    sys.exit(f"delay_partition_clock: {args.arrivals} lies outside this folder and is left alone")

lines = []
delayed = 0
for line in args.arrivals.read_text().splitlines():
    fields = line.split("\t")
    if len(fields) == 7 and fields[2] == args.partition:
        fields[4:7] = [f"{float(value) + args.delay_ps:.2f}" for value in fields[4:7]]
        delayed += 1
    lines.append("\t".join(fields))
if not delayed:
    sys.exit(f"delay_partition_clock: no register of {args.partition} in {args.arrivals}")
args.arrivals.write_text("\n".join(lines) + "\n")
print(f"delay_partition_clock: {delayed} port registers of {args.partition} delayed by {args.delay_ps:.1f} ps")
