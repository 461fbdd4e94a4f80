#!/usr/bin/env python3
# ==============================================================================
# clock_wire_to_m3.py
# Copy of a routed DEF with one clock trunk wire on M3
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import clock_report
import layout_files as layout


def main():
    parser = argparse.ArgumentParser(description="Move the longest M5-M7 wire of a clock trunk net to M3")
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    library = layout.read_lefs(layout.kit_lefs())
    design = layout.read_def(args.routed)
    vias = layout.via_metals(library, design)
    trunk = [name for name, kind in clock_report.clock_tree(design, library, args.clock).items() if kind == "trunk"]
    longest = None
    for name in trunk:
        for path in design["nets"][name]["paths"]:
            for kind, layer, box in layout.wire_elements(path, name, vias):
                length = box[2] - box[0] + box[3] - box[1]
                if kind == "wire" and layer in ("M5", "M6", "M7") and (longest is None or length > longest[0]):
                    longest = (length, name, layer, box)
    if longest is None:
        sys.exit(f"no trunk wire of {args.clock} lies on M5 to M7")
    length, name, layer, box = longest

    lines = Path(args.routed).read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.split()[:2] == ["-", name])
    for index in range(start, len(lines)):
        match = re.match(r"^(\s*(?:\+ ROUTED|NEW) )(M[5-7])( .*)$", lines[index])
        if match and match.group(2) == layer:
            words = [layer] + match.group(3).split()
            segments = [element[2] for element in layout.wire_elements(words, name, vias) if element[0] == "wire"]
            if box in segments:
                lines[index] = f"{match.group(1)}M3{match.group(3)}\n"
                break
        if lines[index].rstrip().endswith(";"):
            sys.exit(f"the wire of net {name} was not found in the text")
    Path(args.output).write_text("".join(lines))
    print(f"moved {length / design['dbu']:.2f} um of net {name} from {layer} to M3")


if __name__ == "__main__":
    main()
