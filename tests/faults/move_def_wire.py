#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_def_wire.py             Deliberate test bug: one wire moved
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Move the first routed wire point of a net in the NETS section "
                                             "of a DEF by a number of database units, in place.")
parser.add_argument("def_file")
parser.add_argument("net", help="net name as the DEF writes it")
parser.add_argument("--dx", type=int, default=1)
args = parser.parse_args()

text = open(args.def_file).read()
start = text.find("\nNETS ")
net = re.compile(r"\n\s*-\s+" + re.escape(args.net) + r"\s")
found = net.search(text, start)
if start < 0 or not found:
    sys.exit(f"move_def_wire: no net {args.net} in the NETS section")
end = text.find(";", found.end())
body = text[found.end():end]
point = re.search(r"ROUTED\s+M\d+\s+\(\s*(-?\d+)", body)
if not point:
    sys.exit(f"move_def_wire: net {args.net} has no routed wire")
x = int(point.group(1)) + args.dx
body = body[:point.start(1)] + str(x) + body[point.end(1):]
open(args.def_file, "w").write(text[:found.end()] + body + text[end:])
print(f"move_def_wire: first point of {args.net} moved by {args.dx} dbu")
