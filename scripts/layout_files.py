# ==============================================================================
# layout_files.py
# LEF and DEF readers for the layout reports
# ==============================================================================

import os
import re
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF     = "asap7_tech_1x_201209.lef"
CELL_LEFS    = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS   = ["fakeregfile_128x64.lef", "fakeregfile_32x46.lef"]
ORIENTS      = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class LayoutError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def kit_lefs(platform_dir=PLATFORM_DIR):
    folder = Path(platform_dir) / "lef"
    return [folder / name for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]


def read_lefs(paths):
    """Routing layers in order, via layers, and each master's class, size and pins."""
    library = {"metals": [], "vias": {}, "masters": {}, "sites": {}}
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"missing LEF {path}")
        read_lef(Path(path).read_text(), library)
    return library


def read_lef(text, library):
    block = None
    name = None
    layer = None
    master = None
    pin = None
    in_port = False
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]

        if block is None:
            if key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block, name = key, key
            elif key in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE") and len(words) > 1:
                block, name = key, words[1]
                if key == "VIA":
                    library["vias"][name] = []
                elif key == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    library["masters"][name] = master
            continue

        if key == "END" and len(words) > 1 and words[1] == name:
            block = name = master = pin = None
            in_port = False
        elif block == "LAYER" and key == "TYPE" and words[1] == "ROUTING":
            if name not in library["metals"]:
                library["metals"].append(name)
        elif block == "SITE" and key == "SIZE":
            library["sites"][name] = (float(words[1]), float(words[3]))
        elif block == "VIA" and key == "LAYER":
            library["vias"][name].append(words[1])
        elif block == "MACRO":
            if key == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "shapes": []}
            elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and key == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin and key == "PORT":
                in_port = True
            elif pin and in_port and key == "END":
                in_port = False
            elif pin and in_port and key == "LAYER":
                layer = words[1]
            elif pin and in_port and key in ("RECT", "POLYGON"):
                numbers = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)]
                xs, ys = numbers[0::2], numbers[1::2]
                master["pins"][pin]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return library


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def statements(handle):
    """Yield each DEF statement as a list of words, without its semicolon.

    END lines carry no semicolon, so each is yielded on its own."""
    words = []
    closing = False
    for line in handle:
        for word in line.split():
            if closing:
                yield words + [word]
                words = []
                closing = False
            elif word == "END" and not words:
                words = [word]
                closing = True
            elif word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path, sections=("COMPONENTS", "PINS", "NETS")):
    if not Path(path).is_file():
        raise LayoutError(f"missing DEF {path}")
    design = {"dbu": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "vias": {}, "sections": set()}
    section = None
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            key = words[0]
            if section:
                if key == "END" and len(words) > 1 and words[1] == section:
                    design["sections"].add(section)
                    section = None
                elif section in sections or section == "VIAS":
                    PARSERS[section](design, words)
                continue
            if key == "UNITS":
                design["dbu"] = int(words[3])
            elif key == "ROW":
                design["rows"].append(words)
            elif key in ("COMPONENTS", "PINS", "NETS", "VIAS", "SPECIALNETS", "BLOCKAGES",
                         "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS", "PROPERTYDEFINITIONS"):
                section = key
    if design["dbu"] is None:
        raise LayoutError(f"{path} has no UNITS statement")
    missing = [name for name in sections if name not in design["sections"]]
    if missing:
        raise LayoutError(f"{path} has no {', '.join(missing)} section")
    return design


def parse_component(design, words):
    if words[0] != "-":
        raise LayoutError(f"unread component statement: {' '.join(words[:6])}")
    component = {"master": words[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
            component["status"] = word
            component["x"] = int(words[index + 2])
            component["y"] = int(words[index + 3])
            component["orient"] = words[index + 5]
    design["components"][words[1]] = component


def parse_pin(design, words):
    if words[0] != "-":
        raise LayoutError(f"unread pin statement: {' '.join(words[:6])}")
    pin = {"net": None, "shapes": [], "x": None, "y": None, "orient": "N", "special": False}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "SPECIAL":
            pin["special"] = True
        elif word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 12]
                       if re.match(r"^-?\d+$", value)][:4]
            pin["shapes"].append((words[index + 1], *numbers))
        elif word in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
            pin["x"] = int(words[index + 2])
            pin["y"] = int(words[index + 3])
            pin["orient"] = words[index + 5]
        index += 1
    design["pins"][words[1]] = pin


