#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py               Scan chains traced through a netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------

# ASAP7 scan flip-flops have only QN, so every stage inverts the data.
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
UNSUPPORTED = re.compile(r"^(SDFL|DHL)")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(
    r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
      | (?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>.)""",
    re.VERBOSE | re.DOTALL,
)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", "\\" + value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first, as 'const' nets."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        return ["const:" + text]
    width = int(match.group(1)) if match.group(1) else 32
    return ["const"] * width


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name -> direction
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = []      # (master, name, {pin bit: net})
        self.aliases = []        # (target net, source net) from assign

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for name, port_direction in self.ports.items():
            if port_direction == direction:
                result.extend(self.bits(name))
        return result


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            kind, value = self.peek()
            if value == "module":
                module = self.parse_module()
                modules[module.name] = module
            elif value == "`":
                self.take()
                self.take()
            else:
                self.take()
        return modules

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            depth = 0
            while True:
                value = self.take()
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration(module)
            elif value == "assign":
                self.parse_assign(module)
            elif kind == "name":
                self.parse_instance(module)
            else:
                self.skip_statement()

    def parse_declaration(self, module):
        direction = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bus = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bus is not None:
                module.ranges[name] = bus
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.source}: unexpected '{separator}' in a declaration of {module.name}")

    def parse_expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            result = []
            while True:
                result.extend(self.parse_expression(module))
                separator = self.take()
                if separator == "}":
                    return result
                if separator != ",":
                    raise NetlistError(f"{self.source}: unexpected '{separator}' in a concatenation")
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def parse_assign(self, module):
        self.take("assign")
        target = self.parse_expression(module)
        self.take("=")
        source = self.parse_expression(module)
        self.take(";")
        if len(target) == len(source):
            module.aliases.extend(zip(target, source))

    def parse_instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameterized instance of {master} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                raise NetlistError(f"{self.source}: {module.name}/{name} connects its pins by position")
            pin = self.take()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.parse_expression(module)
            self.take(")")
            pins[pin] = nets
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            modules.update(Parser(tokenize(netlist.read()), path).parse())
    return modules


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Connectivity:
    """Pin bits of one module, by net."""

    def __init__(self, module, modules):
        self.loads = defaultdict(list)    # net -> [(instance index, pin bit)]
        self.pins = []                    # instance index -> {pin bit: net}

        for index, (master, name, pins) in enumerate(module.instances):
            bit_pins = {}
            child = modules.get(master)
            for pin, nets in pins.items():
                pin_bits = child.bits(pin) if child is not None else [pin]
                if len(pin_bits) != len(nets):
                    if child is None and len(nets) == 1:
                        pin_bits = [pin]
                    else:
                        pin_bits = [f"{pin}[{len(nets) - 1 - offset}]" for offset in range(len(nets))]
                for pin_bit, net in zip(pin_bits, nets):
                    bit_pins[pin_bit] = net
                    if net.startswith("const"):
                        continue
                    self.loads[net].append((index, pin_bit))
            self.pins.append(bit_pins)

        # Clock pins are followed back through buffers and clock gates
        self.clock_source = {}
        for index, (master, name, pins) in enumerate(module.instances):
            bit_pins = self.pins[index]
            if BUFFER.match(master) or INVERTER.match(master):
                output, source = bit_pins.get("Y"), bit_pins.get("A")
            elif CLOCK_GATE.match(master):
                output, source = bit_pins.get("GCLK"), bit_pins.get("CLK")
            else:
                continue
            if output is not None and source is not None:
                self.clock_source[output] = source

        # assign target = source acts as a buffer
        self.alias_loads = defaultdict(list)
        for target, source in module.aliases:
            self.alias_loads[source].append(target)
        self.alias_source = {target: source for target, source in module.aliases}


class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlists")
        self.modules = modules
        self.top = top
        self.connectivity = {name: Connectivity(module, modules) for name, module in modules.items()}

    def instance(self, module_name, index):
        return self.modules[module_name].instances[index]


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

# A place in the design is a tuple of (module, instance index) frames from
# the top, and a net in the innermost module.

def forward(design, frames, net, scan_out, parity=0, seen=None):
    """Scan sinks that a net reaches through buffers, inverters and ports."""
    if seen is None:
        seen = set()
    key = (frames, net)
    if key in seen:
        return []
    seen.add(key)

    module_name = frames[-1][0]
    module = design.modules[module_name]
    connectivity = design.connectivity[module_name]
    sinks = []

    for target in connectivity.alias_loads.get(net, []):
        sinks.extend(forward(design, frames, target, scan_out, parity, seen))

    # Output port of this level
    base = net.split("[")[0]
    if module.ports.get(base) == "output" and net in module.bits(base):
        if len(frames) == 1:
            if base == scan_out:
                sinks.append(("port", frames, net, parity))
        else:
            parent_name, index = frames[-2][0], frames[-1][1]
            parent_pins = design.connectivity[parent_name].pins[index]
            outer = parent_pins.get(net)
            if outer is not None and not outer.startswith("const"):
                sinks.extend(forward(design, frames[:-1], outer, scan_out, parity, seen))

    for index, pin in connectivity.loads.get(net, []):
        master, name, _ = module.instances[index]
        pins = connectivity.pins[index]
        if master in design.modules:
            inner_frames = frames + ((master, index),)
            sinks.extend(forward(design, inner_frames, pin, scan_out, parity, seen))
        elif SCAN_FLOP.match(master) and pin == "SI":
            sinks.append(("flop", frames + ((master, index),), pins.get("QN"), parity))
        elif LOCKUP_LATCH.match(master) and pin == "D":
            sinks.append(("latch", frames + ((master, index),), pins.get("Q"), parity))
        elif UNSUPPORTED.match(master) and pin in ("SI", "D"):
            sinks.append(("unsupported", frames + ((master, index),), None, parity))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            output = pins.get("Y")
            if output is not None:
                flip = 1 if INVERTER.match(master) else 0
                sinks.extend(forward(design, frames, output, scan_out, parity ^ flip, seen))
    return sinks


def element_name(design, frames):
    names = []
    for depth in range(1, len(frames)):
        parent = frames[depth - 1][0]
        names.append(design.instance(parent, frames[depth][1])[1].lstrip("\\"))
    return "/".join(names)


def clock_root(design, frames, net, limit=64):
    """Port that a clock pin's net comes from, through buffers and gates."""
    for _ in range(limit):
        module_name = frames[-1][0]
        module = design.modules[module_name]
        connectivity = design.connectivity[module_name]
        if net in connectivity.alias_source:
            net = connectivity.alias_source[net]
            continue
        base = net.split("[")[0]
        if module.ports.get(base) == "input":
            if len(frames) == 1:
                return net
            parent_name, index = frames[-2][0], frames[-1][1]
            net = design.connectivity[parent_name].pins[index].get(net)
            frames = frames[:-1]
            if net is None:
                return "unknown"
            continue
        if net not in connectivity.clock_source:
            return "unknown"
        net = connectivity.clock_source[net]
    return "unknown"


def trace_chain(design, chain, scan_in, scan_out):
    top = design.modules[design.top]
    start = f"{scan_in}[{chain}]"
    if start not in top.bits(scan_in):
        raise NetlistError(f"{design.top} has no port bit {start}")

    frames = ((design.top, None),)
    net = start
    parity = 0
    elements = []
    visited = set()
    while True:
        sinks = forward(design, frames, net, scan_out)
        where = elements[-1]["name"] if elements else start
        if len(sinks) == 0:
            raise NetlistError(f"chain {chain}: {where} reaches no scan flip-flop, latch or {scan_out} port")
        if len(sinks) > 1:
            names = [element_name(design, sink[1]) or sink[2] for sink in sinks[:4]]
            raise NetlistError(f"chain {chain}: {where} forks into {len(sinks)} scan inputs: {', '.join(names)}")

        kind, sink_frames, output, parity_step = sinks[0]
        parity ^= parity_step
        if kind == "port":
            if output != f"{scan_out}[{chain}]":
                raise NetlistError(f"chain {chain}: ends at {output}, not at {scan_out}[{chain}]")
            return elements, parity
        name = element_name(design, sink_frames)
        master = sink_frames[-1][0]
        if kind == "unsupported":
            raise NetlistError(f"chain {chain}: {name} is a {master}, which this trace does not time")
        if sink_frames in visited:
            raise NetlistError(f"chain {chain}: loops back to {name}")
        visited.add(sink_frames)
        if output is None or output.startswith("const"):
            raise NetlistError(f"chain {chain}: {name} has no output net")

        cell_frames = sink_frames[:-1]
        pins = design.connectivity[cell_frames[-1][0]].pins[sink_frames[-1][1]]
        clock = clock_root(design, cell_frames, pins.get("CLK", "unknown"))
        if kind == "flop":
            parity ^= 1
        elements.append({"kind": kind, "name": name, "master": master, "clock": clock,
                         "partition": element_name(design, cell_frames)})
        frames = cell_frames
        net = output


def scan_flops(design, frames=None):
    """Every scan flip-flop below the top, as frame tuples."""
    if frames is None:
        frames = ((design.top, None),)
    result = []
    for index, (master, name, pins) in enumerate(design.modules[frames[-1][0]].instances):
        if master in design.modules:
            result.extend(scan_flops(design, frames + ((master, index),)))
        elif SCAN_FLOP.match(master):
            result.append(frames + ((master, index),))
    return result


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

def segments(elements):
    """Runs of elements with the same kind, clock and partition."""
    runs = []
    for element in elements:
        key = (element["kind"], element["clock"], element["partition"])
        if runs and runs[-1][0] == key:
            runs[-1][1] += 1
        else:
            runs.append([key, 1])
    return runs


def lockup_faults(chain, elements, end_latch):
    """Hops that need a lockup latch and have none."""
    faults = []
    launch = None
    latched = False
    for element in elements:
        if element["kind"] == "latch":
            latched = launch is None or element["clock"] == launch["clock"]
            continue
        if launch is not None and element["clock"] != launch["clock"] and not latched:
            faults.append(f"chain {chain}: {launch['name']} on {launch['clock']} feeds {element['name']} "
                          f"on {element['clock']} with no lockup latch between")
        launch = element
        latched = False

    # A partition's part of a chain ends on a lockup latch
    for position, element in enumerate(elements):
        last = position == len(elements) - 1
        leaving = last or elements[position + 1]["partition"] != element["partition"]
        if element["partition"] and leaving and element["kind"] != "latch":
            faults.append(f"chain {chain}: leaves {element['partition']} after {element['name']}, not a lockup latch")
    if end_latch and (not elements or elements[-1]["kind"] != "latch"):
        faults.append(f"chain {chain}: does not end on a lockup latch")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--end-latch", action="store_true", help="every chain ends on a lockup latch")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        design = Design(read_netlists(args.netlists), args.top)
        traced = [trace_chain(design, chain, args.scan_in, args.scan_out) for chain in range(args.chains)]
        every_flop = scan_flops(design)
    except NetlistError as error:
        sys.exit(f"scan_chains: FAIL: {error}")

    faults = []
    lines = []
    lengths = []
    inverts = []
    on_chain = set()
    for chain, (elements, parity) in enumerate(traced):
        flops = [element for element in elements if element["kind"] == "flop"]
        latches = [element for element in elements if element["kind"] == "latch"]
        lengths.append(len(flops))
        inverts.append(parity)
        lines.append(f"chain {chain}  {len(flops):6d} flip-flops  {len(latches):3d} lockup latches  "
                     f"{'inverted' if parity else 'true'}")
        for (kind, clock, partition), count in segments(elements):
            where = partition if partition else args.top
            lines.append(f"    {count:6d} {kind:<6} on {clock:<8} in {where}")
        on_chain.update(element["name"] for element in flops)
        faults.extend(lockup_faults(chain, elements, args.end_latch))

    missing = [element_name(design, frames) for frames in every_flop
               if element_name(design, frames) not in on_chain]
    lines.append(f"scan flip-flops {len(every_flop)}, on chains {sum(lengths)}, on no chain {len(missing)}")
    for name in missing[:20]:
        lines.append(f"    not on a chain: {name}")
    if missing:
        faults.append(f"{len(missing)} scan flip-flops are on no chain")
    lines.extend(faults)

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    with open(args.include, "w") as include:
        include.write(f"// Scan chains of {args.top}, traced from {' '.join(args.netlists)}\n")
        include.write(f"localparam int CHAINS = {args.chains};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        include.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{', '.join(str(invert) for invert in inverts)}}};\n")

    if faults:
        sys.exit(f"scan_chains: FAIL: {len(faults)} faults")
    print(f"scan_chains: {args.chains} chains traced through {sum(lengths)} scan flip-flops")


if __name__ == "__main__":
    main()
