#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_reach.py               Register distance to full spare groups
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import defaultdict

KINDS = ["inv_0", "inv_1", "buf", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "and2", "or2",
         "xor2", "aoi21", "oai21", "flop", "tiehi", "tielo"]
REGISTER_MASTERS = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
SPARE_NAME = re.compile(r"spare_(\d\d)_(\w+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def master_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if tokens[:1] == ["MACRO"]:
                    name = tokens[1]
                elif tokens[:1] == ["SIZE"] and name:
                    sizes[name] = (float(tokens[1]), float(tokens[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    return [(name.replace("\\", ""), master, int(x) / scale, int(y) / scale)
            for name, master, x, y in COMPONENT.findall(section.group(1))]


def main():
    parser = argparse.ArgumentParser(description="Largest distance from a register to a full spare group")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the cells' sizes")
    parser.add_argument("--limit", type=float, required=True, help="largest allowed distance, um")
    parser.add_argument("--groups", type=int, help="expected count of groups")
    parser.add_argument("--region", nargs=5, action="append", default=[],
                        metavar=("NAME", "X0", "Y0", "X1", "Y1"), help="named area for the table, um")
    args = parser.parse_args()

    sizes = master_sizes(args.lef)
    cells = read_def(args.def_path)
    faults = []

    def centre(master, x, y):
        if master not in sizes:
            faults.append(f"no LEF size for {master}")
            return x, y
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    members = defaultdict(dict)
    registers = []
    for name, master, x, y in cells:
        match = SPARE_NAME.match(name)
        if match:
            members[match.group(1)][match.group(2)] = centre(master, x, y)
        elif master.startswith(REGISTER_MASTERS):
            registers.append((name, centre(master, x, y)))

    groups = {}
    for number, found in sorted(members.items()):
        missing = [kind for kind in KINDS if kind not in found]
        if missing:
            faults.append(f"group {number} lacks {', '.join(missing)}")
            continue
        points = list(found.values())
        groups[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if args.groups is not None and len(groups) != args.groups:
        faults.append(f"{len(groups)} full groups, not {args.groups}")
    if not groups or not registers:
        faults.append(f"{len(groups)} full groups and {len(registers)} registers in {args.def_path}")

    regions = [(name, *map(float, box)) for name, *box in args.region]

    def region_of(point):
        for name, x0, y0, x1, y1 in regions:
            if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                return name
        return "elsewhere"

    table = defaultdict(lambda: {"groups": 0, "registers": 0, "worst": 0.0, "register": "-"})
    for point in groups.values():
        table[region_of(point)]["groups"] += 1
    worst, worst_name = 0.0, "-"
    for name, point in registers:
        distance = min(math.hypot(point[0] - g[0], point[1] - g[1]) for g in groups.values()) if groups else math.inf
        row = table[region_of(point)]
        row["registers"] += 1
        if distance > row["worst"]:
            row["worst"], row["register"] = distance, name
        if distance > worst:
            worst, worst_name = distance, name

    order = [name for name, *_ in regions] + ["elsewhere"]
    print(f"{'region':<20} {'groups':>6} {'registers':>9} {'largest um':>10}  register")
    for name in order:
        if name in table:
            row = table[name]
            print(f"{name:<20} {row['groups']:>6} {row['registers']:>9} {row['worst']:>10.1f}  {row['register']}")
    print(f"{'all':<20} {len(groups):>6} {len(registers):>9} {worst:>10.1f}  {worst_name}")

    if worst > args.limit:
        faults.append(f"{worst_name} lies {worst:.1f} um from the nearest full group, over {args.limit:g} um")
    for fault in faults:
        print(f"spare_reach: {fault}")
    if faults:
        print(f"spare_reach: FAIL, {len(faults)} faults")
        return 1
    print(f"spare_reach: PASS, {len(groups)} full groups, every register within {worst:.1f} um "
          f"(limit {args.limit:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
