#!/usr/bin/env python3
# ==============================================================================
# check_utilization.py
# Utilization of the floorplan against its starting target
# ==============================================================================

import argparse
import sys

import layout_files as layout

TARGET    = 0.50
TOLERANCE = 0.03


def main():
    parser = argparse.ArgumentParser(description="Cells, taps and macros over the core of a floorplan DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF written after the floorplan")
    parser.add_argument("--platform", default=str(layout.PLATFORM_DIR))
    args = parser.parse_args()

    passed = failed = 0
    try:
        library = layout.read_lefs(layout.kit_lefs(args.platform))
        design = layout.read_def(args.def_file, sections=("COMPONENTS",))
        x1, y1, x2, y2 = (value / design["dbu"] for value in layout.core_box(design, library))
        areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        for component in design["components"].values():
            master = library["masters"].get(component["master"])
            if master is None:
                raise layout.LayoutError(f"no LEF master for {component['master']}")
            width, height = master["size"]
            if master["class"].startswith("BLOCK"):
                areas["macros"] += width * height
            elif master["class"] == "CORE WELLTAP":
                areas["taps"] += width * height
            elif master["class"] != "CORE SPACER":
                areas["cells"] += width * height
    except (layout.LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  utilization  cannot read: {error}")
        failed += 1
    else:
        core = (x2 - x1) * (y2 - y1)
        utilization = sum(areas.values()) / core
        good = abs(utilization - TARGET) <= TOLERANCE
        print(f"{'PASS' if good else 'FAIL'}  utilization  {100 * utilization:.1f} % of a {x2 - x1:.1f} x "
              f"{y2 - y1:.1f} um core (cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, "
              f"macros {areas['macros']:.1f} um2; target {100 * TARGET:.0f} +- {100 * TOLERANCE:.0f} %)")
        passed += good
        failed += not good

    print(f"check_utilization: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
