#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_fanout.py              Port elements that a reset reaches
# ----------------------------------------------------------------------

import argparse
import json
import sys
from collections import defaultdict, deque

# ----------------------------------------------------------------------
# Cell kinds of the elaborated netlist
# ----------------------------------------------------------------------

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
    "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
MEMORY_TYPES = {"$memwr", "$memwr_v2", "$mem", "$mem_v2", "$meminit", "$meminit_v2"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}

# Cells whose output bit i depends only on input bit i
BITWISE_TYPES = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}


class FanoutError(Exception):
    pass


def is_bit(value):
    return isinstance(value, int)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, module, gate_type):
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.ports = module["ports"]
        self.gate_type = gate_type
        self.driver = {}
        self.readers = defaultdict(list)

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise FanoutError(f"cell {name} ({cell['type']}) has no direction for pin {pin}")
                for index, bit in enumerate(bits):
                    if not is_bit(bit):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers[bit].append((name, pin, index))

        self.port_of_bit = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if is_bit(bit):
                    self.port_of_bit[bit] = name

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        if cell_type in FLOP_TYPES:
            return "flop"
        if cell_type in MEMORY_TYPES or (cell_type.startswith("$memrd") and self.synchronous_read(cell_name)):
            return "memory"
        if cell_type == self.gate_type:
            return "gate"
        if not cell_type.startswith("$"):
            return "macro"
        return "logic"

    def synchronous_read(self, cell_name):
        parameters = self.cells[cell_name]["parameters"]
        return int(parameters.get("CLK_ENABLE", "0"), 2) != 0

    def same_widths(self, cell_name):
        connections = self.cells[cell_name]["connections"]
        widths = {len(bits) for pin, bits in connections.items() if pin != "S"}
        return len(widths) == 1

    def pin(self, cell_name, pin):
        return self.cells[cell_name]["connections"].get(pin, [])

    # Clock root: the top port that a clock pin reaches through clock gates
    def clock_root(self, bit):
        seen = set()
        while is_bit(bit) and bit not in seen:
            seen.add(bit)
            if bit in self.port_of_bit:
                return self.port_of_bit[bit]
            if bit not in self.driver:
                return None
            cell_name, _, _ = self.driver[bit]
            if self.kind(cell_name) != "gate":
                return None
            bit = self.pin(cell_name, "CLK")[0]
        return None

    def clock_pin(self, cell_name):
        return "EN" if self.cells[cell_name]["type"] in LATCH_TYPES else "CLK"

    def cell_clock(self, cell_name):
        bits = self.pin(cell_name, self.clock_pin(cell_name))
        return self.clock_root(bits[0]) if bits else None

    # Variable held by a flip-flop cell, from the name that the frontend
    # gives its driver
    def variable(self, cell_name):
        prefix = "$driver$"
        if not cell_name.startswith(prefix):
            raise FanoutError(f"flip-flop {cell_name} carries no variable name")
        name = cell_name[len(prefix):]
        if name not in self.netnames:
            raise FanoutError(f"flip-flop {cell_name}: no net named {name}")
        return name

    def variable_index(self, name, bit):
        return self.netnames[name]["bits"].index(bit) + self.variable_range(name)[1]

    def variable_range(self, name):
        net = self.netnames[name]
        if net.get("upto"):
            raise FanoutError(f"{name}: ascending ranges are not supported")
        offset = int(net.get("offset", 0))
        return offset + len(net["bits"]) - 1, offset


# ----------------------------------------------------------------------
# Trace from the asynchronously cleared flip-flops of one reset
# ----------------------------------------------------------------------

