#!/usr/bin/env python3
# ==============================================================================
# eco2_check.py
# ECO layout against the start DEF
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import eco_def
from eco_def import DefError

CHANGE_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}


def drc_count(path):
    """Violations in a router DRC report, an empty file having none, and of
    them the shorts and minimum-area faults on M1 between a branch net and
    its own held wiring alone. A net with wires from V5 up is routed as a
    branch from its driver's pin, with its old wiring held as special wiring
    of the net NAME__held, so the old via on the driver's pin reads as a
    short with the pin and as an M1 shape under its minimum area. Both are
    one net in the spliced layout, whose own DRC judges them."""
    if not Path(path).is_file():
        raise DefError(f"missing DRC report {path}")
    text = Path(path).read_text()
    markers = re.findall(r"^violation type: *(.*?)\s*\n\s*srcs:(.*)\n\s*bbox = .* on Layer (\S+)\s*$",
                         text, re.MULTILINE)
    count = len(re.findall(r"^violation type", text, re.MULTILINE))
    if (text.strip() and count == 0) or len(markers) != count:
        raise DefError(f"unread DRC report {path}: {count} violations, {len(markers)} read whole")
    split = 0
    for kind, sources, layer in markers:
        nets = {word[len("net:"):] for word in sources.split() if word.startswith("net:")}
        if len(nets) != len(sources.split()) or kind not in ("Short", "Min Area") or layer != "M1":
            continue
        twins = {name[:-len("__held")] for name in nets if name.endswith("__held")}
        if len(twins) == 1 and nets <= twins | {name + "__held" for name in twins}:
            split += 1
    return count, split


