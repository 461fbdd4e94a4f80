#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# ASAP7 cell models for netlist simulation
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SEQUENTIAL_MODELS = KIT / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
LIBERTY_DIR = KIT / "lib/NLDM"
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)\s*\(([^)]*)\)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def liberty_files() -> list[Path]:
    files = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"cell_models: no TT Liberty for {group} {threshold} in {LIBERTY_DIR}")
            files.append(found[0])
    return files


def masters(netlist: Path) -> set[str]:
    return {match.group(1) for match in INSTANCE.finditer(netlist.read_text())} - KEYWORDS


def module_ports(path: Path) -> dict[str, str]:
    return {match.group(1): match.group(2) for match in MODULE.finditer(path.read_text())}


# ------------------------------------------------------------------------------
# Generation
# ------------------------------------------------------------------------------

def generate(netlists: list[Path], folder: Path, known: set[str]) -> list[Path]:
    """Writes the models that the netlists need and returns the files to compile."""
    folder.mkdir(parents=True, exist_ok=True)

    # Combinational cells from the Liberty functions
    combinational = folder / "asap7_combinational.v"
    script = "".join(f"read_liberty {path}; " for path in liberty_files())
    script += f"write_verilog -noattr {combinational}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cell_models: yosys failed\n{result.stdout}{result.stderr}")

    # Sequential cells of other thresholds take the kit's RVT model
    sequential = module_ports(SEQUENTIAL_MODELS)
    have = set(module_ports(combinational)) | set(sequential) | known
    needed = set()
    for netlist in netlists:
        needed |= masters(netlist)

    wrappers = []
    empty = []
    missing = []
    for name in sorted(needed - have):
        match = SUFFIX.match(name)
        twin = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if twin in sequential:
            ports = [port.strip() for port in sequential[twin].split(",")]
            text = [f"module {name} ({', '.join(ports)});"]
            text += [f"  {'output' if port.startswith(('Q', 'GCLK')) else 'input'} {port};"
                     for port in ports]
            text.append(f"  {twin} model ({', '.join(f'.{port}({port})' for port in ports)});")
            text.append("endmodule\n")
            wrappers.append("\n".join(text))
        elif PHYSICAL_ONLY.match(name):
            empty.append(f"module {name};\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"cell_models: no model for {', '.join(missing)}")

    extra = folder / "asap7_other.v"
    extra.write_text("`timescale 1ns/10ps\n\n" + "\n".join(wrappers + empty))
    return [combinational, SEQUENTIAL_MODELS, extra]


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--known", action="append", default=[],
                        help="module that another source file defines")
    arguments = parser.parse_args()
    for path in generate(arguments.netlist, arguments.out, set(arguments.known)):
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