def trace(netlist, reset_port, domain):
    reset_bits = set(netlist.ports[reset_port]["bits"])

    # Sources: flip-flops that the reset pin clears without a clock, and the
    # pin itself for any path that bypasses them
    sources = []
    cleared = set()
    frontier = deque(bit for bit in reset_bits if is_bit(bit))
    for name in netlist.cells:
        if netlist.kind(name) != "flop":
            continue
        controls = [bit for pin in ASYNC_PINS - {"AD"} for bit in netlist.pin(name, pin)]
        if any(bit in reset_bits for bit in controls):
            cleared.add(name)
            sources.append(name)
            frontier.extend(bit for bit in netlist.pin(name, "Q") if is_bit(bit))

    reached = set(frontier)
    elements = {}
    outside = set()

    def add_element(key, description, clock):
        if clock == domain:
            elements.setdefault(key, set()).add(description)
        else:
            outside.add(f"{key[1]} ({clock or 'unknown clock'})")

    while frontier:
        bit = frontier.popleft()
        for cell_name, pin, index in netlist.readers.get(bit, []):
            kind = netlist.kind(cell_name)
            cell = netlist.cells[cell_name]

            if kind == "logic":
                if cell["type"] == "$mux" and not is_bit(netlist.pin(cell_name, "S")[0]):
                    selected = "B" if netlist.pin(cell_name, "S")[0] == "1" else "A"
                    if pin != selected:
                        continue
                if cell["type"] in BITWISE_TYPES and pin != "S" and netlist.same_widths(cell_name):
                    outputs = [netlist.pin(cell_name, "Y")[index]]
                else:
                    outputs = [out for out_pin, direction in cell["port_directions"].items()
                               if direction == "output" for out in netlist.pin(cell_name, out_pin)]
                for out in outputs:
                    if is_bit(out) and out not in reached:
                        reached.add(out)
                        frontier.append(out)

            elif kind == "flop":
                if cell_name in cleared:
                    continue
                if pin == netlist.clock_pin(cell_name):
                    raise FanoutError(f"{reset_port} reaches the clock of {cell_name}")
                if pin in ASYNC_PINS:
                    raise FanoutError(f"{reset_port} reaches the asynchronous input {pin} of {cell_name}")
                clock = netlist.cell_clock(cell_name)
                if clock != domain:
                    outside.add(f"{cell_name.replace('$driver$', '')} ({clock or 'unknown clock'})")
                    continue
                variable = netlist.variable(cell_name)
                q_bits = netlist.pin(cell_name, "Q")
                targets = [q_bits[index]] if pin == "D" else q_bits
                for q_bit in targets:
                    position = netlist.variable_index(variable, q_bit)
                    add_element(("flop", variable, position), pin, clock)

            elif kind == "gate":
                if pin == "CLK":
                    raise FanoutError(f"{reset_port} reaches the clock of {cell_name}")
                clock = netlist.clock_root(netlist.pin(cell_name, "CLK")[0])
                add_element(("gate", cell_name, None), pin, clock)

            else:
                clock = netlist.cell_clock(cell_name) if kind == "memory" else None
                if kind == "memory" and clock != domain:
                    outside.add(f"{cell_name} ({clock or 'unknown clock'})")
                    continue
                raise FanoutError(f"{reset_port} reaches {cell['type']} {cell_name}, which cannot be split")

    return sources, elements, sorted(outside)


# ----------------------------------------------------------------------
# Registers behind each clock gate
# ----------------------------------------------------------------------

def gated_variables(netlist, gate_name):
    gated = set()
    chain = {gate_name}
    pending = [gate_name]
    while pending:
        gate = pending.pop()
        for bit in netlist.pin(gate, "GCLK"):
            for cell_name, pin, _ in netlist.readers.get(bit, []):
                kind = netlist.kind(cell_name)
                if kind == "gate" and pin == "CLK":
                    chain.add(cell_name)
                    pending.append(cell_name)
                elif kind == "flop" and pin == netlist.clock_pin(cell_name):
                    gated.add(netlist.variable(cell_name))
                else:
                    raise FanoutError(f"{gate_name} clocks {cell_name}, which cannot be set")
    if not gated:
        raise FanoutError(f"{gate_name} clocks no register")

    # Every bit of a variable behind the gate must be clocked there
    for name in netlist.cells:
        if netlist.kind(name) == "flop" and name[len("$driver$"):] in gated:
            clock_bit = netlist.pin(name, netlist.clock_pin(name))[0]
            if netlist.driver.get(clock_bit, (None,))[0] not in chain:
                raise FanoutError(f"{netlist.variable(name)} is clocked in part by {gate_name}")
    return sorted(gated)


# ----------------------------------------------------------------------
# Include for the testbench
# ----------------------------------------------------------------------

def sv_path(scope, name):
    return f"{scope}.{name}"


