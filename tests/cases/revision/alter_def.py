#!/usr/bin/env python3
# ----------------------------------------------------------------------
# alter_def.py                 Faulty revision layouts for the checks
# ----------------------------------------------------------------------

import argparse
import re
import sys

LEFT_OUT = ("TAPCELL", "FILLER")
PLACEMENT = re.compile(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*)(\S+)")
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
FILLERS_MOVED = 200
TAPS_MOVED = 200


def read_clock_report(path):
    cells = []
    sinks = []
    section = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if line.startswith(("Base ", "Revision ", "Differences", "Problems")):
                section = line.strip()
                continue
            if not words or words[0] in ("cell", "pin") or line.startswith("-"):
                continue
            if section == "Base tree cells" and len(words) == 8:
                input_pin, net = words[6].split(",")[0].split(":", 1)
                output_pin, output = words[7].split(",")[0].split(":", 1)
                cells.append({"name": words[0], "master": words[1], "kind": words[2], "pin": input_pin,
                              "net": net, "output_pin": output_pin, "output": output})
            elif section == "Base sinks" and len(words) == 4:
                instance, pin = words[0].rsplit("/", 1)
                sinks.append({"instance": instance, "pin": pin, "kind": words[1], "net": words[2]})
    if not cells or not sinks:
        sys.exit(f"alter_def: no base tree in {path}")
    return cells, sinks


def shift(line, sites, site):
    match = PLACEMENT.search(line)
    if not match:
        sys.exit(f"alter_def: no placement in: {line.strip()}")
    return line[:match.start(2)] + str(int(match.group(2)) + sites * site) + line[match.end(2):]


def turn(line):
    match = PLACEMENT.search(line)
    return line[:match.start(4)] + MIRRORED[match.group(4)] + line[match.end(4):]


def other_vt(master):
    return master[:-3] + "_L" if master.endswith("_SL") else master[:-2] + "_SL"


