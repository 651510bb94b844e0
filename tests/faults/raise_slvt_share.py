#!/usr/bin/env python3
# ----------------------------------------------------------------------
# raise_slvt_share.py          Deliberate test bug: SLVT-heavy netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Swap LVT cells of a netlist to SLVT, in place, as a repair run "
                                             "with SLVT allowed everywhere would.")
parser.add_argument("netlist")
parser.add_argument("--every", type=int, default=2, help="swap one LVT cell in this many")
args = parser.parse_args()

if not os.path.realpath(args.netlist).startswith(os.path.realpath(os.getcwd()) + os.sep):
    sys.exit(f"raise_slvt_share: {args.netlist} lies outside this folder and is left alone")

with open(args.netlist) as netlist:
    text = netlist.read()

# Tap and filler cells have no SLVT twin in use here, so they stay
lvt = re.compile(r"^(\s*)(?!TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_L(\s+\S+\s*\()", re.MULTILINE)
count = 0


def swap(match):
    global count
    count += 1
    if count % args.every:
        return match.group(0)
    return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"


text = lvt.sub(swap, text)
with open(args.netlist, "w") as netlist:
    netlist.write(text)
print(f"raise_slvt_share: {count // args.every} of {count} LVT cells made SLVT")
