#!/usr/bin/env python3
# ==============================================================================
# check_derates.py
# Aging derates and slew limits in both modes
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import layout_files as layout

CELL_DERATES  = {"late": 1.092, "early": 0.95}
MACRO_DERATES = {"late": 1.144, "early": 0.90}
NET_DERATES   = {"late": 1.05, "early": 0.95}
DATA_SLEW_PS  = 70.0
CLOCK_SLEW_PS = 40.0
MACRO_CELL    = re.compile(r"^fakeregfile_")
TOLERANCE     = 1e-4
RATIO_TOLERANCE = 2e-3
TCL_SCRIPT    = Path(__file__).with_name("check_derates.tcl")


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<32} {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1


# ------------------------------------------------------------------------------
# Derates written back by the timer
# ------------------------------------------------------------------------------

def read_applied(path):
    """Derates by scope, and the slew limits, from the SDC that the timer wrote."""
    derates = {}
    limits = {"design": None, "clock": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "set_timing_derate":
            scope = ("global", None)
            target = re.search(r"\[get_(lib_cells|cells|nets) \{(.+)\}\]", line)
            if target:
                scope = (target.group(1), target.group(2))
            flags = set(re.findall(r"-(\w+)", line.split("[")[0]))
            value = float(re.findall(r"\s(\d+\.\d+)", line.split("[")[0])[-1])
            # The timer writes equal global cell and net derates as one line
            # without a delay type.
            types = flags & {"cell_delay", "cell_check", "net_delay"} or {"cell_delay", "net_delay"}
            paths = flags & {"clock", "data"} or {"clock", "data"}
            edges = flags & {"rise", "fall"} or {"rise", "fall"}
            sides = flags & {"early", "late"}
            if len(sides) != 1:
                raise layout.LayoutError(f"unread derate line: {line}")
            side = sides.pop()
            for kind in types:
                for path_kind in paths:
                    for edge in edges:
                        derates.setdefault(scope, {})[(kind, path_kind, edge, side)] = value
        elif words[0] == "set_max_transition":
            value = float(re.findall(r"\s(\d+\.\d+)", line)[0])
            clock = re.search(r"\[get_clocks \{(.+)\}\]", line)
            if "[current_design]" in line:
                limits["design"] = value
            elif clock and ("-clock_path" in line or "_path" not in line):
                limits["clock"][clock.group(1)] = value
    return derates, limits


def applied(derates, scopes, kind, side):
    """Every factor that the timer can take for one kind and side, over clock and data, rise and fall."""
    values = set()
    for path_kind in ("clock", "data"):
        for edge in ("rise", "fall"):
            key = (kind, path_kind, edge, side)
            value = 1.0
            for scope in scopes:
                if key in derates.get(scope, {}):
                    value = derates[scope][key]
                    break
            values.add(value)
    return values


def read_blocks(text):
    blocks = {}
    current = None
    for line in text.splitlines():
        if line.startswith("begin "):
            current = tuple(line.split()[1:])
            blocks[current] = []
        elif line == "end":
            current = None
        elif current:
            blocks[current].append(line)
    return blocks


def read_arrivals(lines):
    arrivals = {}
    for line in lines:
        name, pin, values = (part.strip() for part in line.split("|"))
        late, early = (float(value) for value in values.split())
        arrivals[name] = (pin, late, early)
    return arrivals


# ------------------------------------------------------------------------------
# One mode
# ------------------------------------------------------------------------------

def check_mode(checker, args, mode, sdc):
    with tempfile.TemporaryDirectory() as folder:
        applied_sdc = Path(folder) / "applied.sdc"
        env = dict(os.environ,
                   PLATFORM_DIR=str(args.platform),
                   LAYOUT_DEF=str(Path(args.def_file).resolve()),
                   LAYOUT_CORNERS="slow",
                   LIBRARY_COPIES=str(Path(folder) / "libraries"),
                   CHECK_SDC=str(Path(sdc).resolve()),
                   APPLIED_SDC=str(applied_sdc))
        command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(TCL_SCRIPT)]
        result = subprocess.run(command, env=env, capture_output=True, text=True)
        if result.returncode != 0:
            tail = (result.stdout + result.stderr).strip().splitlines()[-1:]
            raise layout.LayoutError(f"timer ended with {result.returncode}: {' '.join(tail)}")
        derates, limits = read_applied(applied_sdc)
    blocks = read_blocks(result.stdout)

    # Instances by library cell
    cells = macros = untimed = 0
    wrong_cells = {"late": [], "early": []}
    wrong_macros = {"late": [], "early": []}
    for line in blocks.get(("cells",), []):
        master, library_cell, count = line.split()
        if library_cell == "-":
            untimed += int(count)
            continue
        scopes = [("lib_cells", library_cell), ("global", None)]
        is_macro = bool(MACRO_CELL.match(master))
        expected = MACRO_DERATES if is_macro else CELL_DERATES
        wrong = wrong_macros if is_macro else wrong_cells
        if is_macro:
            macros += int(count)
        else:
            cells += int(count)
        for side, value in expected.items():
            found = applied(derates, scopes, "cell_delay", side)
            if any(abs(factor - value) > TOLERANCE for factor in found):
                wrong[side].append((int(count), master, sorted(found)))
    instance_scopes = [scope for scope in derates if scope[0] == "cells"]
    if not cells or not macros:
        raise layout.LayoutError("the timer listed no standard cells or no macros")

    for group, total, expected, wrong, extra in (
            ("cell", cells, CELL_DERATES, wrong_cells, f", {untimed} more without a timing view"),
            ("macro", macros, MACRO_DERATES, wrong_macros, "")):
        for side in ("late", "early"):
            faults = wrong[side]
            if group == "cell":
                faults = faults + [(1, f"instance {name}", "own") for _, name in instance_scopes]
            detail = f"{expected[side]} expected on {total} {group} instances{extra}"
            if faults:
                count = sum(fault[0] for fault in faults)
                detail += f"; {count} take another, first {faults[0][1]} {faults[0][2]}"
            checker.report(f"{mode} {group} {side} derate", not faults, detail)
    for side in ("late", "early"):
        found = applied(derates, [("global", None)], "net_delay", side)
        per_net = [name for kind, name in derates if kind == "nets"]
        good = all(abs(factor - NET_DERATES[side]) < TOLERANCE for factor in found) and not per_net
        checker.report(f"{mode} net {side} derate", good,
                       f"{sorted(found)} on every net, {len(per_net)} nets with their own")

    # Measured arcs
    if ("scan_en_free",) in blocks:
        print(f"note  {mode} probes timed with scan_en free, since no clock edge passes a clock gate "
              f"whose test enable is held at 1")
    derated = read_arrivals(blocks.get(("arrival", "derated"), []))
    nominal = read_arrivals(blocks.get(("arrival", "nominal"), []))
    if not derated or derated.keys() != nominal.keys():
        raise layout.LayoutError("the probe arrivals could not be read")
    driver = None
    for name in derated:
        kind, label = name.split(" ", 1)
        item = {"macro": f"{mode} {label} arc", "cell": f"{mode} register arc", "net": f"{mode} net delay"}[kind]
        pin, late, early = derated[name]
        _, nominal_late, nominal_early = nominal[name]
        if kind == "net":
            _, driver_late, driver_early = derated[driver]
            _, driver_nominal_late, driver_nominal_early = nominal[driver]
            late, early = late - driver_late, early - driver_early
            nominal_late, nominal_early = nominal_late - driver_nominal_late, nominal_early - driver_nominal_early
            expected = NET_DERATES
        else:
            expected = MACRO_DERATES if kind == "macro" else CELL_DERATES
            driver = name
        if not all(abs(value) < 1e20 for value in (late, early, nominal_late, nominal_early)):
            checker.report(item, False, f"{pin} has no clocked arrival in this mode")
            continue
        if nominal_late <= 0 or nominal_early <= 0:
            checker.report(item, False, f"no delay to measure at {pin}")
            continue
        ratios = (late / nominal_late, early / nominal_early)
        good = abs(ratios[0] - expected["late"]) < RATIO_TOLERANCE and abs(ratios[1] - expected["early"]) < RATIO_TOLERANCE
        checker.report(item, good,
                       f"{nominal_late:.2f} ps to {late:.2f} late (x{ratios[0]:.3f}), "
                       f"{nominal_early:.2f} to {early:.2f} early (x{ratios[1]:.3f}) at {pin}")

    # Slew limits
    clocks = sorted(limits["clock"].items())
    checker.report(f"{mode} data slew limit set", limits["design"] == DATA_SLEW_PS,
                   f"{limits['design']} ps on the design")
    checker.report(f"{mode} clock slew limit set",
                   bool(clocks) and all(value == CLOCK_SLEW_PS for _, value in clocks),
                   ", ".join(f"{clock} {value} ps" for clock, value in clocks) or "none")
    held = dict((line.split()[0], (line.split()[1], float(line.split()[2])))
                for line in blocks.get(("limits",), []))
    for kind in ("data", "clock"):
        if kind not in held:
            raise layout.LayoutError(f"no slew limit was read at a {kind} pin")
    net, value = held["data"]
    checker.report(f"{mode} data slew limit held", abs(value - DATA_SLEW_PS) < TOLERANCE,
                   f"{value:.1f} ps at the pins of net {net}")

    # The timer does not apply set_max_transition -clock_path, so clock pins
    # keep the design limit. The 40 ps clock limit is measured at every corner
    # by the clock report instead, and this line only states what is held.
    net, value = held["clock"]
    print(f"note  {mode} clock slew limit held by the timer: {value:.1f} ps at the pins of net {net}; "
          f"the {CLOCK_SLEW_PS:.0f} ps clock limit is measured by the clock report")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Derates and slew limits of both modes, as the timer applies them")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--shift-sdc", required=True, help="scan-shift constraints")
    parser.add_argument("--platform", default=str(layout.PLATFORM_DIR))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    checker = Checker()
    for mode, sdc in (("func", args.sdc), ("shift", args.shift_sdc)):
        try:
            if not Path(sdc).is_file() or not Path(args.def_file).is_file():
                raise layout.LayoutError(f"missing {sdc if not Path(sdc).is_file() else args.def_file}")
            check_mode(checker, args, mode, sdc)
        except (layout.LayoutError, OSError, ValueError, KeyError, IndexError) as error:
            checker.report(f"{mode} constraints", False, f"cannot read: {error}")

    print(f"check_derates: {checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