def connection(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")


def parse_args():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with known faults.")
    parser.add_argument("source", help="base DEF")
    parser.add_argument("target", help="altered copy")
    parser.add_argument("--clock-report", required=True, help="clock tree report of the base")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--shift-tree-cell", action="store_true", help="move one clock buffer by one site")
    action.add_argument("--move-sink", action="store_true", help="move one register to another tree net")
    action.add_argument("--vary-tree-cells", action="store_true",
                        help="resize, turn and remove one clock buffer each, and add one")
    action.add_argument("--swap-tree-outputs", action="store_true",
                        help="swap the output nets of two clock buffers on one input net")
    action.add_argument("--rename-tree-cell", action="store_true", help="give one clock buffer another name")
    action.add_argument("--change-cells", type=int, metavar="N", help="change N cells outside the tree")
    return parser.parse_args()


def main():
    args = parse_args()
    cells, sinks = read_clock_report(args.clock_report)
    buffers = [cell for cell in cells if cell["kind"] == "buffer"]

    # Faults to lay into the copy
    shifted = {}
    resized = {}
    turned = set()
    removed = set()
    copies = {}
    joined = {}
    parted = {}
    rewired = {}
    renamed = {}
    if args.shift_tree_cell:
        shifted[buffers[0]["name"]] = 1
        print(f"tree cell {buffers[0]['name']} moved by one site")

    elif args.move_sink:
        sink = next(sink for sink in sinks if sink["kind"] == "register")
        other = next(cell["net"] for cell in cells if cell["net"] != sink["net"])
        parted[sink["net"]] = connection(sink["instance"], sink["pin"])
        joined[other] = f"( {sink['instance']} {sink['pin']} )"
        print(f"sink {sink['instance']}/{sink['pin']} moved from net {sink['net']} to net {other}")

    elif args.vary_tree_cells:
        # A leaf buffer is removed, so that no other tree cell drops out with it
        inputs = {cell["net"] for cell in cells}
        leaf = next(cell for cell in buffers if cell["output"] not in inputs)
        resized_buffer, turned_buffer, copied_buffer = [cell for cell in buffers if cell is not leaf][:3]
        resized[resized_buffer["name"]] = other_vt(resized_buffer["master"])
        turned.add(turned_buffer["name"])
        removed.add(leaf["name"])
        copy = copied_buffer["name"] + "_added"
        copies[copied_buffer["name"]] = (copy, 0)
        joined[copied_buffer["net"]] = f"( {copy} {copied_buffer['pin']} )"
        print(f"tree cell {resized_buffer['name']} resized, {turned_buffer['name']} turned, {leaf['name']} "
              f"removed, {copy} added on net {copied_buffer['net']}")

    elif args.swap_tree_outputs:
        # Two leaf buffers on one input net, each driving registers. Only
        # the tree's connectivity changes: every cell keeps its master,
        # place and input net, and every sink its net.
        sink_nets = {sink["net"] for sink in sinks}
        pairs = {}
        for cell in buffers:
            if cell["output"] in sink_nets:
                pairs.setdefault(cell["net"], []).append(cell)
        first, second = next(group for group in pairs.values() if len(group) >= 2)[:2]
        rewired[first["output"]] = (connection(first["name"], first["output_pin"]),
                                    f"( {second['name']} {second['output_pin']} )")
        rewired[second["output"]] = (connection(second["name"], second["output_pin"]),
                                     f"( {first['name']} {first['output_pin']} )")
        print(f"tree cells {first['name']} and {second['name']} swap their output nets "
              f"{first['output']} and {second['output']}")

    elif args.rename_tree_cell:
        cell = buffers[0]
        renamed[cell["name"]] = "relabelled_" + str(len(cells))
        print(f"tree cell {cell['name']} renamed to {renamed[cell['name']]}")

    tree = {cell["name"] for cell in cells} | {sink["instance"] for sink in sinks}
    pending = args.change_cells or 0
    fillers = taps = 0
    found = set()
    site = None
    section = None
    net = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["ROW"] and site is None:
                site = int(words[words.index("STEP") + 1])
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None

            if section == "COMPONENTS" and words[:1] == ["-"]:
                name, master = words[1], words[2]

                # One cell outside the tree added, one removed, one resized,
                # one resized and moved, and the rest moved
                if pending and "_ASAP7_75t_" in master and not master.startswith(LEFT_OUT) \
                        and name not in tree:
                    step = args.change_cells - pending
                    pending -= 1
                    if step == 0:
                        copies[name] = (name + "_added", 1)
                    elif step == 1:
                        removed.add(name)
                    elif step in (2, 3):
                        resized[name] = other_vt(master)
                        if step == 3:
                            shifted[name] = 1
                    else:
                        shifted[name] = 1

                # Fillers and taps, which no check may count
                elif args.change_cells and master.startswith("FILLER") and fillers < FILLERS_MOVED:
                    fillers += 1
                    shifted[name] = 1
                elif args.change_cells and master.startswith("TAPCELL") and taps < TAPS_MOVED:
                    taps += 1
                    shifted[name] = 1

                if name in removed:
                    found.add(name)
                    continue
                if name in renamed:
                    line = line.replace(f"- {name} ", f"- {renamed[name]} ", 1)
                    found.add(name)
                if name in copies:
                    copy, sites = copies[name]
                    target.write(shift(line.replace(f"- {name} ", f"- {copy} ", 1), sites, site))
                    found.add(name)
                if name in resized:
                    line = line.replace(f" {master} ", f" {resized[name]} ", 1)
                    found.add(name)
                if name in turned:
                    line = turn(line)
                    found.add(name)
                if name in shifted:
                    line = shift(line, shifted[name], site)
                    found.add(name)

            elif section == "NETS":
                if words[:1] == ["-"]:
                    net = words[1]
                    if net in joined:
                        line = line.replace(f"- {net} ", f"- {net} {joined[net]} ", 1)
                        found.add(("joined", net))
                if net in parted:
                    line, count = parted[net].subn("", line, count=1)
                    if count:
                        found.add(("parted", net))
                if net in rewired:
                    line, count = rewired[net][0].subn(rewired[net][1], line, count=1)
                    if count:
                        found.add(("rewired", net))
                for name in removed:
                    if name in line:
                        line = re.sub(r"\(\s*" + re.escape(name) + r"\s+\S+\s*\)", "", line)
                for name, new_name in renamed.items():
                    line, count = re.subn(r"\(\s*" + re.escape(name) + r"\s+(\S+)\s*\)",
                                          f"( {new_name} \\1 )", line)
                    if count:
                        found.add(("renamed", name))
            target.write(line)

    expected = set(shifted) | set(resized) | turned | removed | set(copies) \
        | {("joined", net) for net in joined} | {("parted", net) for net in parted} \
        | {("rewired", net) for net in rewired} | set(renamed) | {("renamed", name) for name in renamed}
    if pending or expected - found:
        missing = sorted(map(str, expected - found))[:5]
        sys.exit(f"alter_def: faults not laid: {missing}, {pending} cells short")
    if args.change_cells:
        print(f"{args.change_cells} cells outside the tree changed: 1 added, 1 removed, 2 resized "
              f"(one also moved), {args.change_cells - 4} moved by one site; "
              f"{fillers} fillers and {taps} taps moved")


if __name__ == "__main__":
    sys.exit(main())
