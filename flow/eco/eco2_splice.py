#!/usr/bin/env python3
# ==============================================================================
# eco2_splice.py
# Routed changed nets spliced into the patched DEF
# ==============================================================================

import argparse
import sys

import eco_def
from eco_def import DefError


# ------------------------------------------------------------------------------
# Grown nets
# ------------------------------------------------------------------------------
# The router keeps most old wires of a grown net and adds the branches to its
# new pins, but may cut an old wire where a branch joins it or move a few to
# make room. Its wiring of the net is taken as it stands: an old wire written
# back beside the one that the router moved broke the cut spacing of V4 in
# trial 17. A net with wires from V5 up was routed as a branch from its
# driver's pin beside its old wiring, which the router held as another net's,
# so every old wire of such a net is written back, followed by the branch.
def grown_entry(name, patched_lines, routed_lines):
    connections, parts = eco_def.net_parts("".join(patched_lines))
    old = eco_def.routed_paths(parts)
    routed = eco_def.routed_paths(eco_def.net_parts("".join(routed_lines))[1])

    branch = eco_def.uncovered(routed, old)
    held = eco_def.held_paths(old)
    moved = [path for path in eco_def.uncovered(old, routed) if "RECT" not in path]
    if moved and not held:
        print(f"eco2_splice: the router moved {len(moved)} old wires of grown net {name}")

    head = f"    - {name} " + " ".join(f"( {' '.join(words)} )" for words in connections)
    for part in parts:
        if part[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            head += f" + {' '.join(part)}"
    lines = [head + "\n"]
    for index, path in enumerate(old + branch if held else routed):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + " ".join(path) + "\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines, len(branch)


def main():
    parser = argparse.ArgumentParser(description="Copy the changed nets' wiring from the scratch route into the patched DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--changed", required=True, help="changed nets from the edit step")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed-out", required=True, help="changed nets as spliced")
    args = parser.parse_args()

    patched = eco_def.read_lines(args.def_file)
    routed = eco_def.read_lines(args.routed)
    route, grow, removed = eco_def.read_names(args.changed)

    # ------------------------------------------------------------------------------
    # Scratch route against the patched DEF
    # ------------------------------------------------------------------------------
    # The scratch session must not have placed a cell, such as an antenna
    # diode, since only nets are copied back. Port pins differ only in which
    # are marked special.
    for name in ("COMPONENTS", "PINS"):
        start, end = eco_def.section(patched, name)
        routed_start, routed_end = eco_def.section(routed, name)
        plain = [line.replace(" + SPECIAL", "") for line in patched[start:end + 1]]
        scratch = [line.replace(" + SPECIAL", "") for line in routed[routed_start:routed_end + 1]]
        if plain != scratch:
            raise DefError(f"the scratch route changed the {name} section")

    routed_nets = dict(eco_def.net_entries(routed)[2])
    special_start, special_end = eco_def.section(routed, "SPECIALNETS")
    branch_held = {name[:-len("__held")]: body for name, body in eco_def.entries(routed, special_start, special_end)
                   if name.endswith("__held")}
    nets_start, nets_end, nets = eco_def.net_entries(patched)
    if set(routed_nets) != set(route) | set(grow):
        raise DefError("the scratch route holds other nets than the changed ones")

    vias = eco_def.lef_layers(args.tech_lef)[1]
    vias.update(eco_def.def_vias(patched))
    for name in routed_nets:
        parts = eco_def.net_parts("".join(routed_nets[name]))[1]
        for path in eco_def.routed_paths(parts):
            unknown = [word for word in path[1:] if word[0].isalpha()
                       and word not in vias and word not in ("RECT", "TAPER", "VIRTUAL")]
            if unknown:
                raise DefError(f"net {name} uses {unknown[0]}, which the patched DEF does not define")

    # ------------------------------------------------------------------------------
    # Splice
    # ------------------------------------------------------------------------------
    spliced = grown = branch_paths = 0
    fallen = []
    body = []
    for name, lines in nets:
        if name not in routed_nets:
            body += lines
            continue
        before = eco_def.net_parts("".join(lines))[0]
        after = eco_def.net_parts("".join(routed_nets[name]))[0]
        if name in branch_held:
            # The branch's pins and the held wiring's pins make up the net
            after += eco_def.net_parts("".join(branch_held.pop(name)))[0]
        if sorted(before) != sorted(after):
            raise DefError(f"net {name} has other pins in the scratch route")
        if name in grow:
            lines, added = grown_entry(name, lines, routed_nets[name])
            grown += 1
            branch_paths += added
        else:
            lines = routed_nets[name]
        body += lines
        spliced += 1

    if branch_held:
        raise DefError(f"held wiring of net {sorted(branch_held)[0]}, which the scratch route does not hold")

    with open(args.out, "w") as out:
        out.writelines(patched[:nets_start + 1])
        out.writelines(body)
        out.writelines(patched[nets_end:])
    with open(args.changed_out, "w") as out:
        for kind, names in (("route", route + fallen), ("grow", [n for n in grow if n not in fallen]),
                            ("removed", removed)):
            out.writelines(f"{kind} {name}\n" for name in names)
    print(f"spliced nets: {spliced}, of which {grown} grown by {branch_paths} wires and vias "
          f"and {len(fallen)} grown nets routed in full")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"eco2_splice: {error}", file=sys.stderr)
        sys.exit(1)