def parse_via(design, words):
    if words[0] != "-":
        raise LayoutError(f"unread via statement: {' '.join(words[:6])}")
    layers = []
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers += words[index + 1:index + 4]
        elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
            layers.append(words[index + 1])
    design["vias"][words[1]] = layers


def parse_net(design, words):
    if words[0] != "-":
        raise LayoutError(f"unread net statement: {' '.join(words[:6])}")
    net = {"connections": [], "use": "SIGNAL", "paths": []}
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        net["connections"].append((words[index + 1], words[index + 2]))
        index = close + 1

    parts = []
    for word in words[index:]:
        if word == "+":
            parts.append([])
        elif parts:
            parts[-1].append(word)
        else:
            raise LayoutError(f"unread word {word} in net {words[1]}")
    for part in parts:
        if not part:
            continue
        if part[0] == "USE":
            net["use"] = part[1]
        elif part[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            path = []
            for word in part[1:]:
                if word == "NEW":
                    net["paths"].append(path)
                    path = []
                else:
                    path.append(word)
            net["paths"].append(path)
    design["nets"][words[1]] = net


PARSERS = {"COMPONENTS": parse_component, "PINS": parse_pin, "NETS": parse_net, "VIAS": parse_via}


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def core_box(design, library):
    """Core box in database units: the rows' extent, with the last row's height."""
    boxes = []
    for words in design["rows"]:
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
        height = round(library["sites"][words[2]][1] * design["dbu"])
        boxes.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y + height))
    if not boxes:
        raise LayoutError("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def via_metals(library, design):
    """Lowest and highest metal of every via that the LEF or the DEF defines."""
    order = {name: index for index, name in enumerate(library["metals"])}
    metals = {}
    for name, layers in list(library["vias"].items()) + list(design["vias"].items()):
        found = sorted({layer for layer in layers if layer in order}, key=order.get)
        metals[name] = (found[0], found[-1]) if found else ()
    return metals


def port_box(pin, shape):
    """A port shape in database units, placed by its pin's location and orientation."""
    layer, x1, y1, x2, y2 = shape
    turned = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
              "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1)}
    if pin["orient"] not in turned:
        raise LayoutError(f"port orientation {pin['orient']} is not read")
    dx1, dy1, dx2, dy2 = turned[pin["orient"]]
    return (layer, pin["x"] + dx1, pin["y"] + dy1, pin["x"] + dx2, pin["y"] + dy2)


def transform(box, origin, orient, size, dbu):
    """LEF box in microns to a DEF box in database units, for a placed master."""
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "W":
        points = [(height - y1, x1), (height - y2, x2)]
    elif orient == "E":
        points = [(y1, width - x1), (y2, width - x2)]
    elif orient == "FW":
        points = [(y1, x1), (y2, x2)]
    elif orient == "FE":
        points = [(height - y1, width - x1), (height - y2, width - x2)]
    else:
        raise LayoutError(f"unknown orientation {orient}")
    xs = [round(origin[0] + p[0] * dbu) for p in points]
    ys = [round(origin[1] + p[1] * dbu) for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def wire_elements(path, net_name, via_layers):
    """Segments, vias and patches of one DEF routing path.

    Each element is (kind, layer, box) with the box in database units; a via
    gives its lowest metal as the layer."""
    if not path:
        return []
    layer = path[0]
    elements = []
    current = None
    index = 1
    while index < len(path):
        word = path[index]
        if word == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            x = current[0] if values[0] == "*" else int(values[0])
            y = current[1] if values[1] == "*" else int(values[1])
            if current is not None and (x, y) != current and path[index - 1] != "VIRTUAL":
                elements.append(("wire", layer,
                                 (min(x, current[0]), min(y, current[1]), max(x, current[0]), max(y, current[1]))))
            current = (x, y)
            index = close + 1
        elif word == "RECT":
            close = path.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:close])
            elements.append(("patch", layer,
                             (current[0] + dx1, current[1] + dy1, current[0] + dx2, current[1] + dy2)))
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", "VIRTUAL") or word in ORIENTS:
            index += 1
        elif word in via_layers:
            metals = via_layers[word]
            if current is None or len(metals) < 2:
                raise LayoutError(f"via {word} of net {net_name} has no place or layers")
            elements.append(("via", metals[0], (current[0], current[1], current[0], current[1])))
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
        else:
            raise LayoutError(f"unread word {word} in the wires of net {net_name}")
    return elements