def outside_nets(lines):
    """The DEF without its NETS section and generator comments."""
    start, end = eco_def.section(lines, "NETS")
    kept = lines[:start] + lines[end + 1:]
    return [line for line in kept if not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Check an ECO layout against its start DEF")
    parser.add_argument("--start", required=True, help="DEF of the start release")
    parser.add_argument("--final", required=True, help="DEF of the ECO database")
    parser.add_argument("--changed", required=True, help="changed nets from the edit step")
    parser.add_argument("--route-drc", required=True, action="append", help="DRC report of a scratch route")
    parser.add_argument("--layout-drc", required=True, help="DRC report of the whole ECO layout")
    parser.add_argument("--antenna-count", required=True, help="antenna violations of the ECO layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = eco_def.read_lines(args.start)
    final = eco_def.read_lines(args.final)
    route, grow, removed = eco_def.read_names(args.changed)
    changed = set(route) | set(grow) | set(removed)
    start_nets = dict(eco_def.net_entries(start)[2])
    final_nets = dict(eco_def.net_entries(final)[2])
    results = []

    def result(name, passed, detail):
        results.append(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")

    # ------------------------------------------------------------------------------
    # Changed and held nets
    # ------------------------------------------------------------------------------
    new_nets = set(final_nets) - set(start_nets)
    result("changed nets", len(changed) > 0 and new_nets <= set(route),
           f"{len(changed)} changed ({len(route)} routed in full, {len(grow)} grown, "
           f"{len(removed)} removed, {len(new_nets & set(route))} new)")

    held = [name for name in start_nets if name not in changed]
    differ = [name for name in held if final_nets.get(name) != start_nets[name]]
    result("held nets", not differ,
           f"{len(held) - len(differ)} of {len(held)} NETS entries equal to the start DEF"
           + (f"; first that differs: {differ[0]}" if differ else ""))

    left = [name for name in removed if name in final_nets]
    kept = route + grow
    missing = [name for name in kept if name not in final_nets]
    result("removed nets", not left and not missing,
           f"{len(removed)} removed nets absent, {len(kept) - len(missing)} of {len(kept)} routed nets present")

    # ------------------------------------------------------------------------------
    # Grown nets
    # ------------------------------------------------------------------------------
    def paths(entries, name):
        return [tuple(path) for path in eco_def.routed_paths(eco_def.net_parts("".join(entries[name]))[1])]

    branches = {}
    old_paths = kept_paths = total = 0
    faults = []
    for name in grow:
        if name not in start_nets or name not in final_nets:
            faults.append(f"{name} absent")
            continue
        start_pins = eco_def.net_parts("".join(start_nets[name]))[0]
        final_pins = eco_def.net_parts("".join(final_nets[name]))[0]
        if any(words not in final_pins for words in start_pins) or len(final_pins) <= len(start_pins):
            faults.append(f"{name} does not only gain pins")
        start_paths = paths(start_nets, name)
        final_paths = paths(final_nets, name)
        held = [path for path in start_paths if eco_def.held_paths([path])]
        lost = [path for path in held if path not in set(final_paths)]
        if lost:
            faults.append(f"{name} lost {len(lost)} of its 2.0 wires and vias from V5 up, first {' '.join(lost[0])}")
        old_paths += len(held)
        kept_paths += sum(path in set(final_paths) for path in start_paths)
        total += len(start_paths)
        branches[name] = [path for path in final_paths if path not in set(start_paths)]
    result("grown nets", not faults,
           f"{len(grow) - len(faults)} of {len(grow)} grown nets only gain pins and hold all {old_paths} of their "
           f"2.0 wires and vias from V5 up; {kept_paths} of their {total} 2.0 wires and vias stay, "
           f"{sum(len(added) for added in branches.values())} are added" + (f"; {faults[0]}" if faults else ""))

    # ------------------------------------------------------------------------------
    # Cells and the rest of the DEF
    # ------------------------------------------------------------------------------
    start_cells = eco_def.section(start, "COMPONENTS")
    final_cells = eco_def.section(final, "COMPONENTS")
    cells_equal = start[start_cells[0]:start_cells[1] + 1] == final[final_cells[0]:final_cells[1] + 1]
    result("components", cells_equal,
           f"COMPONENTS section of {final_cells[1] - final_cells[0] - 1} cells "
           + ("equal to" if cells_equal else "differs from") + " the start DEF")

    rest = outside_nets(start) == outside_nets(final)
    result("other sections", rest,
           "every section but NETS " + ("equal to" if rest else "differs from") + " the start DEF")

    # ------------------------------------------------------------------------------
    # Router and layout rules
    # ------------------------------------------------------------------------------
    counts = [drc_count(path) for path in args.route_drc]
    route_drc = sum(count - split for count, split in counts)
    split = sum(split for count, split in counts)
    result("router drc", route_drc == 0, f"{route_drc} violations left by the router in "
           f"{len(args.route_drc)} scratch routes"
           + (f", besides {split} between a branch net and its own held wiring" if split else ""))

    layout_drc = drc_count(args.layout_drc)[0]
    result("layout drc", layout_drc == 0, f"{layout_drc} violations in the whole ECO layout")

    antenna = int(Path(args.antenna_count).read_text().split()[0])
    result("antennas", antenna == 0, f"{antenna} nets over an antenna ratio")

    # ------------------------------------------------------------------------------
    # Layers of the changed nets
    # ------------------------------------------------------------------------------
    # Wires and patches count on their metal, vias on their cut layer. Of a
    # grown net only the branches count, since its 2.0 wiring may reach M6.
    widths, vias = eco_def.lef_layers(args.tech_lef)
    vias.update(eco_def.def_vias(final))
    shapes = Counter()
    new_paths = {name: branches.get(name, []) for name in grow}
    for name in route:
        if name in final_nets:
            new_paths[name] = paths(final_nets, name)
    for name, added in new_paths.items():
        for path in added:
            cuts = [layer for word in path[1:] if word in vias for layer in vias[word] if layer not in widths]
            shapes.update(cuts)
            if "RECT" in path or path.count("(") > 1:
                shapes[path[0]] += 1
    order = sorted(shapes, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    outside = [layer for layer in order if layer not in CHANGE_LAYERS]
    result("change layers", not outside,
           "new wires and vias of the changed nets: " + ", ".join(f"{layer} {shapes[layer]}" for layer in order)
           + (f"; outside M1 to M5: {', '.join(outside)}" if outside else ""))

    failed = sum(line.startswith("FAIL") for line in results)
    results.append(f"eco2_check: {len(results) - failed} passed, {failed} failed")
    Path(args.report).write_text("\n".join(results) + "\n")
    print("\n".join(results))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"eco2_check: {error}", file=sys.stderr)
        sys.exit(1)
