#!/usr/bin/env python3
# ==============================================================================
# eco2_held_nets.py
# Scratch DEF with every unchanged net as special wiring
# ==============================================================================

import argparse
import sys

import eco_def
from eco_def import DefError, number


# ------------------------------------------------------------------------------
# Regular wiring to special wiring
# ------------------------------------------------------------------------------
# A regular wire reaches half its width past each end point, or the extension
# that the point gives, and a special wire ends at its points. Each segment
# therefore becomes a special wire whose ends are moved out by that much.
def segment(layer, width, start, end):
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    half = width // 2
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2:
        if x1 > x2:
            (x1, ext1), (x2, ext2) = (x2, ext2), (x1, ext1)
        return f"{layer} {width} ( {x1 - ext1} {y1} ) ( {x2 + ext2} {y2} )"
    if x1 == x2:
        if y1 > y2:
            (y1, ext1), (y2, ext2) = (y2, ext2), (y1, ext1)
        return f"{layer} {width} ( {x1} {y1 - ext1} ) ( {x2} {y2 + ext2} )"
    raise DefError(f"diagonal wire on {layer} from {start[:2]} to {end[:2]}")


def special_wiring(name, path, widths, rule, vias):
    """Special wires, vias and rectangles of one regular routing path."""
    layer = path[0]
    taper = False
    wires, rects = [], []
    current = None
    virtual = False
    index = 1
    while index < len(path):
        word = path[index]
        width = widths[layer] if taper or layer not in rule else rule[layer]
        if word == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            x = current[0] if values[0] == "*" else number(values[0])
            y = current[1] if values[1] == "*" else number(values[1])
            point = (x, y, number(values[2]) if len(values) > 2 else None)
            if current is not None and not virtual:
                wires.append(segment(layer, width, current, point))
            current = point
            virtual = False
            index = close + 1
        elif word == "RECT":
            close = path.index(")", index)
            dx1, dy1, dx2, dy2 = (number(value) for value in path[index + 2:close])
            x, y = current[0], current[1]
            rects.append(f"{layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            index = close + 1
        elif word == "TAPER":
            taper = True
            index += 1
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word in vias:
            if current is None:
                raise DefError(f"via {word} of net {name} has no place")
            wires.append(f"{layer} 0 ( {current[0]} {current[1]} ) {word}")
            metals = [metal for metal in vias[word] if metal in widths]
            if layer not in metals or len(metals) != 2:
                raise DefError(f"via {word} of net {name} does not join {layer}")
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
        else:
            raise DefError(f"unread word {word} in the wires of net {name}")
    return wires, rects


def special_entry(name, text, widths, rules, vias):
    connections, parts = eco_def.net_parts(text)
    rule = {}
    use = None
    for part in parts:
        if part[0] == "USE":
            use = part[1]
        elif part[0] == "NONDEFAULTRULE":
            rule = rules[part[1]]
        elif part[0] not in ("ROUTED", "FIXED", "COVER"):
            raise DefError(f"net {name} has + {part[0]}, which a special net does not take")

    wires, rects = [], []
    for path in eco_def.routed_paths(parts):
        path_wires, path_rects = special_wiring(name, path, widths, rule, vias)
        wires += path_wires
        rects += path_rects

    lines = [f"    - {name}" + "".join(f" ( {' '.join(words)} )" for words in connections)]
    if use:
        lines[0] += f" + USE {use}"
    for index, wire in enumerate(wires):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + wire)
    for rect in rects:
        lines.append(f"      + RECT {rect}")
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


