#!/usr/bin/env python3
# ----------------------------------------------------------------------
# loosen_port_budget.py        Deliberate test bug: port budget loosened
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser(description="Set the maximum delay of some ports in a written SDC, in place.")
parser.add_argument("sdc")
parser.add_argument("pattern", help="ports, such as 'cnv_*'")
parser.add_argument("direction", choices=["input", "output"])
parser.add_argument("delay_ps", type=float)
args = parser.parse_args()

if not os.path.realpath(args.sdc).startswith(os.path.realpath(os.getcwd()) + os.sep):
    sys.exit(f"loosen_port_budget: {args.sdc} lies outside this folder and is left alone")

delay = re.compile(r"^(set_" + args.direction + r"_delay\s+)(-?[\d.]+)(\s.*\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]\s*)$")
lines = []
changed = 0
with open(args.sdc) as sdc:
    for line in sdc:
        match = delay.match(line)
        if match and "-max" in match.group(3).split() \
                and fnmatch.fnmatchcase((match.group(4) or match.group(5)).strip(), args.pattern):
            line = f"{match.group(1)}{args.delay_ps:.4f}{match.group(3)}"
            changed += 1
        lines.append(line)
if not changed:
    sys.exit(f"loosen_port_budget: no maximum {args.direction} delay of {args.pattern} in {args.sdc}")
with open(args.sdc, "w") as sdc:
    sdc.writelines(lines)
print(f"loosen_port_budget: {changed} maximum {args.direction} delays of {args.pattern} set to {args.delay_ps:g} ps")
