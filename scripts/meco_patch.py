#!/usr/bin/env python3
# ----------------------------------------------------------------------
# meco_patch.py                Metal-only patch derived and checked
# ----------------------------------------------------------------------
"""Derives the metal-only patch of function B on a routed revision, or
checks a written patch.

The changed cone is found by random simulation of every register's next
state, with register, memory and port outputs as free inputs, in the
routed netlist of function A against the synthesized netlist of
function B. A patch passes when, applied to the routed netlist, every
register that both netlists hold has the same next state on every
vector, and no cell other than a spare changes its connections.
"""

import argparse
import gzip
import glob
import math
import os
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ("SDF", "DFF", "DLL", "DHL", "ICG", "fake", "genk_strip")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}

# Outputs of the memories and of the partition, as the top instantiates it
BLOCKS = ("fake", "genk_strip")
BLOCK_OUTPUTS = ("rd_out", "rdata_out", "cnv_assign", "load_", "stat_data", "scan_out")


# ----------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------

def read_functions(platform):
    functions = {}
    names = []
    for group in ("AO", "OA", "INVBUF", "SIMPLE"):
        for vt in ("LVT", "SLVT"):
            names += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib.gz")
    if not names:
        sys.exit(f"meco_patch: no cell libraries under {platform}")
    for name in names:
        text = gzip.open(name, "rt").read()
        for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
            cell = re.match(r'\s*"?(\w+)"?\s*\)', block).group(1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
                body = pin.group(2)
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if found and re.search(r'direction\s*:\s*output', body):
                    pins[pin.group(1)] = found.group(1)
            if pins:
                functions[cell] = pins
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|]|[01]", text)
    python = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_0-9(!]", token) is not None
        if operand and previous is not None and (re.match(r"\w", previous) or previous == ")"):
            python.append("&")
        if token == "!":
            python.append("~")
        elif token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token == "^":
            python.append("^")
        elif token == "1":
            python.append("MASK")
        elif token == "0":
            python.append("0")
        elif token in "()":
            python.append(token)
        else:
            python.append(f"v['{token}']")
        previous = token
    source = " ".join(python)
    return eval(f"lambda v, MASK=MASK: ({source}) & MASK")


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.ports = set()
        for match in re.finditer(r"\b(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", text):
            width = match.group(2)
            for name in match.group(3).split(","):
                name = clean(name)
                if width:
                    high, low = [int(x) for x in re.findall(r"\d+", width)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)
        body = text[text.find(");") + 2:]
        for match in re.finditer(r"\n\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            self.cells[clean(name)] = [master, connections]
        self.assigns = {}
        for match in re.finditer(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            self.assigns[clean(match.group(1))] = clean(match.group(2))
        self.index()

    def index(self):
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or master.startswith(BLOCKS) and pin.startswith(BLOCK_OUTPUTS):
                    self.driver[net] = (name, pin)

    def registers(self):
        return {name: pins["D"] for name, (master, pins) in self.cells.items()
                if master.startswith(("SDF", "DFF")) and "D" in pins}


class Evaluator:
    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def free(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WIDTH)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self.try_value(current)
            if missing is None:
                self.values[current] = result
                stack.pop()
            else:
                if missing in stack:
                    raise RuntimeError(f"combinational loop through {missing}")
                stack.append(missing)
        return self.values[net]

    def try_value(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, None
        if net in ("1'b1", "1'h1"):
            return MASK, None
        if net in self.netlist.assigns:
            source = self.netlist.assigns[net]
            if source in self.values:
                return self.values[source], None
            return None, source
        if net not in self.netlist.driver:
            return self.free(f"port:{net}"), None
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        if master.startswith("TIEHI"):
            return MASK, None
        if master.startswith("TIELO"):
            return 0, None
        if master.startswith(SEQUENTIAL):
            return self.free(f"cell:{name}/{pin}"), None
        if master not in self.functions or pin not in self.functions[master]:
            raise RuntimeError(f"no function for {master}/{pin}")
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[master][pin])
        inputs = {}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUT_PINS:
                continue
            if input_net not in self.values:
                return None, input_net
            inputs[input_pin] = self.values[input_net]
        try:
            return self.compiled[key](inputs), None
        except KeyError as missing:
            raise RuntimeError(f"{name} ({master}) pin {missing} unconnected")


def compare(routed, synthesized, functions, seed):
    left = Evaluator(routed, functions, seed)
    right = Evaluator(synthesized, functions, seed)
    routed_registers = routed.registers()
    synth_registers = synthesized.registers()
    common = sorted(set(routed_registers) & set(synth_registers))
    differ = [name for name in common
              if left.value(routed_registers[name]) != right.value(synth_registers[name])]
    return common, differ


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def read_patch(path):
    statements = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if line:
            statements.append((number, line))
    return statements


def apply_patch(netlist, statements):
    used = set()
    nets = set()
    for number, words in statements:
        verb = words[0]
        if verb == "net" and len(words) == 2:
            nets.add(words[1])
        elif verb == "use" and len(words) == 2:
            if words[1] not in netlist.cells:
                sys.exit(f"meco_patch: line {number}: no instance {words[1]}")
            used.add(words[1])
        elif verb == "cut" and len(words) == 3:
            name, pin = words[1:]
            if name not in netlist.cells or pin not in netlist.cells[name][1]:
                sys.exit(f"meco_patch: line {number}: {name}/{pin} is on no net")
            del netlist.cells[name][1][pin]
        elif verb == "connect" and len(words) == 4:
            name, pin, net = words[1:]
            if name not in netlist.cells:
                sys.exit(f"meco_patch: line {number}: no instance {name}")
            if pin in netlist.cells[name][1]:
                sys.exit(f"meco_patch: line {number}: {name}/{pin} is already on {netlist.cells[name][1][pin]}")
            netlist.cells[name][1][pin] = net
        else:
            sys.exit(f"meco_patch: line {number}: cannot read '{' '.join(words)}'")
    netlist.index()
    return used


# ----------------------------------------------------------------------
# Spares and places
# ----------------------------------------------------------------------

def read_places(def_path):
    places = {}
    text = open(def_path).read()
    section = text[text.find("COMPONENTS"):text.find("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[clean(match.group(1).replace("\\", ""))] = (int(match.group(3)), int(match.group(4)))
    return places


class Spares:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.taken = set()

    def nearest(self, kind, near):
        best = None
        for name, (master, pins) in self.netlist.cells.items():
            if not re.fullmatch(rf"spare_\d+_{kind}(_\d+)?", name) or name in self.taken:
                continue
            x, y = self.places[name]
            distance = math.hypot(x - near[0], y - near[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            sys.exit(f"meco_patch: no free spare of kind {kind}")
        self.taken.add(best[1])
        return best[1]


def centre(places, names):
    points = [places[name] for name in names]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def take(lines, spare, pins):
    lines.append(f"use     {spare}")
    master, connections = SPARE_NETLIST.cells[spare]
    for pin in pins:
        if pin in connections:
            lines.append(f"cut     {spare} {pin}")


def two_input(lines, spare, a, b, y):
    take(lines, spare, ["A", "B"])
    lines.append(f"connect {spare} A {a}")
    lines.append(f"connect {spare} B {b}")
    lines.append(f"connect {spare} Y {y}")


def find_register(netlist, pattern):
    matches = [name for name in netlist.cells if re.fullmatch(pattern, name)]
    if len(matches) != 1:
        sys.exit(f"meco_patch: {len(matches)} registers match {pattern}")
    return matches[0]


# ----------------------------------------------------------------------
# Derivation, partition
# ----------------------------------------------------------------------

LOADS = {}


def gate_output(evaluator, gate, forced):
    master, pins = evaluator.netlist.cells[gate]
    output = "Y"
    key = (master, output)
    if key not in evaluator.compiled:
        evaluator.compiled[key] = compile_function(evaluator.functions[master][output])
    inputs = {pin: forced.get(pin, evaluator.value(net)) for pin, net in pins.items() if pin not in OUTPUT_PINS}
    return evaluator.compiled[key](inputs)


def derive_strip(netlist, places, changed, functions, seed):
    """Each lane's qualified register is cleared when the registered
    count is zero. An input near its D that alone forces a clear takes
    the zero test too, by spares: one fed by registers alone (the checked
    flag) before one that the reset input reaches, since the partition's
    rst_n budget leaves the reset path the least slack, then the nearest
    to D."""
    spares = Spares(netlist, places)
    evaluator = Evaluator(netlist, functions, seed)
    lines = []
    for lane in range(4):
        register = find_register(netlist, rf"u_qualifier\.qualified\[{lane}\]\$\S*")
        if register not in changed:
            sys.exit(f"meco_patch: {register} is not in the changed cone")
        checked = re.sub(r"\$.*", "", find_register(netlist, rf"u_qualifier\.lookup_checked\[{lane}\]\$\S*"))
        d_net = netlist.cells[register][1]["D"]
        target = Evaluator(netlist, functions, seed).value(d_net)
        memo = {}
        candidates = []
        frontier = [(netlist.driver[d_net][0], 0)]
        while frontier:
            gate, depth = frontier.pop(0)
            gate_master, gate_pins = netlist.cells[gate]
            for pin, net in list(gate_pins.items()):
                if pin in OUTPUT_PINS:
                    continue
                reach = support(netlist, net, memo)
                for level in (MASK, 0):
                    gate_pins[pin] = "__forced"
                    trial = Evaluator(netlist, functions, seed)
                    trial.values["__forced"] = level
                    try:
                        forced = trial.value(d_net)
                    finally:
                        gate_pins[pin] = net
                    if forced != 0:
                        continue
                    clean_cut = not any("lookup_count" in name or "u_ram" in name for name in reach)
                    ports = any(name.startswith("port:") for name in reach)
                    if clean_cut:
                        candidates.append((ports, checked not in reach, depth, len(LOADS.get(net, [])), gate, pin, net, level))
                driver = netlist.driver.get(net)
                if driver and depth < 3 and not netlist.cells[driver[0]][0].startswith(SEQUENTIAL + ("TIE",)):
                    if len(LOADS.get(net, [])) == 1:
                        frontier.append((driver[0], depth + 1))
        if not candidates:
            sys.exit(f"meco_patch: {register}: no input near its D clears it alone on M1 to M4")
        _, _, _, _, gate, clear_pin, clear, level = min(candidates)
        if Evaluator(netlist, functions, seed).value(d_net) != target:
            sys.exit("meco_patch: netlist changed while searching")
        counts = [find_register(netlist, rf"u_qualifier\.g_lane\[{lane}\]\.lookup_count\[{bit}\]\$\S*")
                  for bit in range(4)]
        inverted = [netlist.cells[name][1]["QN"] for name in counts]
        near = centre(places, counts + [gate])
        low = spares.nearest("nand2", near)
        high = spares.nearest("nand2", near)
        prefix = f"meco_lane{lane}"
        lines.append(f"# lane {lane}: {register} is cleared when lookup_count is zero")
        lines.append(f"net     {prefix}_count_low")
        lines.append(f"net     {prefix}_count_high")
        lines.append(f"net     {prefix}_count_test")
        lines.append(f"net     {prefix}_clear")
        two_input(lines, low, inverted[0], inverted[1], f"{prefix}_count_low")
        two_input(lines, high, inverted[2], inverted[3], f"{prefix}_count_high")
        # A clearing high input takes count == 0 by OR, a clearing low
        # input takes count != 0 by AND
        test = spares.nearest("nor2" if level else "or2", near)
        merge = spares.nearest("or2" if level else "and2", near)
        two_input(lines, test, f"{prefix}_count_low", f"{prefix}_count_high", f"{prefix}_count_test")
        two_input(lines, merge, clear, f"{prefix}_count_test", f"{prefix}_clear")
        lines.append(f"cut     {gate} {clear_pin}")
        lines.append(f"connect {gate} {clear_pin} {prefix}_clear")
        lines.append("")
    return lines


# ----------------------------------------------------------------------
# Derivation, top
# ----------------------------------------------------------------------

def support(netlist, net, memo, depth=0):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    if net not in netlist.driver:
        result = frozenset([f"port:{net}"])
    else:
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if master.startswith(SEQUENTIAL) or master.startswith("TIE"):
            result = frozenset([re.sub(r"\$.*", "", name)])
        else:
            result = frozenset()
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS:
                    result |= support(netlist, input_net, memo, depth + 1)
    memo[net] = result
    return result


def cone_pins(netlist, net):
    pins = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current not in netlist.driver:
            continue
        seen.add(current)
        name, _ = netlist.driver[current]
        master, connections = netlist.cells[name]
        if master.startswith(SEQUENTIAL) or master.startswith("TIE"):
            continue
        for pin, input_net in connections.items():
            if pin not in OUTPUT_PINS:
                pins.append((name, pin, input_net))
                stack.append(input_net)
    return pins


def derive_top(netlist, places, changed, functions, synthesized, seed):
    """Bit 8 of the read data loses the ID term and bit 9 gains it. The
    select of the ID word (read_misc with access_index 0) enters bit 8's
    cone as one AND input, found by tying each candidate high and
    simulating against function B. Bit 9 is ANDed with the same select
    ahead of the inverter or NAND gate that drives it."""
    spares = Spares(netlist, places)
    bit8 = find_register(netlist, r"u_reg_block\.read_data\[8\]\$\S*")
    bit9 = find_register(netlist, r"u_reg_block\.read_data\[9\]\$\S*")
    for register in (bit8, bit9):
        if register not in changed:
            sys.exit(f"meco_patch: {register} is not in the changed cone")
    wanted = {"u_reg_block.read_misc"} | {f"u_reg_block.access_index[{bit}]" for bit in range(3)}
    memo = {}
    target = Evaluator(synthesized, functions, seed).value(synthesized.registers()[bit8])
    select = None
    for name, pin, net in cone_pins(netlist, netlist.cells[bit8][1]["D"]):
        if support(netlist, net, memo) != wanted:
            continue
        trial = Evaluator(netlist, functions, seed)
        trial.values[f"__tie_{name}_{pin}"] = MASK
        saved = netlist.cells[name][1][pin]
        netlist.cells[name][1][pin] = f"__tie_{name}_{pin}"
        try:
            matches = trial.value(netlist.cells[bit8][1]["D"]) == target
        finally:
            netlist.cells[name][1][pin] = saved
        if matches:
            select = (name, pin, net)
            break
    if select is None:
        sys.exit("meco_patch: no single input of read_data[8]'s cone carries the ID select")
    gate, gate_pin, select_net = select
    # An inverter or a NAND gate drives bit 9: the select joins its input A
    inverter, _ = netlist.driver[netlist.cells[bit9][1]["D"]]
    inverter_master, inverter_pins = netlist.cells[inverter]
    if not inverter_master.startswith(("INV", "NAND")):
        sys.exit(f"meco_patch: read_data[9] D is driven by {inverter_master}, not an inverter or a NAND gate")
    tie = spares.nearest("tiehi", places[gate])
    group = re.match(r"(spare_\d+)_", tie).group(1)
    tie_net = SPARE_NETLIST.cells[tie][1].get("H")
    join = spares.nearest("and2", centre(places, [inverter, gate]))
    lines = [f"# read_data[8]: the ID select ({select_net}) at {gate}/{gate_pin} is tied high"]
    lines.append(f"use     {tie}")
    if tie_net is None:
        tie_net = f"{group}_high"
        lines.append(f"net     {tie_net}")
        lines.append(f"connect {tie} H {tie_net}")
    lines.append(f"cut     {gate} {gate_pin}")
    lines.append(f"connect {gate} {gate_pin} {tie_net}")
    lines.append("")
    lines.append(f"# read_data[9]: set by the ID select ahead of {inverter}")
    lines.append("net     meco_id_bit9")
    two_input(lines, join, inverter_pins["A"], select_net, "meco_id_bit9")
    lines.append(f"cut     {inverter} A")
    lines.append(f"connect {inverter} A meco_id_bit9")
    lines.append("")
    return lines


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["strip", "top"], required=True)
    parser.add_argument("--routed", required=True, help="routed netlist of function A")
    parser.add_argument("--synth", required=True, help="synthesized netlist of function B")
    parser.add_argument("--def", dest="def_path", help="routed DEF, for the spares' places")
    parser.add_argument("--write", help="derive the patch and write it here")
    parser.add_argument("--check", help="check this patch")
    parser.add_argument("--seed", default="genk")
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    functions = read_functions(platform)
    routed = Netlist(args.routed)
    synthesized = Netlist(args.synth)
    global SPARE_NETLIST
    SPARE_NETLIST = routed

    common, differ = compare(routed, synthesized, functions, args.seed)
    print(f"registers compared: {len(common)}, next state differs: {len(differ)}")
    for name in differ:
        print(f"  changed  {name}")
    if not differ:
        sys.exit("meco_patch: function A and function B agree on every register")

    if args.write:
        places = read_places(args.def_path)
        if args.level == "strip":
            for name, (master, pins) in routed.cells.items():
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS:
                        LOADS.setdefault(net, []).append((name, pin))
            lines = derive_strip(routed, places, set(differ), functions, args.seed)
        else:
            lines = derive_top(routed, places, set(differ), functions, synthesized, args.seed)
        header = [f"# Metal-only patch of {'genk_strip' if args.level == 'strip' else 'genk_tds'}, function B",
                  "# Written by scripts/meco_patch.py from the routed budget revision and the",
                  "# synthesized function-B netlist; statements: net, use, cut, connect.", ""]
        with open(args.write, "w") as out:
            out.write("\n".join(header + lines).rstrip() + "\n")
        print(f"wrote {args.write}")
        args.check = args.write

    if args.check:
        before = {name: dict(pins) for name, (master, pins) in routed.cells.items()}
        used = apply_patch(routed, read_patch(args.check))
        touched = sorted(name for name, (master, pins) in routed.cells.items() if pins != before[name])
        outside = [name for name in touched if name not in used and not name.startswith("spare_")
                   and not any(f" {name} " in f" {' '.join(words)} " for _, words in read_patch(args.check)
                               if words[0] in ("cut", "connect"))]
        if outside:
            sys.exit(f"meco_patch: cells changed outside the patch: {outside}")
        common, differ = compare(routed, synthesized, functions, args.seed)
        print(f"patched: registers compared: {len(common)}, next state differs: {len(differ)}")
        for name in differ:
            print(f"  differs  {name}")
        unused = [name for name in used if not name.startswith("spare_")]
        if unused:
            sys.exit(f"meco_patch: 'use' names cells that are no spares: {unused}")
        if differ:
            print("METAL-ONLY PATCH FAIL")
            sys.exit(1)
        print(f"METAL-ONLY PATCH PASS: {len(used)} spares, {len(touched)} cells reconnected")


if __name__ == "__main__":
    main()
