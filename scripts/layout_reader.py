# ----------------------------------------------------------------------
# layout_reader.py            LEF masters and DEF connectivity
# ----------------------------------------------------------------------

import re

CONNECTION = re.compile(r"\(|\)|\+|[^\s()+]+")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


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
