#!/usr/bin/env python3
# ==============================================================================
# clock_report.py
# Clock tree, aged slack and clock wire report
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import layout_files as layout

SKEW_LIMIT_PS      = 80.0
INSERTION_LIMIT_PS = 350.0
LATEST_PIN_AIM_PS  = 325.0
CLOCK_SLEW_PS      = 40.0
TRUNK_LAYERS       = ("M5", "M7")
PIN_ACCESS_UM      = 1.0
HOOKUP_UM          = 3.0
CLOCK_PORTS        = ("clk", "ring_clk")
CORNERS            = ("slow", "fast")
PASS_THROUGH       = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE         = re.compile(r"^ICG")
TCL_SCRIPT         = Path(__file__).with_name("clock_report.tcl")


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<30} {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name:<30} {detail}")


# ------------------------------------------------------------------------------
# Clock nets and their wires
# ------------------------------------------------------------------------------

def clock_tree(design, library, port):
    """Every net of one clock's tree, marked trunk when a buffer or inverter lies below it.

    A net that feeds a clock gate is trunk when the gate's own net has a
    buffer below it, and leaf when the gate drives the clock pins alone."""
    if port not in design["pins"] or not design["pins"][port]["net"]:
        raise layout.LayoutError(f"clock port {port} is not in the DEF")
    net_of = {}
    for name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            net_of[(owner, pin)] = name

    buffered = {}
    gated = {}
    waiting = [design["pins"][port]["net"]]
    while waiting:
        name = waiting.pop()
        if name in buffered:
            continue
        buffered[name] = False
        gated[name] = []
        for owner, pin in design["nets"][name]["connections"]:
            if owner == "PIN":
                continue
            cell = design["components"][owner]["master"]
            master = library["masters"].get(cell)
            if master is None:
                raise layout.LayoutError(f"no LEF master {cell} for {owner}")
            gate = CLOCK_GATE.match(cell) and pin == "CLK"
            driver = PASS_THROUGH.match(cell) and master["pins"].get(pin, {}).get("direction") == "INPUT"
            if not (gate or driver):
                continue
            buffered[name] = buffered[name] or bool(driver)
            for output, entry in master["pins"].items():
                if entry["direction"] == "OUTPUT" and (owner, output) in net_of:
                    waiting.append(net_of[(owner, output)])
                    if gate:
                        gated[name].append(net_of[(owner, output)])

    kinds = {}

    def trunk(name):
        if name not in kinds:
            kinds[name] = buffered[name] or any(trunk(child) for child in gated[name])
        return kinds[name]

    return {name: "trunk" if trunk(name) else "leaf" for name in buffered}


def pin_shapes(design, library, net):
    shapes = []
    dbu = design["dbu"]
    for owner, pin in net["connections"]:
        if owner == "PIN":
            port = design["pins"][pin]
            shapes += [layout.port_box(port, shape)[1:] for shape in port["shapes"]]
            continue
        component = design["components"][owner]
        master = library["masters"][component["master"]]
        for shape in master["pins"][pin]["shapes"]:
            shapes.append(layout.transform(shape[1:], (component["x"], component["y"]),
                                           component["orient"], master["size"], dbu))
    return shapes


def hookups(shapes, span):
    """Boxes spanned by two pin shapes of one net that lie at most span apart."""
    boxes = []
    for index, first in enumerate(shapes):
        for second in shapes[index + 1:]:
            box = (min(first[0], second[0]), min(first[1], second[1]),
                   max(first[2], second[2]), max(first[3], second[3]))
            gap_x = max(0, max(first[0], second[0]) - min(first[2], second[2]))
            gap_y = max(0, max(first[1], second[1]) - min(first[3], second[3]))
            if gap_x + gap_y <= span:
                boxes.append(box)
    return boxes


def within(box, shapes, reach):
    return any(box[0] >= x1 - reach and box[1] >= y1 - reach and box[2] <= x2 + reach and box[3] <= y2 + reach
               for x1, y1, x2, y2 in shapes)


