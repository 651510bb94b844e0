#!/usr/bin/env python3
# ----------------------------------------------------------------------
# classify_report.py           Table of the added cells by class
# ----------------------------------------------------------------------

import argparse
import os
import sys

HOLD_GROUPS = {
    "input_port": "input port",
    "partition_pin": "partition pin",
    "memory_pin": "memory pin",
    "scan_same_leaf": "scan input, same clock leaf",
    "scan_other_leaf": "scan input, other clock leaf",
    "register": "register to register",
    "crossing": "crossing clk and reg_clk",
    "output_port": "output port",
    "unreached": "no hold path",
}
NET_CLASSES = {
    "control": "control bus",
    "report": "status and load reports",
    "pixel": "pixel inputs",
    "converter": "converter outputs",
    "emitter": "emitter bus",
    "scan": "scan",
    "other": "other",
}
ORDER = ["spare", "clock", "hold", "port", "repeater", "fanout", "setup", "lockup", "tie"]
FIELDS = {"layout": 2, "netlist": 2, "spef": 2, "margin": 3, "physical": 4, "removed": 3, "count": 3,
          "cell": 7, "endpoint": 4, "scan_input": 3}


class InputError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number") from None


def read_records(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    records = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            records.append((line_number, fields))
    return records


def read_cells(path):
    data = {"count": {}, "physical": [], "removed": [], "cells": [], "endpoints": {}, "margin": {},
            "scan_input": {}}
    for line_number, fields in read_records(path):
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise InputError(f"{path}:{line_number}: cannot parse '{chr(9).join(fields)}'")
        if kind == "count":
            data["count"][fields[1]] = int(number(fields[2], path, line_number))
        elif kind == "scan_input":
            data["scan_input"][fields[1]] = int(number(fields[2], path, line_number))
        elif kind == "margin":
            data["margin"][fields[1]] = number(fields[2], path, line_number)
        elif kind == "physical":
            data["physical"].append((fields[1], int(number(fields[2], path, line_number)),
                                     number(fields[3], path, line_number)))
        elif kind == "removed":
            data["removed"].append((fields[1], fields[2]))
        elif kind == "cell":
            name, master, area, cell_class, group, length = fields[1:]
            area = number(area, path, line_number)
            length = None if length == "-" else number(length, path, line_number)
            data["cells"].append({"name": name, "master": master, "area": area, "class": cell_class,
                                  "group": group, "length": length})
        elif kind == "endpoint":
            slack = None if fields[3] == "none" else number(fields[3], path, line_number)
            data["endpoints"].setdefault(fields[1], {})[fields[2]] = slack
        else:
            data[kind] = fields[1]
    for key in ("routed", "synthesized", "added", "removed"):
        if key not in data["count"]:
            raise InputError(f"{path}: no count of {key} cells")
    return data


# Estimates of one session: cells removed, and the slack of each endpoint
def read_estimate(path, group):
    removed = None
    slacks = {}
    for line_number, fields in read_records(path):
        if fields[0] == "removed" and len(fields) == 4 and fields[1] == group:
            removed = (int(number(fields[2], path, line_number)), int(number(fields[3], path, line_number)))
        elif fields[0] == "estimate" and len(fields) == 5 and fields[1] == group:
            slacks.setdefault(fields[2], {})[fields[3]] = number(fields[4], path, line_number)
        else:
            raise InputError(f"{path}:{line_number}: cannot parse '{chr(9).join(fields)}'")
    if removed is None:
        raise InputError(f"{path}: no count of removed cells")
    return removed, slacks


def length_bin(length, edges):
    index = sum(1 for edge in edges[1:] if length >= edge)
    if index + 1 < len(edges):
        return index, f"{edges[index]:g}-{edges[index + 1]:g} um"
    return index, f"{edges[-1]:g} um and over"


def row_name(cell, edges):
    group = cell["group"]
    names = {
        "clock": lambda: "clock tree",
        "hold": lambda: f"hold, {HOLD_GROUPS.get(group, group)}",
        "port": lambda: f"port buffers, {group}",
        "repeater": lambda: f"repeaters, {NET_CLASSES.get(group, group)}, {length_bin(cell['length'], edges)[1]}",
        "fanout": lambda: "fanout trees",
        "setup": lambda: "setup repair, " + ("buffers and inverters" if group == "buffer" else "logic gates"),
        "lockup": lambda: "scan lockup latches",
        "tie": lambda: "tie cells",
        "spare": lambda: {"gate": "spare gates", "flop": "spare flip-flops", "tie": "spare tie cells"}.get(group, group),
    }
    if cell["class"] in names:
        return names[cell["class"]]()
    return f"unclassified, {group}"


def driver_name(source):
    if "." not in source:
        return {"register": "register", "port": "input port", "logic": "synthesized logic"}.get(source, source)
    cell_class, group = source.split(".", 1)
    if cell_class == "hold":
        return f"hold padding, {HOLD_GROUPS.get(group, group)}"
    return {"port": "port buffer", "repeater": "repeater", "fanout": "fanout tree", "setup": "setup repair",
            "clock": "clock tree", "lockup": "lockup latch", "tie": "tie cell",
            "spare": "spare flip-flop"}.get(cell_class, source)


def summary(values):
    values = [value for value in values if value is not None]
    if not values:
        return None, None
    return min(values), sum(values) / len(values)


def slack_text(value):
    return "-" if value is None else f"{value:.1f}"


def parse_args():
    parser = argparse.ArgumentParser(description="Tabulate and check the classes of the cells added after synthesis.")
    parser.add_argument("--dir", required=True, help="folder of the classification's records")
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--length-bins", required=True, help="edges of the repeater length bins, in um")
    parser.add_argument("--max-fanout", required=True, type=int, help="most loads of a net without a fanout tree")
    return parser.parse_args()


def build(args):
    edges = [float(edge) for edge in args.length_bins.split()]
    if not edges:
        raise InputError("no repeater length bins")
    data = read_cells(os.path.join(args.dir, "cells.tsv"))

    # Rows in class order, hold classes with their endpoints' slack
    rows = {}
    for cell in data["cells"]:
        row = rows.setdefault(row_name(cell, edges), {
            "class": cell["class"], "group": cell["group"], "cells": 0, "delay": 0, "area": 0.0,
            "bin": length_bin(cell["length"], edges)[0] if cell["class"] == "repeater" else 0})
        row["cells"] += 1
        row["delay"] += cell["master"].startswith("HB")
        row["area"] += cell["area"]

    hold_groups = sorted({cell["group"] for cell in data["cells"] if cell["class"] == "hold"})
    _, kept = read_estimate(os.path.join(args.dir, "estimate_kept.tsv"), "kept")
    for group in hold_groups:
        removed, before = read_estimate(os.path.join(args.dir, f"estimate_{group}.tsv"), group)
        endpoints = data["endpoints"].get(group, {})
        row = rows[row_name({"class": "hold", "group": group}, edges)]
        row["removed"] = removed
        row["endpoints"] = len(endpoints)
        row["after"] = summary(endpoints.values())
        row["before"] = summary(before.get(group, {}).values())
        row["kept"] = summary(kept.get(group, {}).values())

    def order(item):
        name, row = item
        rank = ORDER.index(row["class"]) if row["class"] in ORDER else len(ORDER)
        groups = {"hold": list(HOLD_GROUPS), "repeater": list(NET_CLASSES)}.get(row["class"], [])
        group_rank = groups.index(row["group"]) if row["group"] in groups else len(groups)
        return rank, group_rank, row["bin"], name

    return data, sorted(rows.items(), key=order)


def main():
    args = parse_args()
    report_path = os.path.join(args.dir, "added_cells.rpt")
    table_path = os.path.join(args.dir, "added_cells.tsv")
    try:
        edges = [float(edge) for edge in args.length_bins.split()]
        data, rows = build(args)
    except (InputError, ValueError) as error:
        print(f"FAIL  unclassified: the classification cannot be read, {error}")
        return 1

    counts = data["count"]
    problems = []
    unclassified = [cell for cell in data["cells"] if cell["class"] not in ORDER]
    if unclassified:
        first = unclassified[0]
        problems.append(f"{len(unclassified)} added cells in no class, first {first['name']} "
                        f"({first['master']}, {first['group']})")
    if len(data["cells"]) != counts["added"]:
        problems.append(f"{len(data['cells'])} cells classified of {counts['added']} added")
    if len(data["removed"]) != counts["removed"]:
        problems.append(f"{len(data['removed'])} gone cells listed of {counts['removed']}")
    if counts["routed"] - counts["synthesized"] != counts["added"] - counts["removed"]:
        problems.append(f"routed {counts['routed']} - synthesized {counts['synthesized']} is not "
                        f"added {counts['added']} - removed {counts['removed']}")
    for name, row in rows:
        if row["class"] == "hold" and row["removed"][1] == 0:
            problems.append(f"removal of '{name}' took out no cell")

    header = f"{'class':<46} {'cells':>6} {'HB':>5} {'area um2':>9} {'ends':>5}" \
             f" {'before':>15} {'estimate':>15} {'routed':>15}"
    rule = "-" * len(header)
    lines = [f"Cells added after synthesis, {args.level}", "",
             f"layout     {data.get('layout', '-')}",
             f"netlist    {data.get('netlist', '-')}",
             f"parasitics {data.get('spef', '-')}",
             "hold margin " + ", ".join(f"{scene} {margin:g} ps" for scene, margin in data["margin"].items()),
             "",
             "A cell is added where the synthesized netlist has no instance of its name. Each added",
             "cell takes the first class that fits: spare (a cell of a spare group, of its kind's master,",
             "driving only its group's tie nets or its scan chain), tie cell (constant Liberty function), clock tree",
             "(buffer or inverter whose input carries a clock), scan lockup latch, hold, port buffer",
             f"(input or output net is a port), fanout tree (net of more than {args.max_fanout} loads), repeater",
             f"(net of {edges[0]:g} um or more from driver to loads), setup repair. Hold takes every delay cell",
             "(HB) and each buffer of a single-load chain into an endpoint whose hold slack, less the",
             "delay of the chain's cells, falls under the hold margin at either corner of a mode. A buffer",
             "next to a port stays the port buffer, unless it is a delay cell.",
             "",
             "Hold slack is the worst and mean over each class's endpoints at the fast corner, in ps:",
             "before with the class removed and estimated from placement, estimate with every cell",
             "in place, routed from the extracted parasitics.",
             "", header, rule]
    table = ["class\tcells\tdelay_cells\tarea_um2\tendpoints\tbefore_worst_ps\tbefore_mean_ps"
             "\testimate_worst_ps\testimate_mean_ps\trouted_worst_ps\trouted_mean_ps"]
    total_cells = 0
    total_area = 0.0
    for name, row in rows:
        total_cells += row["cells"]
        total_area += row["area"]
        slacks = [row.get(key, (None, None)) for key in ("before", "kept", "after")]
        texts = [f"{slack_text(worst)}/{slack_text(mean)}" if row["class"] == "hold" else "" for worst, mean in slacks]
        ends = str(row["endpoints"]) if "endpoints" in row else ""
        lines.append(f"{name:<46} {row['cells']:>6} {row['delay']:>5} {row['area']:>9.2f} {ends:>5}"
                     f" {texts[0]:>15} {texts[1]:>15} {texts[2]:>15}")
        table.append("\t".join([name, str(row["cells"]), str(row["delay"]), f"{row['area']:.3f}", ends or "-"]
                               + [slack_text(value) if row["class"] == "hold" else "-"
                                  for pair in slacks for value in pair]))
    lines += [rule, f"{'added cells':<46} {total_cells:>6} {'':>5} {total_area:>9.2f}", ""]

    for kind, count, area in data["physical"]:
        lines.append(f"{'physical only, ' + kind:<46} {count:>6} {'':>5} {area:>9.2f}")
        table.append(f"physical only, {kind}\t{count}\t-\t{area:.3f}\t-" + "\t-" * 6)
    lines += ["",
              f"{'routed cells, physical only aside':<46} {counts['routed']:>6}",
              f"{'synthesized cells':<46} {counts['synthesized']:>6}",
              f"{'added':<46} {counts['added']:>6}",
              f"{'synthesized cells gone':<46} {counts['removed']:>6}",
              ""]
    if data["scan_input"]:
        lines.append(f"Scan inputs, {sum(data['scan_input'].values())} in all, by their driver:")
        for source, count in sorted(data["scan_input"].items(), key=lambda item: -item[1]):
            lines.append(f"  {driver_name(source):<44} {count:>6}")
        lines.append("")
    for name, row in rows:
        if row["class"] == "hold":
            requested, gone = row["removed"]
            lines.append(f"removal of '{name}': {gone} of {requested} cells taken out")
    lines.append("")

    if problems:
        verdict = "FAIL  unclassified: " + "; ".join(problems)
    else:
        verdict = f"PASS  {counts['added']} added cells in {len(rows)} classes, counts add up"
    lines.append(verdict)

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(table_path, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
