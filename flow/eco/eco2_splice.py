#!/usr/bin/env python3
# ==============================================================================
# eco2_splice.py
# Routed changed nets spliced into the patched DEF
# ==============================================================================

import argparse
import sys

import eco_def
from eco_def import DefError


def main():
    parser = argparse.ArgumentParser(description="Copy the changed nets' wiring from the scratch route into the patched DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--changed", required=True, help="changed nets from the edit step")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = eco_def.read_lines(args.def_file)
    routed = eco_def.read_lines(args.routed)
    route = eco_def.read_names(args.changed)[0]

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
    nets_start, nets_end, nets = eco_def.net_entries(patched)
    if set(routed_nets) != set(route):
        raise DefError("the scratch route holds other nets than the changed ones")

    vias = eco_def.lef_layers(args.tech_lef)[1]
    vias.update(eco_def.def_vias(patched))
    for name in route:
        parts = eco_def.net_parts("".join(routed_nets[name]))[1]
        for path in eco_def.routed_paths(parts):
            unknown = [word for word in path[1:] if word[0].isalpha()
                       and word not in vias and word not in ("RECT", "TAPER", "VIRTUAL")]
            if unknown:
                raise DefError(f"net {name} uses {unknown[0]}, which the patched DEF does not define")

    # ------------------------------------------------------------------------------
    # Splice
    # ------------------------------------------------------------------------------
    spliced = 0
    body = []
    for name, lines in nets:
        if name in routed_nets:
            before = eco_def.net_parts("".join(lines))[0]
            after = eco_def.net_parts("".join(routed_nets[name]))[0]
            if sorted(before) != sorted(after):
                raise DefError(f"net {name} has other pins in the scratch route")
            body += routed_nets[name]
            spliced += 1
        else:
            body += lines

    with open(args.out, "w") as out:
        out.writelines(patched[:nets_start + 1])
        out.writelines(body)
        out.writelines(patched[nets_end:])
    print(f"spliced nets: {spliced}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"eco2_splice: {error}", file=sys.stderr)
        sys.exit(1)
