# ----------------------------------------------------------------------
# layout_reader.py            LEF, Liberty and DEF connectivity
# ----------------------------------------------------------------------

import gzip
import re

CONNECTION = re.compile(r"\(|\)|\+|[^\s()+]+")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
LIBERTY_NAME = re.compile(r"[A-Za-z_][\w\[\]]*")


class InputError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path, errors="replace")
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        in_obs = False
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "pins": {}}
                    pin = None
                    in_obs = False
                elif macro is None:
                    continue
                elif keyword == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif keyword == "END":
                    in_obs = False
                elif keyword == "OBS":
                    in_obs = True
                elif keyword == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and keyword in ("DIRECTION", "USE"):
                    masters[macro]["pins"][pin][keyword.lower()] = words[1].rstrip(";")
                elif pin is None and not in_obs and keyword == "CLASS":
                    masters[macro]["class"] = words[1].rstrip(";")
    if not masters:
        raise InputError("no cell masters in the LEFs")
    return masters


def read_liberty(paths):
    """Cell functions of Liberty files: outputs with their expressions, the
    pins that clock a flip-flop or latch, and whether it is a clock gate."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt", errors="replace")
        except OSError as error:
            raise InputError(f"cannot read Liberty {path}: {error.strerror}")
        groups = []
        cell = pin = None
        with handle:
            for line in handle:
                opened = LIBERTY_GROUP.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    groups.append(kind)
                    if kind == "cell":
                        cell = cells[name] = {"outputs": {}, "inputs": set(), "clocked_by": set(),
                                              "storage": None, "gate": False}
                    elif kind == "pin" and cell is not None and len(groups) == 3:
                        pin = name
                    elif kind in ("ff", "latch") and cell is not None:
                        cell["storage"] = "register" if kind == "ff" else "latch"
                elif cell is not None:
                    attribute = LIBERTY_ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        where = groups[-1] if groups else None
                        if where == "cell" and key == "clock_gating_integrated_cell":
                            cell["gate"] = True
                        elif where == "pin" and pin is not None and len(groups) == 3:
                            if key == "direction" and value == "input":
                                cell["inputs"].add(pin)
                            elif key in ("function", "state_function"):
                                cell["outputs"][pin] = value
                        elif where in ("ff", "latch") and key in ("clocked_on", "enable"):
                            cell["clocked_by"].update(LIBERTY_NAME.findall(value))
                for _ in range(line.count("}")):
                    if groups:
                        closed = groups.pop()
                        if closed == "pin":
                            pin = None
                        elif closed == "cell":
                            cell = None
    if not cells:
        raise InputError("no cells in the Liberty files")
    return cells


def expression_names(expression):
    return set(LIBERTY_NAME.findall(expression))


def read_def(path):
    """Units, components and net connections of a DEF, without the routing."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    units = None
    components = {}
    nets = {}
    complete = set()
    section = None
    statement = ""
    net = None
    connecting = False
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    complete.add("END DESIGN")
                continue
            if stripped == "END " + section:
                complete.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                placed = PLACEMENT.search(statement)
                statement = ""
                if len(words) >= 3 and words[0] == "-":
                    location = None
                    if placed:
                        location = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
                    components[words[1]] = (words[2], location)
                continue

            # Connections stand ahead of the first '+' outside parentheses
            if net is None and stripped.startswith("-"):
                tokens = CONNECTION.findall(stripped[1:])
                net = tokens.pop(0)
                nets[net] = []
                connecting = True
                depth = 0
            elif connecting:
                tokens = CONNECTION.findall(stripped)
            else:
                tokens = []
            for token in tokens:
                if token == "(":
                    depth += 1
                    names = []
                elif token == ")":
                    depth -= 1
                    if len(names) >= 2:
                        nets[net].append((names[0], names[1]))
                elif depth == 0:
                    connecting = False
                    break
                else:
                    names.append(token)
            if stripped.endswith(";"):
                net = None
                connecting = False

    missing = [part for part in ("COMPONENTS", "NETS", "END DESIGN") if part not in complete]
    if missing:
        raise InputError(f"DEF {path} is cut short or lacks {', '.join(missing)}")
    if not units:
        raise InputError(f"DEF {path} gives no distance units")
    return {"path": path, "units": units, "components": components, "nets": nets}
