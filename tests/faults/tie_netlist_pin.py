#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tie_netlist_pin.py           Deliberate test bug: netlist pins tied off
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Tie one pin of some instances of a netlist to a constant, in place.")
parser.add_argument("netlist")
parser.add_argument("pin")
parser.add_argument("value", choices=["0", "1"])
parser.add_argument("instances", nargs="+", help="instance names without the escape")
args = parser.parse_args()

# A work tree's build folder is often a link to a build that must stay
# intact, so only a file below this folder is written. The copies that
# sign-off plants faults in hold a real build folder.
if not os.path.realpath(args.netlist).startswith(os.path.realpath(os.getcwd()) + os.sep):
    sys.exit(f"tie_netlist_pin: {args.netlist} lies outside this folder and is left alone")

with open(args.netlist) as netlist:
    text = netlist.read()

for instance in args.instances:
    declaration = re.compile(r"^(\s*\w+\s+\\?" + re.escape(instance) + r"\s*\()(.*?\);)", re.MULTILINE | re.DOTALL)
    found = declaration.search(text)
    if found is None:
        sys.exit(f"tie_netlist_pin: no instance {instance} in {args.netlist}")
    pins, count = re.subn(r"\." + re.escape(args.pin) + r"\s*\(\s*[^()]*\)", f".{args.pin}(1'b{args.value})",
                          found.group(2))
    if count != 1:
        sys.exit(f"tie_netlist_pin: {instance} has {count} pins {args.pin}")
    text = text[:found.start(2)] + pins + text[found.end(2):]
    print(f"tie_netlist_pin: {instance}/{args.pin} tied to {args.value}")

with open(args.netlist, "w") as netlist:
    netlist.write(text)
