#!/usr/bin/env python3
# ==============================================================================
# reset_check.py
# Four-state check of the control outputs after reset
# ==============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import cell_models
import simulate

BENCH = ROOT / "tests/reset_check_tb.sv"
MACRO_MODELS = sorted((ROOT / "rtl/models").glob("*.sv"))
PHASES = ["power_up", "main_reset", "ring_reset"]
PHASE = re.compile(r"^PHASE (\w+) main_edges=(\d+) ring_edges=(\d+) accepted=(\d+) flits=(\d+) "
                   r"unknown=(\S+)")
SETTLE = re.compile(r"^SETTLE main=(\d+) ring=(\d+)")


def rtl_sources(folder: Path, patches: list[Path]) -> tuple[list[str], list[str]]:
    """The RTL file list and include folders, from a patched copy if asked."""
    design = json.loads((ROOT / "design.json").read_text())
    base = ROOT
    if patches:
        base = folder / "source"
        shutil.copytree(ROOT / "rtl", base / "rtl")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "-d", str(base), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"reset_check: {patch} does not apply\n{result.stdout}{result.stderr}")
    files = [str(base / name) for name in design["files"]]
    files += [str(path) for path in MACRO_MODELS] + [str(cell_models.SEQUENTIAL_MODELS)]
    return files, [str(base / "rtl")]


def netlist_sources(folder: Path, netlist: Path) -> list[str]:
    # Copy first, since a layout run may rewrite the netlist meanwhile
    copy = folder / netlist.name
    shutil.copyfile(netlist, copy)
    macros = set()
    for path in MACRO_MODELS:
        macros |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    models = cell_models.generate([copy], folder / "cells", macros)
    return [str(path) for path in models] + [str(path) for path in MACRO_MODELS] + [str(copy)]


def describe_unknown(field: str) -> str:
    parts = []
    for item in field.split(","):
        name, count, span = item.rsplit(":", 2)
        first, last = span.split("-")
        parts.append(f"{name} unknown at {count} edges, {float(first):.1f} to {float(last):.1f} ns")
    return "; ".join(parts)


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="*", default=["rtl", "build/pnr/bpe_place.v"],
                        help="'rtl' or a netlist file")
    parser.add_argument("--rtl-patch", type=Path, action="append", default=[],
                        help="patch applied to a copy of rtl/, in the order given")
    parser.add_argument("--out", type=Path, default=ROOT / "build/reset_check")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for design in arguments.designs:
        name = "rtl" if design == "rtl" else Path(design).stem
        if design == "rtl" and arguments.rtl_patch:
            name = "rtl+" + "+".join(patch.stem for patch in arguments.rtl_patch)
        folder = arguments.out.resolve() / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

        if design == "rtl":
            files, include_dirs = rtl_sources(folder, arguments.rtl_patch)
            gate_level = False
        else:
            path = Path(design) if Path(design).exists() else ROOT / design
            files, include_dirs = netlist_sources(folder, path.resolve()), []
            gate_level = True

        code, log, seconds = simulate.run(files + [str(BENCH)], "reset_check_tb", folder,
                                          include_dirs=include_dirs, gate_level=gate_level)
        lines = log.splitlines()
        results = {match.group(1): match for match in map(PHASE.match, lines) if match}
        settle = next((match for match in map(SETTLE.match, lines) if match), None)
        finished = code == 0 and "RESET CHECK DONE" in log
        if not finished:
            print(f"simulation of {name} failed (exit {code}), see {folder / 'sim.log'}")
            print("\n".join(lines[-10:]))
        elif settle:
            print(f"{name}: outputs checked from {settle.group(1)} clk edges after rst_n rises "
                  f"and {settle.group(2)} ring_clk edge after ring_rst_n rises, {seconds:.1f} s")

        # One line a phase
        for phase in PHASES:
            result = results.get(phase)
            problems = []
            if result is None:
                problems.append("no result")
            else:
                main_edges, ring_edges = int(result.group(2)), int(result.group(3))
                accepted, flits = int(result.group(4)), int(result.group(5))
                if main_edges == 0 or ring_edges == 0:
                    problems.append("nothing checked")
                if accepted == 0 or flits == 0:
                    problems.append(f"no traffic ({accepted} events, {flits} flits)")
                if result.group(6) != "none":
                    problems.append(describe_unknown(result.group(6)))
            ok = finished and not problems
            passed += ok
            failed += not ok
            if problems:
                detail = "; ".join(problems)
            else:
                detail = (f"known at {main_edges} clk and {ring_edges} ring_clk edges, "
                          f"{accepted} events, {flits} flits")
            print(f"{'PASS' if ok else 'FAIL'}  {name:12s} {phase:11s} {detail}")

    print(f"reset_check: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
