#!/usr/bin/env python3
# ==============================================================================
# eco_slow_drivers.py
# Drivers of an ECO's nets that miss the data slew limit
# ==============================================================================
#
# Usage: eco_slow_drivers.py NETLIST.v SLEW.rpt [--repair FILE]
#
# Reads a max-slew report of the ECO layout (pin, limit, slew, slack lines),
# finds the net of every data pin over its limit and prints its driver as a
# line of the gate change's repair list. Drivers already in the list are left
# out, and clock pins (limit 40 ps) are reported apart.

import argparse
import re
import sys
from pathlib import Path

import eco_cones
from eco_cones import DIRECTIONS, Netlist

LINE = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\(VIOLATED\)")


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--repair", type=Path, help="repair list whose drivers are left out")
    arguments = parser.parse_args()

    functions, directions = eco_cones.read_cells()
    DIRECTIONS.update(directions)
    netlist = Netlist(arguments.netlist, functions, directions)
    listed = set()
    if arguments.repair and arguments.repair.exists():
        listed = {line.split()[1] for line in arguments.repair.read_text().splitlines()
                  if line.split("#")[0].split()[:1] == ["buffer"]}

    violations = [LINE.match(line) for line in arguments.report.read_text().splitlines()]
    violations = [match for match in violations if match]
    if not violations:
        print(f"eco_slow_drivers: no slew violation in {arguments.report}", file=sys.stderr)
        return 0
    drivers = {}
    clocks = []
    for match in violations:
        pin, limit, slew = match.group(1), float(match.group(2)), float(match.group(3))
        if limit < 0.05 or 39 < limit < 41:
            clocks.append(pin)
            continue
        instance, port = pin.rsplit("/", 1)
        if instance not in netlist.cells:
            sys.exit(f"eco_slow_drivers: no cell {instance} in {arguments.netlist}")
        net = netlist.cells[instance][1].get(port)
        if net is None or net not in netlist.driver:
            sys.exit(f"eco_slow_drivers: no driven net on {pin}")
        driver = "/".join(netlist.driver[net])
        drivers[driver] = max(drivers.get(driver, 0.0), slew)
    for driver, slew in sorted(drivers.items(), key=lambda item: -item[1]):
        if driver not in listed:
            print(f"buffer {driver}")
    if clocks:
        print(f"eco_slow_drivers: {len(set(clocks))} clock pins over their limit, first {clocks[0]}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
