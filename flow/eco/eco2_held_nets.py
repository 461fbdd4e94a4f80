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


def grown_below_held(name, connections, parts, paths):
    """Entry of a grown net with the given wiring in place of its own."""
    head = f"    - {name} " + " ".join(f"( {' '.join(words)} )" for words in connections)
    for part in parts:
        if part[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            head += f" + {' '.join(part)}"
    lines = [head + "\n"]
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + " ".join(path) + "\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


# ------------------------------------------------------------------------------
# Scratch DEF
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write a DEF whose unchanged nets are special wiring")
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--changed", required=True, help="changed nets from the edit step")
    parser.add_argument("--tech-lef", required=True)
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
    # A grown net whose old wires reach M6 or above keeps there only its wires
    # on M1 to M5 (eco_def.below_held), so that the detailed router, held to
    # M5, keeps them and does not route the net anew; its upper wires stay in
    # the patched DEF, which the splice writes back.
    via_rects = eco_def.lef_via_rects(args.tech_lef)
    via_rects.update(eco_def.def_via_rects(lines))
    kept, held = [], []
    lowered = []
    for name, body in nets:
        if name in grow:
            connections, parts = eco_def.net_parts("".join(body))
            paths = eco_def.routed_paths(parts)
            if eco_def.held_paths(paths):
                lowered.append(name)
                body = grown_below_held(name, connections, parts, eco_def.below_held(paths, vias, via_rects))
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

    held_count = len(nets) - len(kept)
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
          f"of which {len(grow)} grow from their old wires, {len(lowered)} of them with their wires "
          f"from V5 up left out: {' '.join(lowered)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"eco2_held_nets: {error}", file=sys.stderr)
        sys.exit(1)
