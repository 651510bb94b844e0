#!/usr/bin/env python3
# ----------------------------------------------------------------------
# swap_netlist_cell.py         Deliberate test bug: wrong master of a cell
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Give one instance of a netlist another master with the same pins, in place.")
parser.add_argument("netlist")
parser.add_argument("instance", help="instance name without the escape")
parser.add_argument("master")
args = parser.parse_args()

if not os.path.realpath(args.netlist).startswith(os.path.realpath(os.getcwd()) + os.sep):
    sys.exit(f"swap_netlist_cell: {args.netlist} lies outside this folder and is left alone")

with open(args.netlist) as netlist:
    text = netlist.read()

declaration = re.compile(r"^(\s*)(\w+)(\s+\\?" + re.escape(args.instance) + r"\s*\()", re.MULTILINE)
found = list(declaration.finditer(text))
if len(found) != 1:
    sys.exit(f"swap_netlist_cell: {len(found)} instances {args.instance} in {args.netlist}")
old = found[0].group(2)
text = text[:found[0].start(2)] + args.master + text[found[0].end(2):]

with open(args.netlist, "w") as netlist:
    netlist.write(text)
print(f"swap_netlist_cell: {args.instance} changed from {old} to {args.master}")
