#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_vt_share.py            SLVT share of the cells in a netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-pct", type=float, required=True)
args = parser.parse_args()

# Kit cells end in _ASAP7_75t_L, _R, _SL or _SRAM
cell = re.compile(r"^\s*\w+_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(", re.MULTILINE)
with open(args.netlist) as netlist:
    flavors = Counter(cell.findall(netlist.read()))

total = sum(flavors.values())
if total == 0:
    sys.exit(f"check_vt_share: no kit cells found in {args.netlist}")

share = 100.0 * flavors["SL"] / total
names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
for flavor, name in names.items():
    print(f"{name:<8} {flavors[flavor]:>8}  {100.0 * flavors[flavor] / total:5.1f}%")
print(f"{'total':<8} {total:>8}")
verdict = "PASS" if share <= args.max_pct else "FAIL"
print(f"SLVT share {share:.1f}% against {args.max_pct:.0f}%: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
