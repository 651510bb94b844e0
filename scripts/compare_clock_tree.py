#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_clock_tree.py        Clock tree of two layouts compared
# ----------------------------------------------------------------------

import argparse
import sys
from collections import deque

from layout_reader import InputError, expression_names, read_def, read_lefs, read_liberty

LIST_LIMIT = 40
CELL_KINDS = ("gate", "buffer", "inverter", "logic")
SINK_KINDS = ("register", "latch", "macro", "port", "other")


# ----------------------------------------------------------------------
# Tree tracing
# ----------------------------------------------------------------------

def bare(expression):
    text = expression.replace(" ", "")
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    return text


def classify(master, function, pin):
    """Role of a cell pin that a clock net reaches, and the outputs that carry the clock on."""
    if master["class"] == "BLOCK":
        return "macro", []
    onward = sorted(output for output, expression in function["outputs"].items()
                    if pin in expression_names(expression))
    if onward:
        if function["gate"]:
            return "gate", onward
        if len(onward) == 1 and bare(function["outputs"][onward[0]]) == pin:
            return "buffer", onward
        if len(onward) == 1 and bare(function["outputs"][onward[0]]) in ("!" + pin, pin + "'"):
            return "inverter", onward
        return "logic", onward
    if pin in function["clocked_by"]:
        return function["storage"], []
    return "other", []


def trace(design, masters, functions, clocks):
    components = design["components"]
    nets = design["nets"]
    units = design["units"]

    # Each pin's net, and each net's drivers
    net_of = {}
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin in clocks:
                    drivers.setdefault(net, []).append(f"PIN/{pin}")
                continue
            net_of[(instance, pin)] = net
            master = masters.get(components.get(instance, ("", None))[0])
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers.setdefault(net, []).append(f"{instance}/{pin}")

    problems = []
    cells = {}
    sinks = {}
    queue = deque()
    for clock in clocks:
        roots = [net for net, connections in nets.items() if ("PIN", clock) in connections]
        if not roots:
            problems.append(f"clock port {clock} drives no net in {design['path']}")
        queue.extend((clock, net) for net in roots)

    seen = set()
    while queue:
        clock, net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = ",".join(sorted(drivers.get(net, []))) or "-"
        if "," in driver:
            problems.append(f"clock net {net} has several drivers: {driver}")
        for instance, pin in nets[net]:
            if instance == "PIN":
                if pin not in clocks:
                    sinks[f"PIN/{pin}"] = {"net": net, "driver": driver, "kind": "port", "clock": clock}
                continue
            if instance not in components:
                problems.append(f"net {net} names instance {instance}, which is not a component")
                continue
            master_name, location = components[instance]
            master = masters.get(master_name)
            if master is None or pin not in master["pins"]:
                problems.append(f"no LEF pin {master_name}/{pin} for instance {instance}")
                continue
            if master["pins"][pin]["direction"] == "OUTPUT":
                continue
            function = functions.get(master_name)
            if function is None and master["class"] != "BLOCK":
                problems.append(f"no Liberty cell {master_name} for instance {instance} on clock net {net}")
                continue
            kind, onward = classify(master, function, pin)
            if not onward:
                sinks[f"{instance}/{pin}"] = {"net": net, "driver": driver, "kind": kind, "clock": clock}
                continue

            if location is None:
                problems.append(f"tree cell {instance} is not placed")
                location = (0, 0, "-")
            outputs = []
            for output in onward:
                driven = net_of.get((instance, output))
                outputs.append(f"{output}:{driven or '-'}")
                if driven:
                    queue.append((clock, driven))
            cell = cells.setdefault(instance, {"master": master_name, "kind": kind,
                                               "x": location[0] / units, "y": location[1] / units,
                                               "orient": location[2], "inputs": [], "outputs": outputs,
                                               "clock": clock})
            cell["inputs"].append(f"{pin}:{net}")
    return cells, sinks, problems


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def compare(base, revision):
    base_cells, base_sinks = base
    revision_cells, revision_sinks = revision
    differences = []
    for name in sorted(base_cells.keys() | revision_cells.keys()):
        old = base_cells.get(name)
        new = revision_cells.get(name)
        if new is None:
            differences.append(("removed", name, old["master"], ""))
            continue
        if old is None:
            differences.append(("added", name, "", new["master"]))
            continue
        if old["master"] != new["master"]:
            differences.append(("resized", name, old["master"], new["master"]))
        if (old["x"], old["y"]) != (new["x"], new["y"]):
            differences.append(("moved", name, f"({old['x']:.3f}, {old['y']:.3f})",
                                f"({new['x']:.3f}, {new['y']:.3f})"))
        if old["orient"] != new["orient"]:
            differences.append(("turned", name, old["orient"], new["orient"]))
        if sorted(old["inputs"]) != sorted(new["inputs"]):
            differences.append(("input net", name, ",".join(sorted(old["inputs"])),
                                ",".join(sorted(new["inputs"]))))
        if old["outputs"] != new["outputs"]:
            differences.append(("output net", name, ",".join(old["outputs"]), ",".join(new["outputs"])))
    for pin in sorted(base_sinks.keys() | revision_sinks.keys()):
        old = base_sinks.get(pin)
        new = revision_sinks.get(pin)
        if new is None:
            differences.append(("sink removed", pin, old["net"], ""))
        elif old is None:
            differences.append(("sink added", pin, "", new["net"]))
        elif old["net"] != new["net"]:
            differences.append(("sink net", pin, old["net"], new["net"]))
        elif old["driver"] != new["driver"]:
            differences.append(("sink driver", pin, old["driver"], new["driver"]))
    return differences


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def rule(title):
    return ["", "-" * 70, title, "-" * 70]