def write_include(path, scope, resets, table, netlist, acknowledge):
    keys = sorted({key for elements in table.values() for key in elements})
    rows = []
    for key in keys:
        kind, name, position = key
        if kind == "flop":
            msb, lsb = netlist.variable_range(name)
            label = name if msb == lsb else f"{name}[{position}]"
            rows.append({"key": key, "label": label, "variables": [(name, msb, lsb)], "bit": position})
        else:
            variables = [(variable, *netlist.variable_range(variable))
                         for variable in gated_variables(netlist, name)]
            rows.append({"key": key, "label": name, "variables": variables, "bit": None})

    # Gate elements are stored as the concatenation of their registers
    width = 1
    for row in rows:
        if row["bit"] is None:
            row["width"] = sum(msb - lsb + 1 for _, msb, lsb in row["variables"])
        else:
            row["width"] = 1
        width = max(width, row["width"], *(msb - lsb + 1 for _, msb, lsb in row["variables"]))

    # Element that drives the acknowledge output, if one does
    acknowledge_bits = set(netlist.ports[acknowledge]["bits"])
    acknowledge_element = -1
    for number, row in enumerate(rows):
        kind, name, position = row["key"]
        lsb = netlist.variable_range(name)[1] if kind == "flop" else 0
        if kind == "flop" and netlist.netnames[name]["bits"][position - lsb] in acknowledge_bits:
            acknowledge_element = number

    def flag_list(reset):
        return ", ".join("1'b1" if row["key"] in table[reset] else "1'b0" for row in rows)

    lines = [
        "// " + "-" * 70,
        f"// {path.split('/')[-1]:<28} Generated by reset_fanout.py, do not edit",
        "// " + "-" * 70,
        "",
        f"localparam int ELEMENTS     = {len(rows)};",
        f"localparam int ELEMENT_BITS = {width};",
        f"localparam int ELEMENT_ACK  = {acknowledge_element};",
        "",
        "// Element names",
        "localparam string ELEMENT_NAME [ELEMENTS] = '{",
        ",\n".join(f'  "{row["label"]}"' for row in rows),
        "};",
        "",
        "// Elements reached by each reset",
    ]
    for reset in resets:
        lines.append(f"localparam bit ELEMENT_OF_{reset.upper()} [ELEMENTS] = '{{{flag_list(reset)}}};")
    lines += [
        "",
        "logic [ELEMENT_BITS-1:0] element_load;",
        "",
        "// Value of an element, its registers concatenated",
        "function automatic logic [ELEMENT_BITS-1:0] element_value(input int index);",
        "  case (index)",
    ]
    for number, row in enumerate(rows):
        if row["bit"] is None:
            value = "{" + ", ".join(sv_path(scope, name) for name, _, _ in row["variables"]) + "}"
        else:
            value = f"{sv_path(scope, row['variables'][0][0])}[{row['bit']}]" \
                if row["variables"][0][1] != row["variables"][0][2] else sv_path(scope, row["variables"][0][0])
        lines.append(f"    {number}: return ELEMENT_BITS'({value});")
    lines += [
        "    default: return 'x;",
        "  endcase",
        "endfunction",
        "",
        "// Registers set by force and release, which leaves them holding the",
        "// value until their next clock edge",
        "task automatic element_set(input int index, input logic [ELEMENT_BITS-1:0] value);",
        "  case (index)",
    ]
    for number, row in enumerate(rows):
        lines.append(f"    {number}: begin")
        if row["bit"] is None:
            low = row["width"]
            lines.append("      element_load = value;")
            for name, msb, lsb in row["variables"]:
                size = msb - lsb + 1
                low -= size
                target = sv_path(scope, name)
                lines.append(f"      force {target} = element_load[{low + size - 1}:{low}];")
                lines.append(f"      release {target};")
        else:
            name, msb, lsb = row["variables"][0]
            target = sv_path(scope, name)
            if msb == lsb:
                lines.append("      element_load = value;")
                lines.append(f"      force {target} = element_load[0];")
            else:
                lines.append(f"      element_load = ELEMENT_BITS'({target});")
                lines.append(f"      element_load[{row['bit'] - lsb}] = value[0];")
                lines.append(f"      force {target} = element_load[{msb - lsb}:0];")
            lines.append(f"      release {target};")
        lines.append("    end")
    lines += [
        "    default: ;",
        "  endcase",
        "endtask",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return rows


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="elaborated top as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--domain", required=True, help="clock port of the elements")
    parser.add_argument("--reset", action="append", required=True, help="reset port, asserted low")
    parser.add_argument("--gate", required=True, help="clock gate cell")
    parser.add_argument("--acknowledge", required=True, help="acknowledge output port")
    parser.add_argument("--scope", default="dut", help="testbench path of the top")
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    try:
        netlist = Netlist(design["modules"][arguments.top], arguments.gate)
        table = {}
        report = []
        for reset in arguments.reset:
            sources, elements, outside = trace(netlist, reset, arguments.domain)
            if not sources:
                raise FanoutError(f"no flip-flop is cleared by {reset}")
            if not elements:
                raise FanoutError(f"{reset} reaches no element on {arguments.domain}")
            table[reset] = elements
            report.append(f"{reset}: cleared flip-flops")
            report += [f"  {name.replace('$driver$', '')}" for name in sorted(sources)]
            report.append(f"{reset}: elements on {arguments.domain}, by the input reached")
            for kind, name, position in sorted(elements):
                single = position is None or netlist.variable_range(name)[0] == netlist.variable_range(name)[1]
                label = name if single else f"{name}[{position}]"
                report.append(f"  {kind:<5} {label:<40} {' '.join(sorted(elements[(kind, name, position)]))}")
            report.append(f"{reset}: reached outside {arguments.domain}")
            report += [f"  {entry}" for entry in outside] or ["  none"]
        rows = write_include(arguments.include, arguments.scope, arguments.reset, table, netlist,
                             arguments.acknowledge)
        for row in rows:
            if row["bit"] is None:
                report.append(f"gate {row['label']}: " + " ".join(name for name, _, _ in row["variables"]))
    except FanoutError as error:
        print(f"reset_fanout.py: {error}", file=sys.stderr)
        return 1

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
