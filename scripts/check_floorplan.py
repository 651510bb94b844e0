#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py           Placed partition against its floorplan
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SCAN_CHAINS = 8
EDGE_TOLERANCE_UM = 1.0
MID_HEIGHT_TOLERANCE_UM = 2.0

PIN_SIDES = [
    ("pix_", "south"),
    ("cnv_", "north"),
    ("ctl_", "west"),
    ("load_", "west"),
    ("stat_", "west"),
    ("scan_in", "west"),
    ("scan_en", "west"),
    ("test_mode", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("scan_out", "east"),
]
SIDE_LAYERS = {"west": {"M4"}, "east": {"M4"}, "south": {"M3", "M5"}, "north": {"M3", "M5"}}


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"block": False, "size": (0.0, 0.0), "outputs": set()}
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "CLASS":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.MULTILINE | re.DOTALL):
        sections[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return sections


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.MULTILINE):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = float(x) / units, float(y) / units
        width = int(count_x) * float(step_x) / units
        rows.append((x, y, x + width, y))
    design["rows"] = rows

    sections = def_sections(text)
    components = {}
    for item in sections.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         item, re.DOTALL)
        if not match:
            words = item.split()
            components[words[1]] = {"master": words[2], "placed": False}
            continue
        name, master, _, x, y, orient = match.groups()
        components[name] = {"master": master, "placed": True,
                            "x": float(x) / units, "y": float(y) / units, "orient": orient}
    design["components"] = components

    pins = {}
    for item in sections.get("PINS", []):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {"layers": layers,
                      "special": "+ SPECIAL" in item,
                      "location": (float(placed.group(1)) / units, float(placed.group(2)) / units)
                      if placed else None}
    design["pins"] = pins

    nets = {}
    for item in sections.get("NETS", []):
        name = item.split()[1]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    design["nets"] = nets

    design["special_layers"] = set()
    for item in sections.get("SPECIALNETS", []):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|SHAPE \S+)\s+(M\d+|V\d+)", item))
        design["special_layers"].update(re.findall(r"\+ (?:ROUTED|FIXED|COVER|SHIELD) (M\d+)", item))
    return design


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


def check_utilization(design, masters, report):
    rows = design["rows"]
    if not rows:
        report.result("utilization", False, "no rows in the DEF")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))
    row_height = min(masters[c["master"]]["size"][1] for c in design["components"].values()
                     if not masters[c["master"]]["block"])
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    percent = 100.0 * area / core_area
    passed = abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    report.result("utilization", passed,
                  f"{percent:.1f}% of a {core_area:.0f} um2 core, target {UTILIZATION_PCT:.0f} "
                  f"+/- {UTILIZATION_TOLERANCE_PCT:.0f}%")


def check_macros(design, masters, report):
    die = design["die"]
    macros = [(name, c) for name, c in design["components"].items() if masters[c["master"]]["block"]]
    if not macros:
        report.result("macro column", False, "no macros in the DEF")
        return
    turned = [name for name, c in macros if not c["placed"] or c["orient"] != "N"]
    report.result("macro orientation", not turned,
                  f"{len(macros)} macros in R0" if not turned else f"not R0 or not placed: {turned}")
    if turned and any(not c["placed"] for _, c in macros):
        return

    loose = [name for name, c in macros
             if abs(c["x"] + masters[c["master"]]["size"][0] - die[2]) > 0.001]
    report.result("macros flush east", not loose,
                  "every macro ends on the east edge" if not loose else f"off the east edge: {loose}")

    stacked = sorted(macros, key=lambda item: item[1]["y"])
    faults = []
    for (lower, below), (upper, above) in zip(stacked, stacked[1:]):
        top = below["y"] + masters[below["master"]]["size"][1]
        if above["y"] < top - 0.001:
            faults.append(f"{lower} overlaps {upper}")
        if above["x"] != below["x"]:
            faults.append(f"{lower} and {upper} are not in one column")
    order = [masters_name for _, masters_name in
             ((name, c["master"]) for name, c in stacked)]
    estimate = [index for index, master in enumerate(order) if master == "fakeregfile_128x64"]
    threshold = [index for index, master in enumerate(order) if master == "fakeram7_256x32"]
    if estimate and threshold and max(estimate) > min(threshold):
        faults.append("estimate memories are not all south of the threshold copies")
    report.result("macro column", not faults,
                  f"{len(macros)} macros in one column, estimate memories south"
                  if not faults else "; ".join(faults))


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else None


