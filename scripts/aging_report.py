#!/usr/bin/env python3
# ==============================================================================
# aging_report.py
# Aged and fresh slack, clock wire by layer
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import clock_report
import layout_files as layout

AGING          = 1.04
CORNERS        = ("slow", "fast")
MODES          = ("func", "shift")
CLOCK_PORTS    = ("clk", "ring_clk")
MACRO_PATTERN  = "*/fakeregfile_*"
TIMEOUT_S      = 1800
TCL_SCRIPT     = Path(__file__).with_name("aging_report.tcl")
PROCESSES      = {"slow": "SS", "fast": "FF"}
THRESHOLDS     = ("RVT", "LVT", "SLVT")
RELEASES       = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACROS         = ("fakeregfile_128x64", "fakeregfile_32x46")
GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Derates of the constraints
# ------------------------------------------------------------------------------

def read_derates(path):
    """Late and early factors of cells, macros and nets, as the long-life script sets them."""
    derates = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set_timing_derate\s+-(cell|net)_delay\s+-(late|early)\s+(\d+\.\d+)\s*(\[.*\])?\s*$",
                         line)
        if not match:
            if line.strip().startswith("set_timing_derate"):
                raise ReportError(f"unread derate line in {path}: {line.strip()}")
            continue
        kind, side, value, target = match.groups()
        if target and MACRO_PATTERN not in target:
            raise ReportError(f"derate on an unknown group in {path}: {line.strip()}")
        group = "macro" if target else kind
        derates[(group, side)] = float(value)
    needed = [(group, side) for group in ("cell", "macro", "net") for side in ("late", "early")]
    missing = [f"{group} {side}" for group, side in needed if (group, side) not in derates]
    if missing:
        raise ReportError(f"{path} sets no derate for {', '.join(missing)}")
    return derates


# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

def kit_views(platform, corner, folder):
    """LEF files, and the Liberty files of one corner in reading order.

    RVT is read first so that it sets the units, and the macro views last,
    because they are in ns and pF. The clock gates' falling arc holds a
    condition that the timer takes as false once the test enable is held at
    1, which leaves every register behind a gate unclocked in shift mode. The
    sequential views are therefore read from run-time copies without it."""
    platform = Path(platform)
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in MACROS]

    libraries = []
    for vt in THRESHOLDS:
        for group, release in RELEASES.items():
            found = sorted((platform / "lib" / "NLDM").glob(
                f"asap7sc7p5t_{group}_{vt}_{PROCESSES[corner]}_nldm_{release}.lib*"))
            if len(found) != 1:
                raise ReportError(f"no single {group} {vt} Liberty file at {corner} in {platform}")
            if group == "SEQ":
                text = found[0].read_text()
                text, count = GATE_CONDITION.subn(r"\1", text)
                if count == 0 or count != text.count("cell (ICG"):
                    raise ReportError(f"{found[0].name}: {count} clock gate conditions taken out, "
                                      f"{text.count('cell (ICG')} clock gates")
                Path(folder).mkdir(parents=True, exist_ok=True)
                copy = Path(folder) / found[0].name
                copy.write_text(text)
                found = [copy]
            libraries.append(found[0])
    libraries += [platform / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]
    for path in lefs + libraries:
        if not path.is_file():
            raise ReportError(f"no kit file {path}")
    return lefs, libraries


# ------------------------------------------------------------------------------
# Timing sessions, one a mode and corner
# ------------------------------------------------------------------------------

