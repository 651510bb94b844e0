#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_top_floorplan.py      Placed top against its floorplan targets
# ----------------------------------------------------------------------

import argparse
import re
import sys

CHANNEL_LIMIT = 12.0
WEST_REGION_MIN = 25.0
BAND_MIN = 10.0
STRIPS = 8
ALIGNMENT = 0.5
WEST_SHARE = 0.5

HORIZONTAL_PIN_LAYERS = {"M4", "M6"}
VERTICAL_PIN_LAYERS = {"M5", "M7"}
SIGNAL_LAYERS = ("M2", "M7")
POWER_ONLY_LAYERS = {"M8", "M9"}

WEST_PORTS = ("reg_", "clk", "rst_n", "scan_in", "scan_en", "test_mode")


def statements(path, section):
    """Statements of one DEF section, as token lists."""
    tokens = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                break
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                elif word.endswith(";"):
                    tokens.append(word[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)


def header(path):
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["COMPONENTS"]:
                break
    return units, die


def strip_abstract(lef_path):
    """Outline of the partition and the centre x of each of its pins."""
    text = open(lef_path).read()
    macro = re.search(r"MACRO\s+genk_strip\b(.*?)END\s+genk_strip", text, re.S).group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro)
    pins = {}
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\s", macro, re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", body)
        if rect:
            pins[name.replace("\\", "")] = (float(rect.group(1)) + float(rect.group(2))) / 2
    return float(size.group(1)), float(size.group(2)), pins


def config_values(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def strip_pin_of_port(name):
    """Partition and partition pin that a pixel or converter port bit serves."""
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if not match:
        return None, None
    base, bit = match.group(1), int(match.group(2))
    width = {"pix_amb_valid": 1, "pix_amb_first": 1, "pix_amb_data": 64,
             "pix_evt": 64, "cnv_assign": 192}.get(base)
    if width is None:
        return None, None
    pin = base if width == 1 else f"{base}[{bit % width}]"
    return bit // width, pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--emit-edge", choices=("west", "east"), default="west",
                        help="edge of the emitter command bus: west in the base, east in the revision")
    args = parser.parse_args()

    faults = []
    units, die = header(args.def_path)
    width, height, strip_pins = strip_abstract(args.lef)

    def um(value):
        return value / units

    # Partitions: eight in one row, partition 0 at the west, all R0
    strips = []
    cells = []
    for tokens in statements(args.def_path, "COMPONENTS"):
        status = next((token for token in tokens if token in ("FIXED", "PLACED", "FIRM")), None)
        place = tokens.index(status) if status else None
        x, y = (int(tokens[place + 2]), int(tokens[place + 3])) if status else (None, None)
        if len(tokens) > 2 and tokens[2] == "genk_strip":
            index = int(re.search(r"g_strip\\?\[(\d+)", tokens[1]).group(1))
            orient = tokens[place + 5] if status else None
            strips.append((index, x, y, orient))
        elif x is not None and not tokens[2].startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append(x)
    strips.sort()
    if len(strips) != STRIPS:
        faults.append(f"{len(strips)} partitions, not {STRIPS}")
    for index, x, y, orient in strips:
        if x is None:
            faults.append(f"partition {index} is not placed")
        elif orient != "N":
            faults.append(f"partition {index} is in orientation {orient}, not R0")
    placed = [strip for strip in strips if strip[1] is not None]
    if len({y for _, _, y, _ in placed}) > 1:
        faults.append("partitions are not in one row")
    if [index for index, *_ in sorted(placed, key=lambda strip: strip[1])] != [s[0] for s in placed]:
        faults.append("partitions are not in index order from west to east")

    # Channels
    for (_, west_x, _, _), (index, east_x, _, _) in zip(placed, placed[1:]):
        channel = um(east_x) - um(west_x) - width
        if not 0 < channel <= CHANNEL_LIMIT:
            faults.append(f"channel west of partition {index} is {channel:.3f} um")

    # West region and bands
    if placed:
        row_x, row_y = um(placed[0][1]), um(placed[0][2])
        west = row_x - um(die[0])
        south = row_y - um(die[1])
        north = um(die[3]) - row_y - height
        if west < WEST_REGION_MIN:
            faults.append(f"west region is {west:.3f} um wide")
        if south < BAND_MIN or north < BAND_MIN:
            faults.append(f"bands are {south:.3f} um (south) and {north:.3f} um (north)")
        west_cells = sum(1 for x in cells if x < placed[0][1])
        if west_cells < WEST_SHARE * len(cells):
            faults.append(f"west region holds {west_cells} of {len(cells)} standard cells")

    # Pin sides and layers
    pins = 0
    for tokens in statements(args.def_path, "PINS"):
        name = tokens[1].replace("\\", "")
        if "POWER" in tokens or "GROUND" in tokens:
            continue
        pins += 1
        layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
        status = next((token for token in tokens if token in ("FIXED", "PLACED")), None)
        if status is None or layer is None:
            faults.append(f"pin {name} is not placed")
            continue
        place = tokens.index(status)
        x, y = int(tokens[place + 2]), int(tokens[place + 3])
        if name.startswith("pix_"):
            side, layers = "south", VERTICAL_PIN_LAYERS
        elif name.startswith("cnv_"):
            side, layers = "north", VERTICAL_PIN_LAYERS
        elif name.startswith("scan_out"):
            side, layers = "east", HORIZONTAL_PIN_LAYERS
        elif name.startswith("emit_"):
            side, layers = args.emit_edge, HORIZONTAL_PIN_LAYERS
        elif name.startswith(WEST_PORTS):
            side, layers = "west", HORIZONTAL_PIN_LAYERS
        else:
            faults.append(f"pin {name} has no planned side")
            continue
        edge = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        if min(edge, key=edge.get) != side or edge[side] > units:
            faults.append(f"pin {name} is not on the {side} edge")
        if layer not in layers:
            faults.append(f"pin {name} is on {layer}")
        strip, strip_pin = strip_pin_of_port(name) if side in ("south", "north") else (None, None)
        if strip is not None and strip < len(placed) and strip_pin in strip_pins:
            target = um(placed[strip][1]) + strip_pins[strip_pin]
            if abs(um(x) - target) > ALIGNMENT:
                faults.append(f"pin {name} is {um(x) - target:+.3f} um off partition {strip}'s {strip_pin}")

    # Routing layers
    config = config_values(args.config)
    if (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")) != SIGNAL_LAYERS:
        faults.append("signal routing is not M2 to M7")
    for tokens in statements(args.def_path, "SPECIALNETS"):
        used = POWER_ONLY_LAYERS & set(tokens)
        if used and not ({"POWER", "GROUND"} & set(tokens)):
            faults.append(f"special net {tokens[1]} uses {sorted(used)}")

    for fault in faults[:50]:
        print(f"check_top_floorplan: {fault}")
    if faults:
        print(f"check_top_floorplan: FAIL, {len(faults)} faults")
        return 1
    print(f"check_top_floorplan: PASS, {len(placed)} partitions, {pins} pins, "
          f"die {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
