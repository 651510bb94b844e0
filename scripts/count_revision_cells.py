#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_revision_cells.py      Cells a revision adds or moves
# ----------------------------------------------------------------------

import argparse
import math
import sys
from fractions import Fraction

from layout_reader import InputError, read_def, read_lefs

LEFT_OUT = ("TAPCELL", "FILLER")


def standard_cells(components, classes, path):
    cells = {}
    for name, (master, location) in components.items():
        if master not in classes:
            raise InputError(f"DEF {path}: no LEF for master {master} of {name}")
        if classes[master] == "CORE" and not master.startswith(LEFT_OUT):
            cells[name] = (master, location)
    return cells


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def place(location, units):
    if location is None:
        return "unplaced"
    return f"({location[0] / units:.3f}, {location[1] / units:.3f}) {location[2]}"


def micron(location, units):
    if location is None:
        return None
    return Fraction(location[0], units), Fraction(location[1], units), location[2]


def listing(title, rows, limit):
    if not rows:
        return []
    lines = ["", "-" * 70, f"{title} ({len(rows)})", "-" * 70]
    for row in rows[:limit]:
        lines.append("  ".join(f"{field:<40}" if index == 0 else field for index, field in enumerate(row)))
    if len(rows) > limit:
        lines.append(f"... {len(rows) - limit} more, {len(rows)} in all")
    return lines


def parse_args():
    parser = argparse.ArgumentParser(description="Count the standard cells that a revision changes.")
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--revision", required=True, help="revision DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or block LEF, repeated")
    parser.add_argument("--limit-pct", default="3", help="allowance in percent of the base cells")
    parser.add_argument("--list-limit", type=int, default=50, help="names listed for each kind of change")
    parser.add_argument("--report", help="report file, the same as the printed one")
    return parser.parse_args()


def main():
    args = parse_args()

    try:
        classes = {name: master["class"] for name, master in read_lefs(args.lef).items()}
        base_layout = read_def(args.base)
        revision_layout = read_def(args.revision)
        base_units, base_components = base_layout["units"], base_layout["components"]
        revision_units, revision_components = revision_layout["units"], revision_layout["components"]
        base = standard_cells(base_components, classes, args.base)
        revision = standard_cells(revision_components, classes, args.revision)
    except InputError as error:
        print(f"FAIL  no count: {error}")
        return 1
    if not base:
        print(f"FAIL  no count: no standard cells in {args.base}")
        return 1

    added = sorted(revision.keys() - base.keys())
    removed = sorted(base.keys() - revision.keys())
    common = sorted(base.keys() & revision.keys())
    resized = [name for name in common if base[name][0] != revision[name][0]]

    # Locations are compared in microns, since the two DEFs may differ in units
    moved = [name for name in common
             if micron(base[name][1], base_units) != micron(revision[name][1], revision_units)]
    changed = set(added) | set(removed) | set(resized) | set(moved)

    limit = math.floor(Fraction(args.limit_pct) * len(base) / 100)
    passed = len(changed) <= limit

    lines = [f"base      {args.base}",
             f"revision  {args.revision}",
             "",
             "Tap cells, fillers and blocks are left out of every count.",
             "",
             f"{'standard cells, base':<28} {len(base):>8}",
             f"{'standard cells, revision':<28} {len(revision):>8}",
             f"{'added':<28} {len(added):>8}",
             f"{'removed':<28} {len(removed):>8}",
             f"{'resized':<28} {len(resized):>8}",
             f"{'moved':<28} {len(moved):>8}",
             f"{'changed, each cell once':<28} {len(changed):>8}",
             f"{'limit':<28} {limit:>8}  ({args.limit_pct}% of {len(base)}, rounded down)"]

    lines += listing("Added", [(name, revision[name][0], place(revision[name][1], revision_units))
                               for name in added], args.list_limit)
    lines += listing("Removed", [(name, base[name][0], place(base[name][1], base_units))
                                 for name in removed], args.list_limit)
    lines += listing("Resized", [(name, f"{base[name][0]} -> {revision[name][0]}") for name in resized],
                     args.list_limit)
    lines += listing("Moved", [(name, f"{place(base[name][1], base_units)} -> "
                                      f"{place(revision[name][1], revision_units)}") for name in moved],
                     args.list_limit)

    verdict = "PASS" if passed else "FAIL"
    lines += ["", f"{verdict}  {len(changed)} changed cells against a limit of {limit} "
                  f"({args.limit_pct}% of {len(base)} base cells)"
                  + ("" if passed else f", over the limit by {len(changed) - limit}")]

    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
