#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bump_sources.py              Supply bump feed points of the top
# ----------------------------------------------------------------------
"""Write the top's supply bumps as feed points for the static drop analysis.

The bumps stand on a square lattice centred on the die, VDD and VSS in a
checkerboard, with the columns moved onto the top-layer strap grid. Each bump lands on the top-layer straps of its own net that
run under its pad, and feeds them at points spaced along the pad.
"""

import argparse
import math
import re
import sys

STRIPE = re.compile(r"\b(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                    r"\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed or floorplanned DEF of the top")
    parser.add_argument("output", help="TOML fragment to write")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
    parser.add_argument("--points", type=int, default=4, help="feed points per strap")
    return parser.parse_args()


def read_def(path, layer):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            match = STRIPE.search(line)
            if in_special and net in straps and match and match.group(1) == layer:
                width = float(match.group(2)) / units
                x1, y1 = float(match.group(3)) / units, float(match.group(4)) / units
                x2 = x1 if match.group(5) == "*" else float(match.group(5)) / units
                y2 = y1 if match.group(6) == "*" else float(match.group(6)) / units
                straps[net].append((x1, y1, x2, y2, width))
    if die is None:
        sys.exit(f"bump_sources: no DIEAREA in {path}")
    for name, shapes in straps.items():
        if not shapes:
            sys.exit(f"bump_sources: no {layer} stripes of {name} in {path}")
    return die, straps


def lattice(low, high, pitch):
    count = int(math.floor((high - low) / pitch))
    start = low + (high - low - (count - 1) * pitch) / 2
    return [start + index * pitch for index in range(count)]


def strap_phase(straps):
    """Offset, within one strap pitch, of the line between the two nets' pairs"""
    middles = []
    for net in ("VDD", "VSS"):
        lines = sorted({round(shape[0], 4) for shape in straps[net]})
        if len(lines) < 2:
            sys.exit(f"bump_sources: {net} needs two upright straps or more")
        period = lines[1] - lines[0]
        middles.append(lines[0] + period / 2)
    return (middles[0] + middles[1]) / 2, period


def main():
    args = parse_args()
    die, straps = read_def(args.def_file, args.layer)
    phase, period = strap_phase(straps)
    half = args.pad / 2
    step = args.pad / max(args.points - 1, 1)
    sources = {"VDD": [], "VSS": []}
    # Columns move to the line between a VDD and a VSS pair of straps, so
    # that every pad covers two straps of its own net
    columns = lattice(die[0], die[2], args.pitch)
    shift = (phase - columns[0]) % period
    if shift > period / 2:
        shift -= period
    columns = [x + shift for x in columns]
    rows = lattice(die[1], die[3], args.pitch)
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            landed = 0
            for x1, y1, x2, y2, _ in straps[net]:
                vertical = abs(x1 - x2) < 1e-6
                if vertical and abs(x1 - x) <= half and min(y1, y2) <= y - half and max(y1, y2) >= y + half:
                    for point in range(args.points):
                        sources[net].append((x1, y - half + point * step))
                    landed += 1
                elif not vertical and abs(y1 - y) <= half and min(x1, x2) <= x - half and max(x1, x2) >= x + half:
                    for point in range(args.points):
                        sources[net].append((x - half + point * step, y1))
                    landed += 1
            if landed == 0:
                sys.exit(f"bump_sources: the {net} bump at ({x:.3f}, {y:.3f}) lands on no strap")

    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/bump_sources.py from the top's DEF; do not edit.\n")
        handle.write(f"# {len(columns)} x {len(rows)} bumps at a pitch of {args.pitch} um, "
                     f"pads of {args.pad} um on {args.layer}\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            handle.write(f"sources.{net} = [{points}]\n")
    for net in ("VDD", "VSS"):
        print(f"{net}: {len(sources[net])} feed points")


if __name__ == "__main__":
    main()
