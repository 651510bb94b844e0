#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_def_shape.py            Deliberate test bug: DEF object moved
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

PLACEMENT = re.compile(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")
STRIPE = re.compile(r"(\b(\w+)\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*\(\s*)(-?\d+)")

parser = argparse.ArgumentParser(description="Move one component, pin or vertical supply stripe of a DEF, in place.")
parser.add_argument("def_file")
parser.add_argument("kind", choices=["component", "pin", "stripe"])
parser.add_argument("name", help="component or pin name without escapes, or the stripe's net")
parser.add_argument("--every", action="store_true",
                    help="the name is a pattern, and every component that it matches moves")
parser.add_argument("--layer", help="layer of the stripe")
parser.add_argument("--at-um", type=float, help="x of the stripe")
parser.add_argument("--dx-um", type=float, default=0.0)
parser.add_argument("--dy-um", type=float, default=0.0)
args = parser.parse_args()

if not os.path.realpath(args.def_file).startswith(os.path.realpath(os.getcwd()) + os.sep):
    sys.exit(f"move_def_shape: {args.def_file} lies outside this folder and is left alone")
if args.kind == "stripe" and (args.layer is None or args.at_um is None):
    sys.exit("move_def_shape: a stripe needs --layer and --at-um")


def moved(match, dx, dy):
    x, y = int(match.group(2)) + dx, int(match.group(4)) + dy
    return f"{match.group(1)}{x}{match.group(3)}{y}{match.group(5)}"


wanted = {"component": "COMPONENTS", "pin": "PINS", "stripe": "SPECIALNETS"}[args.kind]
section = None
owner = None
done = 0
temporary = args.def_file + ".moving"
with open(args.def_file) as source, open(temporary, "w") as target:
    for line in source:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
            dx, dy = round(args.dx_um * units), round(args.dy_um * units)
            at = round(args.at_um * units) if args.at_um is not None else None
        if words[:1] in (["COMPONENTS"], ["PINS"], ["SPECIALNETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section and words[:1] == ["-"]:
            owner = words[1].replace("\\", "")

        # A pin's place follows its name on a later line
        if args.every:
            chosen = section == wanted and owner is not None and fnmatch.fnmatchcase(owner, args.name)
        else:
            chosen = section == wanted and owner == args.name and not done
        if chosen:
            if args.kind in ("component", "pin") and PLACEMENT.search(line):
                line = PLACEMENT.sub(lambda match: moved(match, dx, dy), line, count=1)
                done += 1
                owner = None
            elif args.kind == "stripe":
                stripe = STRIPE.search(line)
                if stripe and stripe.group(2) == args.layer and int(stripe.group(3)) == at \
                        and int(stripe.group(5)) == at:
                    line = line[:stripe.start(3)] + str(at + dx) + stripe.group(4) + str(at + dx) \
                        + line[stripe.end(5):]
                    done += 1
        target.write(line)

if done != 1 and not (args.every and done > 1 and args.kind == "component"):
    os.remove(temporary)
    sys.exit(f"move_def_shape: no {args.kind} {args.name} to move in {args.def_file}")
os.replace(temporary, args.def_file)
print(f"move_def_shape: {done} {args.kind} {args.name} moved by ({args.dx_um:g}, {args.dy_um:g}) um")