def check_pins(design, report):
    die = design["die"]
    faults = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        port = name.replace("\\", "")
        wanted = next((side for prefix, side in PIN_SIDES if port.startswith(prefix)), None)
        if wanted is None:
            faults.append(f"{port} has no side in the plan")
            continue
        if pin["location"] is None:
            faults.append(f"{port} is not placed")
            continue
        side = pin_side(pin["location"], die)
        if side != wanted:
            faults.append(f"{port} on {side or 'no edge'}, not {wanted}")
        elif not set(pin["layers"]) <= SIDE_LAYERS[side]:
            faults.append(f"{port} on {pin['layers']}, not {sorted(SIDE_LAYERS[side])}")
        if port == "clk" and abs(pin["location"][1] - (die[1] + die[3]) / 2) > MID_HEIGHT_TOLERANCE_UM:
            faults.append(f"clk at {pin['location'][1]:.1f} um, not at mid-height")
        counted += 1
    report.result("pin sides", not faults,
                  f"{counted} pins on their planned edges and layers"
                  if not faults else "; ".join(faults[:10]) + (" ..." if len(faults) > 10 else ""))


def check_layers(design, settings, report):
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != ROUTING_LAYERS[-1]:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    used = set(design["special_layers"])
    for pin in design["pins"].values():
        used.update(pin["layers"])
    metals = {layer for layer in used if layer.startswith("M")}
    above = sorted(metals - set(ROUTING_LAYERS))
    if above:
        faults.append(f"shapes on {above}")
    report.result("routing layers", not faults,
                  f"M1 to M5 only, MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}"
                  if not faults else "; ".join(faults))


def check_scan(design, report):
    components = design["components"]
    sinks = defaultdict(list)
    drivers = {}
    port_net = {}
    net_ports = defaultdict(list)
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                port_net[pin.replace("\\", "")] = net
                net_ports[net].append(pin.replace("\\", ""))
            else:
                sinks[net].append((owner, pin))
                drivers[(owner, pin)] = net

    def kind(owner):
        master = components[owner]["master"]
        if master.startswith("SDFH"):
            return "scan"
        if master.startswith("DLL"):
            return "latch"
        if master.startswith(("BUF", "HB")):
            return "buffer"
        if master.startswith(("INV", "CKINV")):
            return "inverter"
        return "other"

    def next_stops(net):
        # Follow the buffers and inverter pairs of repair to the chain pins
        stops, pending, seen = [], [(net, 0)], set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for owner, pin in sinks[current]:
                cell = kind(owner)
                if cell == "scan" and pin == "SI" and not inverted:
                    stops.append(("scan", owner))
                elif cell == "latch" and pin == "D" and not inverted:
                    stops.append(("latch", owner))
                elif cell in ("buffer", "inverter") and pin == "A" and (owner, "Y") in drivers:
                    pending.append((drivers[(owner, "Y")], inverted ^ (cell == "inverter")))
            for port in net_ports[current]:
                if port.startswith("scan_out") and not inverted:
                    stops.append(("port", port))
        return stops

    scan_flops = {name for name in components if kind(name) == "scan"}
    on_chain = set()
    faults = []
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            continue
        net, length, end = start, 0, None
        while end is None:
            stops = next_stops(net)
            if len(stops) != 1:
                end = f"a fork or break after {length} flip-flops ({len(stops)} next stops)"
                break
            what, owner = stops[0]
            if what == "scan":
                if owner in on_chain:
                    end = f"{owner} on two chains"
                    break
                on_chain.add(owner)
                length += 1
                net = drivers.get((owner, "QN"))
                if net is None:
                    end = f"{owner} has no QN net"
            elif what == "latch":
                out = drivers.get((owner, "Q"))
                ports = [stop for stop in next_stops(out) if stop[0] == "port"] if out else []
                if ports != [("port", f"scan_out[{chain}]")]:
                    end = f"lockup latch {owner} does not drive scan_out[{chain}]"
                else:
                    end = "ok"
            else:
                end = f"{owner} reached without a lockup latch"
        if end != "ok":
            faults.append(f"chain {chain}: {end}")
        lengths.append(length)
    missing = scan_flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")
    other_flops = [name for name in components
                   if components[name]["master"].startswith(("DFF", "SDFL"))]
    if other_flops:
        faults.append(f"{len(other_flops)} flip-flops without scan, such as {other_flops[0]}")
    report.result("scan chains", not faults,
                  f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops, "
                  f"{len(scan_flops)} in all, each ending on a lockup latch"
                  if not faults else "; ".join(faults))


