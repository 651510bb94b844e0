#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rewire_patch.py              Deliberate test bug: spare input rewired
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Put the B input of the first two-input spare of a metal-only "
                                             "patch on the net of its A input, in place.")
parser.add_argument("patch")
args = parser.parse_args()

lines = open(args.patch).read().split("\n")
nets = {}
for number, line in enumerate(lines):
    words = line.split("#", 1)[0].split()
    if len(words) == 4 and words[0] == "connect" and words[1].startswith("spare_"):
        instance, pin, net = words[1:]
        if pin == "A":
            nets[instance] = net
        elif pin == "B" and instance in nets and nets[instance] != net:
            lines[number] = re.sub(r"\S+$", nets[instance], line.rstrip())
            open(args.patch, "w").write("\n".join(lines))
            print(f"rewire_patch: {instance} B now on {nets[instance]}, line {number + 1}")
            sys.exit(0)
sys.exit("rewire_patch: no spare with A and B on different nets")