def clock_wires(design, library, ports, pin_access_um, hookup_um=HOOKUP_UM):
    """Wire length by clock, kind and layer, the unrouted nets and the low trunk wires."""
    metals = library["metals"]
    lowest = metals.index(TRUNK_LAYERS[0])
    vias = layout.via_metals(library, design)
    reach = round(pin_access_um * design["dbu"])
    span = round(hookup_um * design["dbu"])
    lengths = defaultdict(float)
    unrouted = defaultdict(list)
    low = defaultdict(list)
    counts = defaultdict(int)
    for port in ports:
        for name, kind in sorted(clock_tree(design, library, port).items()):
            counts[(port, kind)] += 1
            net = design["nets"][name]
            elements = []
            for path in net["paths"]:
                elements += layout.wire_elements(path, name, vias)
            if not any(element[0] == "wire" for element in elements):
                unrouted[(port, kind)].append(name)
                continue
            shapes = pin_shapes(design, library, net) if kind == "trunk" else []
            spans = hookups(shapes, span)
            for element, layer, box in elements:
                if element == "wire":
                    lengths[(port, kind, layer)] += (box[2] - box[0] + box[3] - box[1]) / design["dbu"]
                if kind == "trunk" and metals.index(layer) < lowest and not within(box, shapes, reach) \
                        and not within(box, spans, reach):
                    low[port].append((name, element, layer, tuple(value / design["dbu"] for value in box)))
    return lengths, unrouted, low, counts


# ------------------------------------------------------------------------------
# Timing runs
# ------------------------------------------------------------------------------

def run_timing(args, mode, sdc, latency):
    env = dict(os.environ,
               PLATFORM_DIR=str(args.platform),
               LAYOUT_DEF=str(Path(args.def_file).resolve()),
               LAYOUT_CORNERS=" ".join(CORNERS),
               LIBRARY_COPIES=str(Path(args.report).resolve().parent / "libraries"),
               REPORT_SDC=str(Path(sdc).resolve()),
               REPORT_SPEF=" ".join(f"{corner} {Path(path).resolve()}" for corner, path in args.spef.items()),
               REPORT_CLOCKS=" ".join(args.clocks),
               REPORT_LATENCY="1" if latency else "0")
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(TCL_SCRIPT)]
    log = Path(args.report).with_name(f"clock_report_{mode}.log")
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise layout.LayoutError(f"timing run of mode {mode} ended with {result.returncode}, see {log}")
    return read_blocks(result.stdout)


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


def worst_slack(lines):
    rows = []
    for line in lines:
        match = re.match(r"^(\S.*?)\s+(-?\d+\.\d+)$", line)
        if match and match.group(1) != "Group":
            rows.append((float(match.group(2)), match.group(1)))
    if not rows:
        raise layout.LayoutError("a slack table has no group")
    return min(rows)


def latency(lines):
    text = "\n".join(lines)
    rise = text.split("rise -> rise", 1)[-1].split("fall -> fall", 1)[0]
    span = re.search(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) latency$", rise, re.M)
    skew = re.search(r"^\s*(-?\d+\.\d+) skew$", rise, re.M)
    pins = re.findall(r"network latency (\S+)$", rise, re.M)
    if "rise -> rise" not in text or not span or not skew or len(pins) < 2:
        raise layout.LayoutError("a clock latency report could not be read")
    return float(span.group(1)), float(span.group(2)), float(skew.group(1)), pins[1]


# ------------------------------------------------------------------------------
# Report file
# ------------------------------------------------------------------------------

