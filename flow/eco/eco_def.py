# ==============================================================================
# eco_def.py
# DEF text sections and net entries for the ECO scripts
# ==============================================================================

import re
from collections import defaultdict
from pathlib import Path


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sections and entries
# ------------------------------------------------------------------------------

def read_lines(path):
    if not Path(path).is_file():
        raise DefError(f"missing DEF {path}")
    with open(path) as handle:
        return handle.readlines()


def section(lines, name):
    """Index of a section's header line and of its END line."""
    start = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index
        elif start is not None and line.startswith("END " + name):
            return start, index
    raise DefError(f"the DEF has no {name} section")


def entries(lines, start, end):
    """Each entry between a section's header and END line, as (name, lines)."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        words = line.split()
        if current is None:
            if len(words) < 2 or words[0] != "-":
                raise DefError(f"unread line in section: {line.strip()[:80]}")
            current = (words[1], [])
        current[1].append(line)
        if line.rstrip().endswith(";"):
            found.append(current)
            current = None
    if current is not None:
        raise DefError(f"entry {current[0]} has no closing semicolon")
    return found


def net_entries(lines):
    start, end = section(lines, "NETS")
    return start, end, entries(lines, start, end)


def read_names(path):
    """Changed nets from the edit step's list: routed in full, grown and removed."""
    names = {"route": [], "grow": [], "removed": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] not in names or len(words) != 2:
            raise DefError(f"unread line in {path}: {line}")
        names[words[0]].append(words[1])
    return names["route"], names["grow"], names["removed"]


# ------------------------------------------------------------------------------
# Net wiring
# ------------------------------------------------------------------------------

def net_parts(text):
    """Connections and '+' parts of one net entry, as word lists."""
    words = text.split()
    if words[-1] == ";":
        words = words[:-1]
    elif words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(words[index + 1:close])
        index = close + 1
    parts = []
    for word in words[index:]:
        if word == "+":
            parts.append([])
        elif parts:
            parts[-1].append(word)
        else:
            raise DefError(f"unread word {word} in net {words[1]}")
    return connections, parts


def routed_paths(parts):
    paths = []
    for part in parts:
        if part and part[0] in ("ROUTED", "FIXED", "COVER"):
            path = []
            for word in part[1:]:
                if word == "NEW":
                    paths.append(path)
                    path = []
                else:
                    path.append(word)
            paths.append(path)
    return [path for path in paths if path]


def wire_span(path):
    """Layer, line and end points of a plain two-point wire, else None."""
    if len(path) != 9 or path[1] != "(" or path[4] != ")" or path[5] != "(" or path[8] != ")":
        return None
    x1, y1 = number(path[2]), number(path[3])
    if path[6] == "*" and path[7] != "*":
        return path[0], "x", x1, *sorted((y1, number(path[7])))
    if path[7] == "*" and path[6] != "*":
        return path[0], "y", y1, *sorted((x1, number(path[6])))
    return None


def uncovered(paths, wiring):
    """Paths that the wiring does not hold: vias and patches as they are,
    plain wires anywhere under the joined wires of their layer and line."""
    exact = {tuple(path) for path in wiring}
    lines = defaultdict(list)
    for path in wiring:
        span = wire_span(path)
        if span:
            lines[span[:3]].append(span[3:])
    found = []
    for path in paths:
        if tuple(path) in exact:
            continue
        span = wire_span(path)
        if span:
            reach = span[3]
            for low, high in sorted(lines[span[:3]]):
                if low <= reach:
                    reach = max(reach, high)
            if reach >= span[4]:
                continue
        found.append(path)
    return found


def lef_layers(path):
    """Default width of each routing layer and the layers of each fixed via, from a LEF."""
    widths = {}
    vias = {}
    block = name = kind = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block, name = words[0], words[0]
            elif words[0] in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) > 1:
                block, name, kind = words[0], words[1], None
                if block == "VIA":
                    vias[name] = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            block = name = None
        elif block == "LAYER" and words[0] == "TYPE":
            kind = words[1]
        elif block == "LAYER" and kind == "ROUTING" and words[0] == "WIDTH" and name not in widths:
            widths[name] = round(float(words[1]) * 1000)
        elif block == "VIA" and words[0] == "LAYER":
            vias[name].append(words[1])
    return widths, vias


def def_vias(lines):
    """Layers of each via that the DEF's VIAS section defines."""
    vias = {}
    try:
        start, end = section(lines, "VIAS")
    except DefError:
        return vias
    for name, body in entries(lines, start, end):
        words = " ".join(body).split()
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word == "RECT" and words[index - 1] == "+":
                layers.append(words[index + 1])
        vias[name] = list(dict.fromkeys(layers))
    return vias


def rule_widths(lines):
    """Layer widths of each non-default rule in the DEF."""
    rules = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except DefError:
        return rules
    for name, body in entries(lines, start, end):
        words = " ".join(body).split()
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[name] = widths
    return rules


def number(word):
    if not re.match(r"^-?\d+$", word):
        raise DefError(f"expected a number, read {word}")
    return int(word)


def held_paths(paths):
    """Whether any wire lies on M6 to M9 or any via cuts V5 to V8."""
    for path in paths:
        if path[0] in ("M6", "M7", "M8", "M9"):
            return True
        if any(word.startswith(("VIA5", "VIA6", "VIA7", "VIA8")) for word in path[1:]):
            return True
    return False


def lef_output_pins(paths):
    """Output pins of each macro of the given LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
            elif macro is not None and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro is not None and pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return outputs


def component_masters(lines):
    """Master of each component of the DEF."""
    start, end = section(lines, "COMPONENTS")
    masters = {}
    for name, body in entries(lines, start, end):
        words = body[0].split()
        masters[words[1]] = words[2]
    return masters
