#!/usr/bin/env python3
# ==============================================================================
# mask_diff.py
# Mask layers that differ between two GDS files
# ==============================================================================
#
# Usage: mask_diff.py BASE.gds CHANGED.gds [--held V5,M6,...] [--out FILE]
#
# Every drawn layer of the kit's layer properties is compared, flattened, by an
# exclusive OR of the two layouts. The changed layers are listed in process
# order, and the script fails if a held layer is among them.

import argparse
import os
import re
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_PROPERTIES = FLOW_HOME / "platforms/asap7/KLayout/asap7.lyp"
DRAWN = re.compile(r"<name>\s*(\d+)\s*/\s*0\s+(\w+)\s+drawing\s*</name>")


def mask_layers(path: Path) -> list[tuple[str, int]]:
    """Drawn layers of the kit, by name, in process order."""
    found = {name: number for number, name in DRAWN.findall(path.read_text())}
    if not found:
        sys.exit(f"mask_diff: no drawn layer in {path}")

    def order(name):
        match = re.match(r"^([MV])(\d+)$", name)
        if not match:
            return (0, 0, name)
        return (1, 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0), name)

    return [(name, int(found[name])) for name in sorted(found, key=order)]


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: {path} has {len(tops)} top cells")
    return tops[0]


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=Path)
    parser.add_argument("changed", type=Path)
    parser.add_argument("--held", default="", help="comma-separated layers that must not change")
    parser.add_argument("--layers", type=Path, default=LAYER_PROPERTIES)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.base, arguments.changed):
        if not path.is_file():
            sys.exit(f"mask_diff: no file {path}")
        layout = db.Layout()
        layout.read(str(path))
        layouts.append((layout, top_cell(layout, path)))

    layers = mask_layers(arguments.layers)
    held = [name for name in arguments.held.split(",") if name]
    unknown = [name for name in held if name not in dict(layers)]
    if unknown:
        sys.exit(f"mask_diff: held layers not in the kit: {' '.join(unknown)}")

    store = db.DeepShapeStore()
    rows = []
    changed = []
    for name, number in layers:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(number, 0)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            changed.append(name)
        rows.append(f"{name:<6} {number:>3}/0  {'changed' if count else 'same':<8} {count}")

    broken = [name for name in held if name in changed]
    lines = [f"base     {arguments.base}", f"changed  {arguments.changed}", "",
             "Layer  GDS    Result   Differing shapes"] + rows + [
             "", f"Changed layers, in process order: {' '.join(changed) if changed else 'none'}",
             f"Held layers: {' '.join(held) if held else 'none'}; changed among them: "
             f"{' '.join(broken) if broken else 'none'}"]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
