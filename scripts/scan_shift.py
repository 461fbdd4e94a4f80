#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Shift simulation through every scan chain of a netlist
# ==============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import cell_models
import simulate

BENCH = ROOT / "tests/scan_shift_tb.sv"
MACRO_MODELS = sorted((ROOT / "rtl/models").glob("*.sv"))
CHAIN_CLOCKS = {**{chain: "clk" for chain in range(8)}, 8: "ring_clk"}
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
RESULT = re.compile(r"^CHAIN (\d+) length=(\d+) known=(-?\d+) errors=(\d+) first=(-?\d+) "
                    r"order_errors=(\d+) order_first=(-?\d+)")


def read_chains(path: Path) -> dict[int, list[tuple[str, str]]]:
    """Chain number to (clock, instance) in shift order."""
    chains: dict[int, list[tuple[str, str]]] = {}
    for line in path.read_text().splitlines()[1:]:
        words = line.split(None, 3)
        if len(words) != 4:
            continue
        chain, clock, position, instance = int(words[0]), words[1], int(words[2]), words[3].strip()
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            sys.exit(f"scan_shift: {path} lists chain {chain} out of order at position {position}")
        flops.append((clock, instance.replace("\\[", "[").replace("\\]", "]")))
    return chains


def write_probes(chains: dict[int, list[tuple[str, str]]], path: Path) -> None:
    lines = ["function automatic logic probe(int chain, int position);", "  case (chain)"]
    for chain, flops in sorted(chains.items()):
        lines.append(f"    {chain}: case (position)")
        for position, (_, instance) in enumerate(flops):
            name = instance if PLAIN_NAME.match(instance) else f"\\{instance} "
            lines.append(f"      {position}: return dut.{name}.QN;")
        lines += ["      default: return 1'bz;", "    endcase"]
    lines += ["    default: return 1'bz;", "  endcase", "endfunction", ""]
    path.write_text("\n".join(lines))


def macro_names() -> set[str]:
    names = set()
    for path in MACRO_MODELS:
        names |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/pnr/bpe_place.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/pnr/scan_chains.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan_shift")
    parser.add_argument("--extra", type=int, default=64,
                        help="pattern bits compared after the first one emerges")
    arguments = parser.parse_args()

    # Copies of the inputs, since a layout run may rewrite them meanwhile
    folder = arguments.out.resolve() / arguments.netlist.stem
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    netlist = folder / arguments.netlist.name
    shutil.copyfile(arguments.netlist, netlist)
    shutil.copyfile(arguments.chains, folder / "scan_chains.txt")
    chains = read_chains(folder / "scan_chains.txt")

    # Simulation
    models = cell_models.generate([netlist], folder / "cells", macro_names())
    write_probes(chains, folder / "chain_probes.svh")
    plusargs = [f"+length{chain}={len(chains.get(chain, []))}" for chain in CHAIN_CLOCKS]
    plusargs.append(f"+extra={arguments.extra}")
    code, log, seconds = simulate.run(
        [*map(str, models), *map(str, MACRO_MODELS), str(netlist), str(BENCH)],
        "scan_shift_tb", folder, plusargs, include_dirs=[str(folder)], gate_level=True)
    results = {int(match.group(1)): match for match in map(RESULT.match, log.splitlines()) if match}
    finished = code == 0 and "SCAN SHIFT DONE" in log
    if not finished:
        print(f"simulation failed (exit {code}), see {folder / 'sim.log'}")
        print("\n".join(log.splitlines()[-10:]))

    # One line a chain
    passed = 0
    failed = 0
    for chain, expected_clock in CHAIN_CLOCKS.items():
        flops = chains.get(chain, [])
        length = len(flops)
        clocks = {clock for clock, _ in flops}
        inversion = "inverted" if length % 2 else "kept"
        result = results.get(chain)
        problems = []
        if not flops:
            problems.append("not in the chain file")
        elif clocks != {expected_clock}:
            problems.append(f"clocked by {', '.join(sorted(clocks))} in the chain file")
        if result is None:
            problems.append("no result")
        else:
            known, errors, first = int(result.group(3)), int(result.group(4)), int(result.group(5))
            order_errors, order_first = int(result.group(6)), int(result.group(7))
            if known != length:
                problems.append(f"scan_out known from edge {known}")
            if errors:
                problems.append(f"{errors} wrong bits from edge {first}")
            if order_errors:
                problems.append(f"{order_errors} flops off the file order from position {order_first}")
        ok = finished and not problems
        passed += ok
        failed += not ok
        detail = "; ".join(problems) if problems else f"pattern out after {length} edges"
        print(f"{'PASS' if ok else 'FAIL'}  chain {chain}  {expected_clock:8s} {length:4d} flops  "
              f"{inversion:8s}  {detail}")

    print(f"simulated {netlist.name} in {seconds:.1f} s")
    print(f"scan_shift: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
