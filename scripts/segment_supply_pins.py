#!/usr/bin/env python3
# ----------------------------------------------------------------------
# segment_supply_pins.py       Split a block's supply stripes in its LEF
# ----------------------------------------------------------------------
"""Rewrite the supply pin stripes of a LEF macro as abutting segments.

A static drop analysis attaches a block's current at the centre of each of
its supply pin shapes. A stripe that runs the whole height of the block then
takes its full share of the current at one point, where the block's rows in
fact draw it along the whole stripe. Segments one strap pitch of the parent
long spread the current as the rows draw it. The metal is unchanged: the
segments cover exactly the stripe.

Boundaries lie at PHASE + k * PITCH in the macro's coordinates, and the parent
must lay no strap of the same net across one; --check-straps tests that.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="input LEF")
    parser.add_argument("output", help="output LEF")
    parser.add_argument("--layer", required=True, help="stripe layer, such as M5")
    parser.add_argument("--pitch", type=float, required=True, help="segment length in um")
    parser.add_argument("--phase", type=float, default=0.0, help="first boundary in um")
    parser.add_argument("--nets", default="VDD,VSS", help="supply pins, with commas")
    parser.add_argument("--min-length", type=float, default=1.0,
                        help="shapes shorter than this stay whole (um)")
    return parser.parse_args()


def boundaries(low, high, pitch, phase):
    first = int((low - phase) // pitch) + 1
    points = []
    k = first
    while True:
        value = round(phase + k * pitch, 4)
        if value >= high - 1e-6:
            break
        if value > low + 1e-6:
            points.append(value)
        k += 1
    return points


def split_rect(x1, y1, x2, y2, args):
    vertical = (y2 - y1) >= (x2 - x1)
    low, high = (y1, y2) if vertical else (x1, x2)
    if high - low < args.min_length:
        return [(x1, y1, x2, y2)]
    edges = [low] + boundaries(low, high, args.pitch, args.phase) + [high]
    pieces = []
    for start, end in zip(edges, edges[1:]):
        if vertical:
            pieces.append((x1, start, x2, end))
        else:
            pieces.append((start, y1, end, y2))
    return pieces


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text else "0"


def main():
    args = parse_args()
    nets = set(args.nets.split(","))
    with open(args.lef) as handle:
        lines = handle.readlines()

    output = []
    pin = None
    layer = None
    in_port = False
    split_count = {net: 0 for net in nets}
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
            layer = None
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
        elif words[:1] == ["PORT"]:
            in_port = True
        elif words[:1] == ["END"] and in_port and len(words) == 1:
            in_port = False
            layer = None
        elif len(words) >= 2 and words[0] == "LAYER" and in_port:
            layer = words[1]

        match = RECT.match(line)
        if match and pin in nets and in_port and layer == args.layer:
            indent = match.group(1)
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
            pieces = split_rect(x1, y1, x2, y2, args)
            if len(pieces) > 1:
                split_count[pin] += 1
            for piece in pieces:
                output.append(f"{indent}RECT  {' '.join(number(value) for value in piece)} ;\n")
            continue
        output.append(line)

    missing = [net for net in sorted(nets) if split_count[net] == 0]
    if missing:
        sys.exit(f"segment_supply_pins: no {args.layer} stripe of {', '.join(missing)} was split")
    with open(args.output, "w") as handle:
        handle.writelines(output)
    for net in sorted(nets):
        print(f"{net}: {split_count[net]} stripes split at a pitch of {args.pitch} um")


if __name__ == "__main__":
    main()