def write_report(path, args, latencies, slacks, slew, wires):
    lengths, unrouted, low, counts = wires
    lines = ["Clock and aged-slack report of bpe", "", f"DEF          {args.def_file}"]
    if not args.wires_only:
        extracted = ", ".join(f"{corner} {path}" for corner, path in args.spef.items())
        lines += [f"Parasitics   {extracted or 'estimated from placement'}",
                  f"Constraints  func {args.sdc}, shift {args.shift_sdc}"]
    sections = []

    if latencies:
        table = [f"{'Clock':<10} {'Corner':<7} {'Min (ps)':>9} {'Max (ps)':>9} {'Skew (ps)':>10}  Latest pin"]
        for clock in args.clocks:
            for corner in CORNERS:
                if (clock, corner) in latencies:
                    early, late, skew, pin = latencies[(clock, corner)]
                    table.append(f"{clock:<10} {corner:<7} {early:>9.1f} {late:>9.1f} {skew:>10.1f}  {pin}")
        if slew:
            table += ["", f"Worst clock-network slew, every pin of the tree, over both corners: "
                      f"{slew[0]:.1f} ps at {slew[1]}"]
        sections.append(("Clock latency at the clock pins of registers and macros, rising edge, without derates",
                         table))

    if slacks:
        table = ["The macros have typical timing views only, so these figures are estimates.", "",
                 f"{'Mode':<7} {'Corner':<7} {'Setup (ps)':>11} {'Hold (ps)':>10}"]
        for mode in ("func", "shift"):
            for corner in CORNERS:
                setup = slacks.get((mode, corner, "max"))
                hold = slacks.get((mode, corner, "min"))
                if setup and hold:
                    table.append(f"{mode:<7} {corner:<7} {setup[0]:>11.1f} {hold[0]:>10.1f}")
        sections.append(("Aged worst slack, with the derates of the constraints", table))

    if counts:
        layers = sorted({key[2] for key in lengths}, key=lambda name: int(name[1:]))
        columns = [(clock, kind) for clock in args.clocks for kind in ("trunk", "leaf")]
        table = ["Trunk nets have a clock buffer or inverter below them, directly or behind a clock gate. "
                 "Leaf nets reach", "clock pins and gates without one.", "",
                 f"{'Layer':<6}" + "".join(f"{clock + ' ' + kind:>18}" for clock, kind in columns)]
        for layer in layers:
            table.append(f"{layer:<6}" + "".join(f"{lengths.get((clock, kind, layer), 0.0):>18.1f}"
                                                 for clock, kind in columns))
        table.append(f"{'Total':<6}" + "".join(f"{sum(v for k, v in lengths.items() if k[:2] == column):>18.1f}"
                                               for column in columns))
        table.append(f"{'Nets':<6}" + "".join(f"{counts.get(column, 0):>18d}" for column in columns))
        sections.append(("Clock wire length by layer (um)", table))

        table = [f"A wire, via or patch of a trunk net below {TRUNK_LAYERS[0]} counts as pin access when it lies "
                 f"within {args.pin_access_um:.1f} um",
                 f"of a pin shape of the same net, or of the box between two of its pin shapes that lie at most "
                 f"{HOOKUP_UM:.1f} um apart",
                 "(the hookup of a clock gate to the buffer placed beside it, or of the clock port to the root "
                 "buffer).", ""]
        for clock in args.clocks:
            found = low.get(clock, [])
            length = sum(b[2] - b[0] + b[3] - b[1] for _, kind, _, b in found if kind == "wire")
            table.append(f"{clock}: {len(found)} pieces, {length:.1f} um of wire, "
                         f"{len(unrouted.get((clock, 'trunk'), []))} unrouted trunk nets")
            for name, kind, layer, box in found[:20]:
                corners = " ".join(f"{value:.3f}" for value in box)
                table.append(f"  {name:<24} {kind:<6} {layer}  {corners}")
        sections.append((f"Trunk wire below {TRUNK_LAYERS[0]} beyond pin access", table))

    for number, (title, table) in enumerate(sections, start=1):
        lines += ["", f"{number}. {title}", ""] + table
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock latency, aged slack and clock wires of a layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with a built clock tree")
    parser.add_argument("--sdc", help="functional constraints")
    parser.add_argument("--shift-sdc", help="scan-shift constraints")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of one corner; placement estimate without them")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--wires-only", action="store_true", help="clock wires alone, without the timing runs")
    parser.add_argument("--low-nets", help="file to list the trunk nets with wire below the trunk layers")
    parser.add_argument("--net-slews", help="file to list the worst clock slew on the pins of each clock net")
    parser.add_argument("--clocks", nargs="+", default=list(CLOCK_PORTS))
    parser.add_argument("--pin-access-um", type=float, default=PIN_ACCESS_UM)
    parser.add_argument("--platform", default=str(layout.PLATFORM_DIR))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if not args.wires_only and not (args.sdc and args.shift_sdc):
        parser.error("the timing runs need --sdc and --shift-sdc")
    pairs = [entry.split("=", 1) for entry in args.spef]
    if any(len(pair) != 2 or pair[0] not in CORNERS for pair in pairs):
        parser.error(f"--spef takes CORNER=FILE with a corner of {', '.join(CORNERS)}")
    args.spef = dict(pairs)
    if args.spef and set(args.spef) != set(CORNERS):
        parser.error(f"--spef needs a file for each corner of {', '.join(CORNERS)}")
    for path in args.spef.values():
        if not Path(path).is_file():
            parser.error(f"no parasitics file {path}")

    checker = Checker()
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    latencies, slacks, slew = {}, {}, None
    lengths, unrouted, low, counts = {}, {}, {}, {}

    try:
        library = layout.read_lefs(layout.kit_lefs(args.platform))
        design = layout.read_def(args.def_file)
        lengths, unrouted, low, counts = clock_wires(design, library, args.clocks, args.pin_access_um)
    except (layout.LayoutError, KeyError, ValueError, IndexError) as error:
        checker.report("clock wires", False, f"cannot read the layout: {error}")
    else:
        if args.low_nets:
            names = sorted({piece[0] for clock in args.clocks for piece in low.get(clock, [])})
            Path(args.low_nets).write_text("".join(f"{name}\n" for name in names))
        for clock in args.clocks:
            missing = unrouted.get((clock, "trunk"), []) + unrouted.get((clock, "leaf"), [])
            checker.report(f"{clock} routed clock nets", not missing,
                           f"{counts.get((clock, 'trunk'), 0)} trunk and {counts.get((clock, 'leaf'), 0)} leaf nets, "
                           f"{len(missing)} without wires" + (f" ({missing[0]})" if missing else ""))
            found = low.get(clock, [])
            bare = unrouted.get((clock, "trunk"), [])
            length = sum(b[2] - b[0] + b[3] - b[1] for _, kind, _, b in found if kind == "wire")
            checker.report(f"{clock} trunk on {TRUNK_LAYERS[0]}-{TRUNK_LAYERS[1]}", not found and not bare,
                           f"{len(found)} pieces and {length:.1f} um of trunk below {TRUNK_LAYERS[0]} "
                           f"beyond {args.pin_access_um:.1f} um of a pin, {len(bare)} trunk nets without wires"
                           + (f", first on net {found[0][0]} {found[0][2]}" if found else ""))

    modes = [] if args.wires_only else [("func", args.sdc), ("shift", args.shift_sdc)]
    for mode, sdc in modes:
        try:
            blocks = run_timing(args, mode, sdc, latency=(mode == "func"))
            for corner in CORNERS:
                for delay, check in (("max", "setup"), ("min", "hold")):
                    slack, group = worst_slack(blocks.get(("slack", corner, delay), []))
                    slacks[(mode, corner, delay)] = (slack, group)
                    checker.note(f"aged {check} {mode} {corner}", f"{slack:.1f} ps worst, group {group}")
            if mode != "func":
                continue
            for clock in args.clocks:
                for corner in CORNERS:
                    early, late, skew, pin = latency(blocks.get(("latency", clock, corner), []))
                    latencies[(clock, corner)] = (early, late, skew, pin)
                    checker.report(f"{clock} skew {corner}", skew <= SKEW_LIMIT_PS,
                                   f"{skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f})")
                    checker.report(f"{clock} insertion {corner}", late <= INSERTION_LIMIT_PS,
                                   f"{late:.1f} ps at {pin} (limit {INSERTION_LIMIT_PS:.0f})")
                    if clock == "clk" and corner == "slow":
                        checker.report("clk latest pin slow, 2.0 aim", late <= LATEST_PIN_AIM_PS,
                                       f"{late:.1f} ps (aim {LATEST_PIN_AIM_PS:.0f})")
            slew_lines = blocks.get(("clock_slew",), [])
            match = re.match(r"^(\d+\.\d+) (\S+)$", slew_lines[0]) if slew_lines else None
            if not match:
                raise layout.LayoutError("the clock-network slew could not be read")
            slew = (float(match.group(1)), match.group(2))
            if args.net_slews:
                rows = [line.split() for line in blocks.get(("net_slew",), [])]
                if not rows or any(len(row) != 2 or not re.match(r"^\d+\.\d+$", row[0]) for row in rows):
                    raise layout.LayoutError("the clock slew of each net could not be read")
                header = (f"# Worst clock slew in ps on the Liberty clock pins of registers, gates and macros,\n"
                          f"# by net, of {args.def_file},\n"
                          f"# written by scripts/clock_report.py\n")
                Path(args.net_slews).write_text(header + "".join(f"{net} {value}\n" for value, net in
                                                                 sorted(rows, key=lambda row: row[1])))
            checker.report("clock-network slew", slew[0] <= CLOCK_SLEW_PS,
                           f"{slew[0]:.2f} ps at {slew[1]} (limit {CLOCK_SLEW_PS:.0f})")
        except (layout.LayoutError, OSError) as error:
            checker.report(f"timing {mode}", False, str(error))

    write_report(args.report, args, latencies, slacks, slew, (lengths, unrouted, low, counts))
    print(f"report written to {args.report}")
    print(f"clock_report: {checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
