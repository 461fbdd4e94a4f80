#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py
# Gate change that turns a routed netlist into a target netlist
# ==============================================================================
#
# Usage: eco_patch.py START.v TARGET.v --prefix NAME --out EDITS.tcl
#
# The registers whose next state differs (eco_cones.py) take the target's
# cones. A net of the target cone is taken from the start netlist wherever a
# start net computes the same function, so only gates with a new function are
# added. Gates of the start netlist that are left without a load are removed.

import argparse
import math
import random
import re
import sys
import tomllib
from pathlib import Path

import eco_cones
from eco_cones import DIRECTIONS, Netlist, Simulator, canonical


def input_pins(netlist: Netlist, name: str) -> dict[str, str]:
    master, connections = netlist.cells[name]
    return {pin: net for pin, net in connections.items() if DIRECTIONS[master].get(pin.split("[")[0]) == "input"}


def output_pins(netlist: Netlist, name: str) -> dict[str, str]:
    master, connections = netlist.cells[name]
    return {pin: net for pin, net in connections.items() if DIRECTIONS[master].get(pin.split("[")[0]) == "output"}


def all_values(netlist: Netlist, simulator: Simulator) -> dict[str, int]:
    for net in netlist.driver:
        simulator.value(net)
    return simulator.values


WEAK_DRIVER = re.compile(r"^\w+?(xp\d+|x1)_ASAP7")


def positions(def_path: Path) -> dict[str, tuple[int, int]]:
    """Placed location of every component of a DEF."""
    text = def_path.read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for match in pattern.finditer(section):
        name = match.group(1).replace("\\", "")
        found[name] = (int(match.group(2)), int(match.group(3)))
    return found


def stronger(master: str, masters: set[str], loads: int) -> str:
    """A larger cell of the same function and threshold: the next size up, and
    at least x4 for more than twice the fanout bound."""
    match = re.match(r"^([A-Z0-9]+?)x(\d+)(f?)_(ASAP7_75t_\w+)$", master)
    if not match:
        return master
    function, drive, _, suffix = match.groups()
    wanted = int(drive) + 1
    if loads > 12:
        wanted = max(wanted, 4)
    drives = sorted((int(other.group(1)), other.group(0)) for other in
                    (re.match(rf"^{function}x(\d+)f?_{suffix}$", name) for name in masters) if other)
    bigger = [name for size, name in drives if size >= wanted]
    return bigger[0] if bigger else master


