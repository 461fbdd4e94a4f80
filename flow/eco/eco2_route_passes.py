#!/usr/bin/env python3
# ==============================================================================
# eco2_route_passes.py
# Changed nets split into routing passes
# ==============================================================================

import argparse
import sys
from pathlib import Path

import eco_def
from eco_def import DefError


def main():
    parser = argparse.ArgumentParser(description="Split the changed nets into the passes of the scratch route")
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--changed", required=True, help="changed nets from the edit step")
    parser.add_argument("--clock-out", required=True, help="changed clock nets")
    parser.add_argument("--grown-out", required=True, help="other nets that only gain pins")
    parser.add_argument("--routed-out", required=True, help="nets routed in full, and removed nets")
    args = parser.parse_args()

    route, grow, removed = eco_def.read_names(args.changed)
    clocks = set()
    for name, body in eco_def.net_entries(eco_def.read_lines(args.def_file))[2]:
        parts = eco_def.net_parts("".join(body))[1]
        if ["USE", "CLOCK"] in parts:
            clocks.add(name)

    passes = {"clock": [], "grown": [], "routed": []}
    for kind, names in (("route", route), ("grow", grow)):
        for name in names:
            passes["clock" if name in clocks else "grown" if kind == "grow" else "routed"].append(f"{kind} {name}\n")
    passes["routed"] += [f"removed {name}\n" for name in removed]
    for name, path in (("clock", args.clock_out), ("grown", args.grown_out), ("routed", args.routed_out)):
        Path(path).write_text("".join(passes[name]))
    print("changed nets by pass: " + ", ".join(f"{name} {len(lines)}" for name, lines in passes.items()))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"eco2_route_passes: {error}", file=sys.stderr)
        sys.exit(1)