def check_port_registers(design, masters, report):
    components = design["components"]
    macros = [c for c in components.values() if masters[c["master"]]["block"] and c["placed"]]
    if not macros:
        report.result("port registers", False, "no placed macro column to measure the bands by")
        return
    column_low = min(c["y"] for c in macros)
    column_high = max(c["y"] + masters[c["master"]]["size"][1] for c in macros)

    terms = defaultdict(list)
    pins_of = defaultdict(list)
    port_nets = defaultdict(list)
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_nets[pin.replace("\\", "")].append(net)
            else:
                terms[net].append((owner, pin))
                pins_of[owner].append((pin, net))

    def is_output(owner, pin):
        return pin in masters[components[owner]["master"]]["outputs"]

    def registers(prefix, forward):
        # Registers that the ports reach through at most two gates
        found = set()
        nets = [net for port, names in port_nets.items() if port.startswith(prefix) for net in names]
        for _ in range(3):
            following = []
            for net in nets:
                for owner, pin in terms[net]:
                    master = components[owner]["master"]
                    if masters[master]["block"] or is_output(owner, pin) != (not forward):
                        continue
                    if master.startswith("SDFH"):
                        if pin in ("D", "QN"):
                            found.add(owner)
                        continue
                    for other_pin, other_net in pins_of[owner]:
                        if is_output(owner, other_pin) == forward:
                            following.append(other_net)
            nets = following
        return found

    faults = []
    inputs = registers("pix_", True)
    outputs = registers("cnv_", False)
    faults += [f"{name} above the south band" for name in sorted(inputs)
               if components[name]["y"] > column_low]
    faults += [f"{name} below the north band" for name in sorted(outputs)
               if components[name]["y"] < column_high]
    if not inputs or not outputs:
        faults.append("no port registers found")
    report.result("port registers", not faults,
                  f"{len(inputs)} pixel input registers in the south band, "
                  f"{len(outputs)} converter output registers in the north band"
                  if not faults else "; ".join(faults[:5]) + (" ..." if len(faults) > 5 else ""))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--lef", action="append", required=True)
args = parser.parse_args()

masters = read_lef(args.lef)
design = read_def(args.def_file)
settings = read_config(args.config)
unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
if unknown:
    sys.exit(f"check_floorplan: masters missing from the LEF files: {unknown[:5]}")

report = Report()
check_utilization(design, masters, report)
check_macros(design, masters, report)
check_port_registers(design, masters, report)
check_pins(design, report)
check_layers(design, settings, report)
check_scan(design, report)
print(f"check_floorplan: {report.failed} failed")
sys.exit(1 if report.failed else 0)