def branch_entries(name, connections, parts, start_pins, masters, outputs, widths, rules, vias):
    """A grown net with wires from V5 up, as two entries. The regular net
    holds only its driver's pin and the new pins, without wires, so that the
    router routes the new pins as a branch from the driver. Every old wire and
    old load pin stays as special wiring of a net of another name, which the
    router keeps its spacing from and cannot move."""
    old = [words for words in connections if words in start_pins]
    new = [words for words in connections if words not in start_pins]
    drivers = [words for words in old if words[0] != "PIN" and words[1] in outputs.get(masters.get(words[0]), ())]
    if len(drivers) != 1 or not new:
        raise DefError(f"held-layer net {name} has {len(drivers)} driver pins and {len(new)} new pins")
    head = f"    - {name} " + " ".join(f"( {' '.join(words)} )" for words in drivers + new)
    for part in parts:
        if part[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            head += f" + {' '.join(part)}"
    held_text = (f"- {name}__held " + " ".join(f"( {' '.join(words)} )" for words in old if words not in drivers)
                 + "".join(f" + {' '.join(part)}" for part in parts) + " ;")
    return [head + " ;\n"], special_entry(f"{name}__held", held_text, widths, rules, vias)


# ------------------------------------------------------------------------------
# Scratch DEF
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write a DEF whose unchanged nets are special wiring")
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--changed", required=True, help="changed nets from the edit step")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--start", required=True, help="DEF of the start release")
    parser.add_argument("--cell-lef", required=True, action="append", help="LEF of the cells, for pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = eco_def.read_lines(args.def_file)
    route, grow = eco_def.read_names(args.changed)[:2]
    changed = set(route) | set(grow)
    widths, vias = eco_def.lef_layers(args.tech_lef)
    vias.update(eco_def.def_vias(lines))
    rules = eco_def.rule_widths(lines)

    nets_start, nets_end, nets = eco_def.net_entries(lines)
    special_start, special_end = eco_def.section(lines, "SPECIALNETS")
    special_count = len(eco_def.entries(lines, special_start, special_end))

    # A grown net stays a regular net with its old wires, so the router keeps
    # them and routes only the branches to its new pins. As special wiring of
    # its own name the whole net would be marked special, and the router
    # leaves such a net open.
    # A grown net whose old wires reach M6 or above cannot stay one net in
    # the scratch route. With only its wires on M1 to M5, the router joined
    # its lower pieces again on M4 and M5 (trials 14 to 17), and with its
    # upper wires it joined the new pins to them from V5 up (trial 13). Its
    # new pins are therefore routed as a branch from its driver's pin, beside
    # its old wiring held as special wiring (branch_entries), and the splice
    # writes the old wiring back with the branch.
    start_lines = eco_def.read_lines(args.start)
    start_pins = {}
    held_grow = set()
    for name, body in eco_def.net_entries(start_lines)[2]:
        if name in grow:
            connections, parts = eco_def.net_parts("".join(body))
            start_pins[name] = connections
            if eco_def.held_paths(eco_def.routed_paths(parts)):
                held_grow.add(name)
    masters = eco_def.component_masters(lines) if held_grow else {}
    outputs = eco_def.lef_output_pins(args.cell_lef) if held_grow else {}
    kept, held = [], []
    lowered = []
    for name, body in nets:
        if name in grow:
            connections, parts = eco_def.net_parts("".join(body))
            if name in held_grow:
                lowered.append(name)
                body, held_part = branch_entries(name, connections, parts, start_pins[name], masters, outputs,
                                                 widths, rules, vias)
                held += held_part
            elif name not in start_pins:
                raise DefError(f"grown net {name} is not in the start DEF")
            kept.append(body)
        elif name in changed:
            if eco_def.routed_paths(eco_def.net_parts("".join(body))[1]):
                raise DefError(f"changed net {name} still has wires in the patched DEF")
            kept.append(body)
        else:
            held += special_entry(name, "".join(body), widths, rules, vias)
    missing = changed - {name for name, body in nets}
    if missing:
        raise DefError(f"changed nets missing from the patched DEF: {', '.join(sorted(missing))}")

    held_count = len(nets) - len(kept) + len(lowered)
    with open(args.out, "w") as out:
        out.writelines(lines[:special_start])
        out.write(f"SPECIALNETS {special_count + held_count} ;\n")
        out.writelines(lines[special_start + 1:special_end])
        out.writelines(held)
        out.writelines(lines[special_end:nets_start])
        out.write(f"NETS {len(kept)} ;\n")
        for body in kept:
            out.writelines(body)
        out.writelines(lines[nets_end:])
    print(f"held as special nets: {held_count}; left to route: {len(kept)}, "
          f"of which {len(grow)} grow from their old wires, {len(lowered)} of them with wires from V5 up "
          f"as a branch from the driver beside their old wiring: {' '.join(lowered)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"eco2_held_nets: {error}", file=sys.stderr)
        sys.exit(1)
