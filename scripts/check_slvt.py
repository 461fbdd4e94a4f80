#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py
# SLVT share of the placed standard cells
# ==============================================================================

import argparse
import sys
from collections import Counter

import layout_files as layout

SLVT_LIMIT   = 0.35
SLVT_SUFFIX  = "_SL"
LEFT_OUT     = ("CORE SPACER", "CORE WELLTAP")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", default=str(layout.PLATFORM_DIR))
    args = parser.parse_args()

    passed = failed = 0
    try:
        library = layout.read_lefs(layout.kit_lefs(args.platform))
        design = layout.read_def(args.def_file, sections=("COMPONENTS",))
        classes = Counter()
        unknown = set()
        for component in design["components"].values():
            master = library["masters"].get(component["master"])
            if master is None:
                unknown.add(component["master"])
            elif master["class"].startswith("CORE") and master["class"] not in LEFT_OUT:
                classes["slvt" if component["master"].endswith(SLVT_SUFFIX) else "other"] += 1
        if unknown:
            raise layout.LayoutError(f"no LEF master for {len(unknown)} cell types, first {sorted(unknown)[0]}")
        cells = classes["slvt"] + classes["other"]
        if not cells:
            raise layout.LayoutError("the DEF has no standard cells")
    except (layout.LayoutError, ValueError, IndexError) as error:
        print(f"FAIL  slvt share  cannot read: {error}")
        failed += 1
    else:
        share = classes["slvt"] / cells
        good = share <= SLVT_LIMIT
        print(f"{'PASS' if good else 'FAIL'}  slvt share  {100 * share:.1f} % ({classes['slvt']} of {cells} "
              f"standard cells, without taps, fillers and decaps; limit {100 * SLVT_LIMIT:.0f} %)")
        passed += good
        failed += not good

    print(f"check_slvt: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