def cone_nets(netlist: Netlist, net: str) -> set[str]:
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.leaf(current) is None:
            name, _ = netlist.driver[current]
            stack.extend(input_pins(netlist, name).values())
    return seen


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="placed start layout")
    parser.add_argument("--fanout", type=int, default=6, help="loads above which a new cell is sized up")
    parser.add_argument("--shared-loads", type=int, default=2, help="new loads a start net may take unbuffered")
    parser.add_argument("--config", type=Path, help="sign-off configuration whose [frozen] except is checked")
    parser.add_argument("--weak-reach", type=float, default=15.0,
                        help="distance in um beyond which a register or small cell drives new loads through a buffer")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    functions, directions = eco_cones.read_cells()
    DIRECTIONS.update(directions)
    compiled = {(master, pin): eco_cones.compile_function(text)
                for master, pins in functions.items() for pin, text in pins.items()}
    start = Netlist(arguments.start, functions, directions)
    target = Netlist(arguments.target, functions, directions)

    # Functions of every net, on shared register and port values. A start net
    # is reused only if scan_en does not change it.
    leaves: dict[str, int] = {}
    start_sim = Simulator(start, leaves, compiled)
    target_sim = Simulator(target, leaves, compiled)
    scan_sim = Simulator(start, leaves, compiled)
    scan_sim.scan_en = random.getrandbits(eco_cones.WIDTH)
    start_values = all_values(start, start_sim)
    target_values = all_values(target, target_sim)
    scan_values = all_values(start, scan_sim)

    start_points = start.endpoints()
    target_points = target.endpoints()
    if set(start_points) != set(target_points):
        sys.exit("eco_patch: the netlists have different registers, macros or ports")
    changed = sorted(point for point in start_points
                     if start_sim.value(start_points[point]) != target_sim.value(target_points[point]))

    by_value: dict[int, list[str]] = {}
    for net, value in start_values.items():
        if scan_values.get(net) == value:
            by_value.setdefault(value, []).append(net)

    # Build each changed register's target cone
    added: dict[str, tuple[str, str, dict[str, str]]] = {}
    made: dict[str, str] = {}
    reused: set[str] = set()
    reconnect: list[tuple[str, str, str]] = []

    # A reused net is the copy whose driver lies nearest the register that the
    # new cone feeds, so that new loads do not hang on a distant driver.
    places = positions(arguments.def_path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", arguments.def_path.read_text()[:4000])
    places_per_um = int(units.group(1)) if units else 1000

    def distance(net: str, near: tuple[int, int]) -> float:
        leaf = start.leaf(net)
        driver = start.driver[net][0] if net in start.driver else None
        if driver is None or driver not in places:
            return math.inf if leaf != net else 0.0
        x, y = places[driver]
        return abs(x - near[0]) + abs(y - near[1])

    reach: dict[str, float] = {}

    def weak(net: str) -> bool:
        if net not in start.driver:
            return True
        master = start.cells[start.driver[net][0]][0]
        return bool(WEAK_DRIVER.match(master)) or not start.is_combinational(master)

    def realize(net: str, near: tuple[int, int]) -> str:
        value = target_sim.value(net)
        if value in by_value:
            choice = min(by_value[value], key=lambda candidate: (weak(candidate), distance(candidate, near), candidate))
            reused.add(choice)
            reach[choice] = max(reach.get(choice, 0.0), distance(choice, near))
            return choice
        if net in made:
            return made[net]
        name, pin = target.driver[net]
        master = target.cells[name][0]
        cell = f"{arguments.prefix}_{len(added) + 1}"
        output = f"{arguments.prefix}_net_{len(added) + 1}"
        made[net] = output
        pins = {}
        added[cell] = (master, pin, pins)
        owner[cell] = current[0]
        for input_pin, input_net in sorted(input_pins(target, name).items()):
            pins[input_pin] = realize(input_net, near)
        pins[pin] = output
        return output

    owner: dict[str, str] = {}
    current = [""]
    for point in changed:
        register, pin = point.rsplit("/", 1)
        current[0] = register
        instance = next(name for name in start.cells if canonical(name) == register)
        new_net = realize(target_points[point], places[instance])
        reconnect.append((instance, pin, new_net))

    # A start net that takes more than a few new loads, or whose driver is a
    # register or a small cell far from them, drives them through a buffer of
    # its own, so that its driver's slew stays as routed.
    new_loads: dict[str, list[tuple[str, str]]] = {}
    for cell, (master, _, pins) in added.items():
        for pin, net in pins.items():
            if net in reused and DIRECTIONS[master].get(pin) == "input":
                new_loads.setdefault(net, []).append((cell, pin))
    for net, loads in sorted(new_loads.items()):
        far = weak(net) and reach.get(net, 0.0) > arguments.weak_reach * places_per_um
        if len(loads) <= arguments.shared_loads and not far:
            continue
        cell = f"{arguments.prefix}_{len(added) + 1}"
        output = f"{arguments.prefix}_net_{len(added) + 1}"
        master = "BUFx4f_ASAP7_75t_R" if len(loads) > 8 else "BUFx2_ASAP7_75t_R"
        added[cell] = (master, "Y", {"A": net, "Y": output})
        owner[cell] = "buffers of start nets, placed at their drivers"
        for load, pin in loads:
            added[load][2][pin] = output

    # Sizes of the new cells by their load count
    fanout: dict[str, int] = {}
    for _, (_, _, pins) in added.items():
        for pin, net in pins.items():
            fanout[net] = fanout.get(net, 0) + 1
    for _, _, net in reconnect:
        fanout[net] = fanout.get(net, 0) + 1
    allowed = {name for name in DIRECTIONS if not re.search(r"x1p|xp\d", name)}
    for cell, (master, pin, pins) in list(added.items()):
        loads = fanout.get(pins[pin], 0) - 1
        if loads > arguments.fanout:
            added[cell] = (stronger(master, allowed, loads), pin, pins)

    # Gates left without a load
    loads: dict[str, int] = {}
    for name in start.cells:
        for net in input_pins(start, name).values():
            loads[net] = loads.get(net, 0) + 1
    for cell, (_, _, pins) in added.items():
        for pin, net in pins.items():
            if DIRECTIONS[added[cell][0]].get(pin) == "input":
                loads[net] = loads.get(net, 0) + 1
    for instance, pin, new_net in reconnect:
        old_net = start.cells[instance][1][pin]
        loads[old_net] -= 1
        loads[new_net] = loads.get(new_net, 0) + 1
    removed = []
    queue = [start.cells[instance][1][pin] for instance, pin, _ in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net not in start.driver or net in start.outputs:
            continue
        name, _ = start.driver[net]
        if name in removed or not start.is_combinational(start.cells[name][0]):
            continue
        if any(loads.get(other, 0) > 0 for other in output_pins(start, name).values()):
            continue
        removed.append(name)
        for input_net in input_pins(start, name).values():
            loads[input_net] -= 1
            queue.append(input_net)

    # Nets whose pins change: those of the new cells, the registers' old and
    # new inputs, and every net of a removed cell
    touched = set()
    for _, (_, _, pins) in added.items():
        touched.update(pins.values())
    for instance, pin, net in reconnect:
        touched.update((start.cells[instance][1][pin], net))
    for name in removed:
        touched.update(net for net in start.cells[name][1].values() if net)
    touched -= {"1'b0", "1'b1"}

    # Edit list
    lines = ["# " + "=" * 78,
             f"# {arguments.out.name}",
             "# Gate change of the ECO, written by scripts/eco_patch.py",
             "# " + "=" * 78,
             "#",
             f"# Start:  {arguments.start}",
             f"# Target: {arguments.target}",
             f"# Places: {arguments.def_path}",
             f"# Registers whose next state changes: {len(reconnect)}",
             f"# Cells added {len(added)}, removed {len(removed)}, start nets reused {len(reused)}",
             f"# Nets whose pins change: {len(touched)}",
             "",
             "# Cells added, with their pins, in the order of the registers that need them",
             ]
    group = None
    for cell, (master, _, pins) in added.items():
        if owner[cell] != group:
            group = owner[cell]
            lines.append(f"# {group}" if group.startswith("buffers") else f"# First needed by {group}")
        if owner[cell].startswith("buffers"):
            lines.append(f"eco_add_buffer {cell:10s} {master:24s} {pins['A']} {pins['Y']}")
            continue
        pin_list = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_add_cell {cell:12s} {master:24s} {{{pin_list}}}")
    lines += ["", "# Register inputs moved to the new cones"]
    for instance, pin, net in reconnect:
        lines.append(f"eco_connect {{{instance}}} {pin} {net}")
    lines += ["", "# Cells left without a load"]
    for name in sorted(removed):
        lines.append(f"eco_remove_cell {{{name}}} {start.cells[name][0]}")
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"eco_patch: {len(reconnect)} registers, {len(added)} cells added, {len(removed)} removed, "
          f"{len(reused)} start nets reused, {len(touched)} nets with changed pins")

    # The sign-off configuration names every removed cell under [frozen] except
    if arguments.config:
        listed = set(tomllib.loads(arguments.config.read_text()).get("frozen", {}).get("except", []))
        if listed != set(removed):
            print(f"eco_patch: [frozen] except of {arguments.config} differs from the removed cells, "
                  f"{len(set(removed) - listed)} missing and {len(listed - set(removed))} extra", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
