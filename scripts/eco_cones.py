#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Register cones that differ between two gate netlists
# ==============================================================================
#
# Usage: eco_cones.py START.v TARGET.v [--cones PATTERN ...] [--out FILE]
#
# Every register, clock gate, macro input and output port of the two netlists
# is matched by name (synthesis suffixes such as $_SDFF_PP0_ taken off) and
# its input cone is simulated on the same random register and port values.
# Cones whose values differ are listed, with their gates in both netlists. The
# comparison is by simulation, so equal values are not a proof.

import argparse
import gzip
import os
import random
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
WIDTH = 256
MASK = (1 << WIDTH) - 1

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT_DECL = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
SUFFIX = re.compile(r"\$_\w+?_$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

def liberty_text(path: Path) -> str:
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def read_cells() -> tuple[dict, dict]:
    """Combinational functions and pin directions of every kit and macro cell."""
    functions: dict[str, dict[str, str]] = {}
    directions: dict[str, dict[str, str]] = {}
    files = []
    for group in LIBERTY_GROUPS + ["SEQ"]:
        for threshold in THRESHOLDS:
            found = sorted(KIT.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"eco_cones: no Liberty for {group} {threshold} in {KIT}")
            files.append(found[0])
    files += sorted(KIT.glob("fakeregfile_*.lib"))
    cell_re = re.compile(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
    pin_re = re.compile(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", re.S)
    for path in files:
        text = liberty_text(path)
        starts = [(match.start(), match.group(1)) for match in cell_re.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = directions.setdefault(cell, {})
            for pin_match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", body):
                tail = body[pin_match.end():pin_match.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                if direction:
                    pins[pin_match.group(2)] = direction.group(1)
            if "ff (" in body or "latch (" in body or "clock_gating_integrated_cell" in body:
                continue
            for pin_match in pin_re.finditer(body):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_match.group(2))
                if function:
                    functions.setdefault(cell, {})[pin_match.group(1)] = function.group(1)
    return functions, directions


def compile_function(text: str):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    if expression.strip() in ("1", "0"):
        expression = "MASK" if expression.strip() == "1" else "0"
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def canonical(name: str) -> str:
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path: Path, functions: dict, directions: dict):
        text = path.read_text()
        body = text[text.index(");") + 2:]
        self.inputs: list[str] = []
        self.outputs: list[str] = []
        for match in PORT_DECL.finditer(body):
            kind, bus, high, low, name = match.group(1), match.group(2), match.group(3), match.group(4), match.group(5)
            bits = [name] if not bus else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.cells: dict[str, tuple[str, dict[str, str]]] = {}
        self.driver: dict[str, tuple[str, str]] = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), match.group(2), match.group(3)
            if master in ("module", "input", "output", "wire", "assign") or PHYSICAL.match(master):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = net
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            self.cells[name] = (master, connections)
            pin_directions = directions.get(master)
            if pin_directions is None:
                sys.exit(f"eco_cones: {path}: no Liberty for {master}")
            for pin, net in connections.items():
                if pin_directions.get(pin.split("[")[0]) == "output" and net:
                    self.driver[net] = (name, pin)
        self.functions = functions
        self.path = path

    def is_combinational(self, master: str) -> bool:
        return master in self.functions

    def endpoints(self) -> dict[str, str]:
        """Endpoint name to the net that it samples."""
        points = {}
        for name, (master, connections) in self.cells.items():
            if self.is_combinational(master):
                continue
            if master.startswith(("SDFH", "DFFH", "SDFL", "DFFL", "ASYNC", "DHLx", "DLLx")):
                points[f"{canonical(name)}/D"] = connections.get("D", "")
            elif master.startswith("ICG"):
                points[f"{canonical(name)}/ENA"] = connections.get("ENA", "")
            else:
                for pin, net in connections.items():
                    if self.directions_of(master).get(pin.split("[")[0]) == "input" and "clk" not in pin.lower():
                        points[f"{canonical(name)}/{pin}"] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                points[port] = port
        return points

    def directions_of(self, master: str) -> dict[str, str]:
        return DIRECTIONS[master]

    def leaf(self, net: str) -> str | None:
        """The name of the state, port or constant behind a net, or None for a gate."""
        if net in ("1'b0", "1'h0"):
            return "0"
        if net in ("1'b1", "1'h1"):
            return "1"
        if net in self.inputs:
            return net
        if net not in self.driver:
            return f"?{net}"
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if self.is_combinational(master):
            return None
        return f"{canonical(name)}/{pin}"


DIRECTIONS: dict[str, dict[str, str]] = {}


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

class Simulator:
    def __init__(self, netlist: Netlist, leaves: dict[str, int], compiled: dict):
        self.netlist = netlist
        self.leaves = leaves
        self.compiled = compiled
        self.values: dict[str, int] = {}
        self.scan_en = 0

    def leaf_value(self, leaf: str) -> int:
        if leaf == "0":
            return 0
        if leaf == "1":
            return MASK
        if leaf == "scan_en":
            return self.scan_en
        if leaf not in self.leaves:
            self.leaves[leaf] = random.getrandbits(WIDTH)
        return self.leaves[leaf]

    def value(self, net: str) -> int:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            inputs = {p: n for p, n in connections.items() if DIRECTIONS[master].get(p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.compiled[(master, pin)]
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


def cone(netlist: Netlist, net: str) -> tuple[list[str], set[str]]:
    """Gates of a cone, as lines, and the leaves that it reads."""
    lines = []
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            leaves.add(leaf)
            continue
        name, pin = netlist.driver[current]
        master, connections = netlist.cells[name]
        inputs = {p: n for p, n in connections.items() if DIRECTIONS[master].get(p) == "input"}
        shown = []
        for p, n in sorted(inputs.items()):
            source = netlist.leaf(n)
            shown.append(f"{p}={source if source is not None else n}")
        lines.append(f"    {master:22s} {name}  {pin}={current}  {' '.join(shown)}")
        stack.extend(inputs.values())
    return lines, leaves


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--max-cone", type=int, default=60, help="gates shown for each cone")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    functions, directions = read_cells()
    DIRECTIONS.update(directions)
    compiled = {}
    for master, pins in functions.items():
        for pin, text in pins.items():
            compiled[(master, pin)] = compile_function(text)

    start = Netlist(arguments.start, functions, directions)
    target = Netlist(arguments.target, functions, directions)
    start_points = start.endpoints()
    target_points = target.endpoints()

    leaves: dict[str, int] = {}
    start_sim = Simulator(start, leaves, compiled)
    target_sim = Simulator(target, leaves, compiled)

    common = sorted(set(start_points) & set(target_points))
    only_start = sorted(set(start_points) - set(target_points))
    only_target = sorted(set(target_points) - set(start_points))
    differing = [point for point in common
                 if start_sim.value(start_points[point]) != target_sim.value(target_points[point])]

    report = [f"start   {arguments.start}  ({len(start.cells)} cells, {len(start_points)} endpoints)",
              f"target  {arguments.target}  ({len(target.cells)} cells, {len(target_points)} endpoints)",
              f"compared {len(common)}, differing {len(differing)}, "
              f"only in start {len(only_start)}, only in target {len(only_target)}",
              f"simulation: {WIDTH} random patterns, seed {arguments.seed}, scan_en held at 0", ""]
    for title, names in (("Only in start", only_start), ("Only in target", only_target)):
        if names:
            report.append(f"{title}:")
            report += [f"  {name}" for name in names]
            report.append("")
    if differing:
        report.append("Differing endpoints:")
        report += [f"  {name}" for name in differing]
        report.append("")
    for point in differing:
        for label, netlist, points in (("start", start, start_points), ("target", target, target_points)):
            lines, read = cone(netlist, points[point])
            report.append(f"{point} in {label}: {len(lines)} gates, reads {' '.join(sorted(read))}")
            report += lines[:arguments.max_cone]
            if len(lines) > arguments.max_cone:
                report.append(f"    ... {len(lines) - arguments.max_cone} more")
        report.append("")
    text = "\n".join(report) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print("\n".join(report[:3]))
    return 0 if not differing and not only_start and not only_target else 1


if __name__ == "__main__":
    sys.exit(main())