def run_session(args, mode, sdc, corner, fresh):
    lefs, libraries = kit_views(args.platform, corner, Path(args.logs) / "liberty")
    env = dict(os.environ,
               PLATFORM_DIR=str(args.platform),
               REPORT_DEF=str(Path(args.def_file).resolve()),
               REPORT_CORNER=corner,
               REPORT_LEFS=" ".join(str(path) for path in lefs),
               REPORT_LIBERTY=" ".join(str(path) for path in libraries),
               REPORT_SDC=str(Path(sdc).resolve()),
               REPORT_SPEF=str(Path(args.spef[corner]).resolve()),
               REPORT_FRESH_CELL=f"{fresh['cell']:.4f}",
               REPORT_FRESH_MACRO=f"{fresh['macro']:.4f}")
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(TCL_SCRIPT)]
    log = Path(args.logs) / f"aging_report_{mode}_{corner}.log"
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise ReportError(f"timing of {mode} at {corner} ran past {TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ReportError(f"timing of {mode} at {corner} ended with {result.returncode}, see {log}")

    found = {}
    for line in result.stdout.splitlines():
        if not line.startswith("slack "):
            continue
        words = line.split()
        if len(words) != 7:
            raise ReportError(f"unread line in {log}: {line}")
        _, label, delay, slack, on_macro, start, end = words
        found[(label, delay)] = (float(slack), on_macro == "1", start, end)
    wanted = {(label, delay) for label in ("aged", "fresh") for delay in ("max", "min")}
    if set(found) != wanted:
        raise ReportError(f"timing of {mode} at {corner} gave {sorted(found)}, see {log}")
    return found


# ------------------------------------------------------------------------------
# Report file
# ------------------------------------------------------------------------------

def write_report(path, args, derates, fresh, slacks, wires, metals):
    lengths, unrouted, low, counts = wires
    spef = ", ".join(f"{corner} {args.spef[corner]}" for corner in CORNERS)
    lines = [
        "Aged slack and clock wire report of bpe",
        "",
        "Generated by scripts/aging_report.py from the files below. Do not edit.",
        "",
        f"Layout        {args.def_file}",
        f"Parasitics    {spef}",
        f"Constraints   func {args.sdc}, shift {args.shift_sdc}",
        f"Derates       {args.long_life}",
        f"Liberty       {args.platform}/lib/NLDM, the sequential cells from copies in {Path(args.logs) / 'liberty'}",
        "              without the condition on the clock gates' falling arc, which leaves the registers",
        "              behind a gate unclocked while the test enable is held at 1",
        "",
        "1. Derates",
        "",
        "Aged timing takes the derates of the constraints, as sign-off does. Fresh timing divides each",
        f"late cell derate by the aging factor of {AGING:.2f} and keeps the rest, so it holds the OCV",
        "derates alone.",
        "",
        f"{'Group':<8} {'Aged late':>10} {'Fresh late':>11} {'Early':>7}",
    ]
    for group in ("cell", "macro", "net"):
        late = derates[(group, "late")]
        lines.append(f"{group:<8} {late:>10.3f} {fresh.get(group, late):>11.3f} {derates[(group, 'early')]:>7.3f}")

    lines += ["", "2. Worst slack", "",
              "Each figure is the worst over every path group of the mode, in ps. Cost is the aged slack",
              "less the fresh one. The macros have a typical timing view only, so every figure is an",
              "estimate, and a path through a macro is marked *.", "",
              f"{'Mode':<6} {'Corner':<7} {'Setup aged':>11} {'fresh':>8} {'cost':>7} "
              f"{'Hold aged':>10} {'fresh':>8} {'cost':>7}"]
    for mode in MODES:
        for corner in CORNERS:
            found = slacks[(mode, corner)]
            cells = []
            for delay in ("max", "min"):
                aged, fresh_slack = found[("aged", delay)], found[("fresh", delay)]
                cells.append(f"{aged[0]:>{10 if delay == 'max' else 9}.1f}{'*' if aged[1] else ' '}"
                             f"{fresh_slack[0]:>7.1f}{'*' if fresh_slack[1] else ' '}"
                             f"{aged[0] - fresh_slack[0]:>7.1f}")
            lines.append(f"{mode:<6} {corner:<7} " + " ".join(cells))

    lines += ["", "The worst aged paths are given in the following table.", "",
              f"{'Mode':<6} {'Corner':<7} {'Check':<6} Startpoint -> endpoint"]
    for mode in MODES:
        for corner in CORNERS:
            for delay, check in (("max", "setup"), ("min", "hold")):
                _, _, start, end = slacks[(mode, corner)][("aged", delay)]
                lines.append(f"{mode:<6} {corner:<7} {check:<6} {start} -> {end}")

    columns = [(clock, kind) for clock in CLOCK_PORTS for kind in ("trunk", "leaf")]
    lines += ["", "3. Clock wire length by layer", "",
              "Trunk nets lie above the last buffer stage: a clock buffer or inverter lies below them,",
              "directly or behind a clock gate. Leaf nets run from the last buffer or gate to the clock",
              "pins of registers and macros. Lengths are in um, from the routed DEF.", "",
              f"{'Layer':<6}" + "".join(f"{clock + ' ' + kind:>16}" for clock, kind in columns)]
    for layer in metals:
        lines.append(f"{layer:<6}" + "".join(f"{lengths.get((clock, kind, layer), 0.0):>16.1f}"
                                             for clock, kind in columns))
    lines.append(f"{'Total':<6}" + "".join(f"{sum(v for k, v in lengths.items() if k[:2] == column):>16.1f}"
                                           for column in columns))
    lines.append(f"{'Nets':<6}" + "".join(f"{counts.get(column, 0):>16d}" for column in columns))

    lowest = clock_report.TRUNK_LAYERS[0]
    lines += ["", f"Trunk wire below {lowest} that lies more than {args.pin_access_um:.1f} um from a pin shape of "
              f"its net, or", f"from the hookup between two pin shapes at most {clock_report.HOOKUP_UM:.1f} um "
              "apart, is given in the following table.", "",
              f"{'Clock':<9} {'Pieces':>6} {'Wire (um)':>10} {'Unrouted nets':>14}"]
    for clock in CLOCK_PORTS:
        found = low.get(clock, [])
        length = sum(box[2] - box[0] + box[3] - box[1] for _, kind, _, box in found if kind == "wire")
        missing = len(unrouted.get((clock, "trunk"), [])) + len(unrouted.get((clock, "leaf"), []))
        lines.append(f"{clock:<9} {len(found):>6} {length:>10.1f} {missing:>14}")
    for clock in CLOCK_PORTS:
        for name, kind, layer, box in low.get(clock, [])[:10]:
            lines.append(f"  {clock:<9} {name:<28} {kind:<6} {layer:<3} "
                         + " ".join(f"{value:.3f}" for value in box))

    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Aged and fresh worst slack, and clock wire length by layer")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--shift-sdc", required=True, help="scan-shift constraints")
    parser.add_argument("--long-life", required=True, help="script of the long-life derates")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of each corner")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--logs", help="folder of the timer logs; the report's own by default")
    parser.add_argument("--pin-access-um", type=float, default=clock_report.PIN_ACCESS_UM)
    parser.add_argument("--platform", default=str(layout.PLATFORM_DIR))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pairs = [entry.split("=", 1) for entry in args.spef]
    if any(len(pair) != 2 for pair in pairs) or {pair[0] for pair in pairs} != set(CORNERS):
        parser.error(f"--spef needs CORNER=FILE for each corner of {', '.join(CORNERS)}")
    args.spef = dict(pairs)
    for path in [args.def_file, args.sdc, args.shift_sdc, args.long_life, *args.spef.values()]:
        if not Path(path).is_file():
            parser.error(f"no file {path}")
    args.logs = args.logs or str(Path(args.report).parent)
    Path(args.report).unlink(missing_ok=True)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.logs).mkdir(parents=True, exist_ok=True)

    try:
        derates = read_derates(args.long_life)
        fresh = {group: round(derates[(group, "late")] / AGING, 4) for group in ("cell", "macro")}
        print(f"fresh late derates: cell {fresh['cell']}, macro {fresh['macro']}")

        slacks = {}
        for mode, sdc in (("func", args.sdc), ("shift", args.shift_sdc)):
            for corner in CORNERS:
                slacks[(mode, corner)] = run_session(args, mode, sdc, corner, fresh)
                for delay in ("max", "min"):
                    aged, fresh_slack = slacks[(mode, corner)][("aged", delay)], slacks[(mode, corner)][("fresh", delay)]
                    print(f"{mode:<6} {corner:<5} {delay}: aged {aged[0]:.1f} ps, fresh {fresh_slack[0]:.1f} ps")

        library = layout.read_lefs(layout.kit_lefs(args.platform))
        design = layout.read_def(args.def_file)
        wires = clock_report.clock_wires(design, library, CLOCK_PORTS, args.pin_access_um)
        counts = wires[3]
        bare = [clock for clock in CLOCK_PORTS if not counts.get((clock, "trunk")) and not counts.get((clock, "leaf"))]
        if bare:
            raise ReportError(f"no clock net of {', '.join(bare)} was found in the DEF")
        metals = [name for name in library["metals"] if re.match(r"^M\d+$", name)]
    except (ReportError, layout.LayoutError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"aging_report: FAIL, {error}")
        sys.exit(1)

    write_report(args.report, args, derates, fresh, slacks, wires, metals)
    print(f"report written to {args.report}")


if __name__ == "__main__":
    main()
