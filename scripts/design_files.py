#!/usr/bin/env python3
# ==============================================================================
# design_files.py
# Lists source files and runs named in design.json
# ==============================================================================

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main() -> int:
    design = json.loads((ROOT / "design.json").read_text())
    what = sys.argv[1] if len(sys.argv) > 1 else "files"

    if what == "files":
        print(" ".join(design["files"]))
    elif what == "bench":
        print(" ".join(design["bench"]["files"]))
    elif what == "top":
        print(design["bench"]["top"])
    elif what == "runs":
        for plusargs in design["bench"]["plusargs"]:
            print(plusargs)
    else:
        print(f"unknown list: {what}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