def count_table(trees, clocks):
    groups = (("tree cells", 0, "cells", CELL_KINDS),
              ("sinks", 1, "pins", SINK_KINDS))
    lines = [f"{'':<22} {'base':>8} {'revision':>9}"]
    for label, index, unit, kinds in groups:
        rows = [(label, None, None)]
        rows += [(f"  on {clock}", "clock", clock) for clock in clocks]
        rows += [(f"  {kind} {unit}", "kind", kind) for kind in kinds]
        for name, field, value in rows:
            counts = [sum(1 for item in trees[side][index].values() if field is None or item[field] == value)
                      for side in ("base", "revision")]
            lines.append(f"{name:<22} {counts[0]:>8} {counts[1]:>9}")
    return lines


def tree_listing(label, cells, sinks):
    lines = rule(f"{label} tree cells")
    lines.append(f"{'cell':<40} {'master':<24} {'kind':<8} {'x':>10} {'y':>10} {'orient':<6} "
                 f"{'input':<32} output")
    for name in sorted(cells):
        cell = cells[name]
        lines.append(f"{name:<40} {cell['master']:<24} {cell['kind']:<8} {cell['x']:>10.3f} {cell['y']:>10.3f} "
                     f"{cell['orient']:<6} {','.join(sorted(cell['inputs'])):<32} {','.join(cell['outputs'])}")
    lines += rule(f"{label} sinks")
    lines.append(f"{'pin':<56} {'kind':<9} {'net':<32} driver")
    for pin in sorted(sinks):
        sink = sinks[pin]
        lines.append(f"{pin:<56} {sink['kind']:<9} {sink['net']:<32} {sink['driver']}")
    return lines


def parse_args():
    parser = argparse.ArgumentParser(description="Compare the clock trees of a base and a revision DEF.")
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--revision", required=True, help="revision DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or block LEF, repeated")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of the standard cells, repeated; gives each cell's function")
    parser.add_argument("--clock", action="append", required=True, help="clock port, repeated")
    parser.add_argument("--report", help="full report with both trees listed")
    return parser.parse_args()


def main():
    args = parse_args()

    try:
        masters = read_lefs(args.lef)
        functions = read_liberty(args.liberty)
        designs = {"base": read_def(args.base), "revision": read_def(args.revision)}
    except InputError as error:
        print(f"FAIL  no comparison: {error}")
        return 1

    trees = {}
    problems = []
    for label, design in designs.items():
        cells, sinks, found = trace(design, masters, functions, args.clock)
        trees[label] = (cells, sinks)
        problems += found

    differences = compare(trees["base"], trees["revision"])
    cell_count = len(trees["base"][0].keys() | trees["revision"][0].keys())
    sink_count = len(trees["base"][1].keys() | trees["revision"][1].keys())
    compared = f"{cell_count} tree cells and {sink_count} sinks compared"
    treeless = [label for label, (cells, sinks) in trees.items() if not cells or not sinks]

    # Summary
    summary = [f"base      {args.base}",
               f"revision  {args.revision}",
               f"clocks    {' '.join(args.clock)}",
               ""]
    summary += count_table(trees, args.clock)

    # Differences and problems
    listing = []
    if differences:
        listing += rule("Differences")
        listing.append(f"{'change':<13} {'cell or pin':<56} {'base':<28} revision")
        for change, name, old, new in differences:
            listing.append(f"{change:<13} {name:<56} {old:<28} {new}")
    if problems:
        listing += rule("Problems")
        listing += problems

    noun = "difference" if len(differences) == 1 else "differences"
    if treeless:
        verdict = f"FAIL  clock tree not found in the {' and '.join(treeless)} DEF, {compared}"
    elif problems:
        verdict = (f"FAIL  clock tree not fully traced, {len(problems)} problems, "
                   f"{len(differences)} {noun}, {compared}")
    elif differences:
        verdict = f"FAIL  clock tree differs, {len(differences)} {noun} in {compared}"
    else:
        verdict = f"PASS  clock tree identical, {compared}"

    print("\n".join(summary + listing[:LIST_LIMIT]))
    if len(listing) > LIST_LIMIT:
        print(f"... {len(listing) - LIST_LIMIT} more lines in the report")
    print("\n" + verdict)

    if args.report:
        body = summary + listing
        for label in trees:
            body += tree_listing(label.capitalize(), *trees[label])
        with open(args.report, "w") as report:
            report.write("\n".join(body + ["", verdict]) + "\n")
    return 1 if verdict.startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
