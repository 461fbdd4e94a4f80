#!/usr/bin/env python3
# ==============================================================================
# check_timing_view.py
# Liberty views against the routed block, port by port
# ==============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

OPTIMISM_PS  = 2.0
PESSIMISM_PS = 15.0
CORNERS      = ("slow", "fast")
RULES        = ("none", "aged")
DELAYS       = ("max", "min")
INTERFACES   = {
    "event_inputs":   "input",
    "event_outputs":  "output",
    "update_outputs": "output",
    "ring_inputs":    "input",
    "ring_outputs":   "output",
}
FIGURE_NAMES = {
    ("input", "max"):  "setup",
    ("input", "min"):  "hold",
    ("output", "max"): "clock to output, late",
    ("output", "min"): "clock to output, early",
}


class FigureError(Exception):
    pass


def read_figures(path):
    """{(rule, interface, port, delay): (value or None, estimate)} from one timer session."""
    if not Path(path).is_file():
        raise FigureError(f"no figures file {path}")
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if len(words) != 6 or words[0] not in RULES or words[1] not in INTERFACES or words[3] not in DELAYS:
            raise FigureError(f"{path}:{number}: unread line '{line}'")
        rule, interface, port, delay, value, estimate = words
        try:
            figure = None if value == "none" else float(value)
        except ValueError:
            raise FigureError(f"{path}:{number}: unread figure '{value}'")
        figures[(rule, interface, port, delay)] = (figure, estimate == "1")
    for rule in RULES:
        if not any(key[0] == rule for key in figures):
            raise FigureError(f"{path} holds no figures with derates {rule}")
    return figures


def pessimism(interface, delay, flat, model):
    """How far the view errs on the safe side; an early clock-to-output is safe when smaller."""
    if INTERFACES[interface] == "output" and delay == "min":
        return flat - model
    return model - flat


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(block, abstract, optimism_ps, pessimism_ps):
    """Rows of both rules, and the faults found, for one corner.

    Without derates every figure is held to the tolerance. With the long-life
    derates only the outputs are, since the view's input checks take no
    derate, and the inputs give the margins for the notes instead."""
    faults = []
    rows = []
    for key in sorted(set(block) | set(abstract)):
        rule, interface, port, delay = key
        if key not in block or key not in abstract:
            faults.append(f"{port} {delay} ({rule}): only in the {'view' if key in abstract else 'block'}")
            continue
        flat, model = block[key][0], abstract[key][0]
        estimate = block.get(("none",) + key[1:], (None, False))[1]
        if flat is None and model is None:
            rows.append((key, None, None, estimate))
            continue
        if flat is None or model is None:
            faults.append(f"{port} {delay} ({rule}): no figure in the {'block' if flat is None else 'view'}")
            continue
        rows.append((key, flat, model, estimate))
        if rule == "aged" and INTERFACES[interface] == "input":
            continue
        error = pessimism(interface, delay, flat, model)
        if not -optimism_ps <= error <= pessimism_ps:
            faults.append(f"{port} {delay} ({rule}): view {model:.2f} ps, block {flat:.2f} ps, "
                          f"{abs(error):.2f} ps {'pessimistic' if error > 0 else 'optimistic'}")

    # Each interface needs a figure of each kind, or a broken session could pass.
    for rule in RULES:
        for interface in INTERFACES:
            for delay in DELAYS:
                if not any(key[0] == rule and key[1] == interface and key[3] == delay and flat is not None
                           for key, flat, _, _ in rows):
                    faults.append(f"{interface}: no {delay} figure ({rule})")
    return rows, faults


# ------------------------------------------------------------------------------
# Report tables
# ------------------------------------------------------------------------------

def agreement(corner, rows, rule):
    lines = []
    groups = defaultdict(list)
    for (row_rule, interface, port, delay), flat, model, estimate in rows:
        if row_rule == rule and flat is not None:
            groups[(interface, delay)].append((pessimism(interface, delay, flat, model), port, flat, estimate))
    for interface, direction in INTERFACES.items():
        if rule == "aged" and direction == "input":
            continue
        for delay in DELAYS:
            entries = groups.get((interface, delay), [])
            if not entries:
                continue
            worst = max(entries, key=lambda entry: entry[2])
            safe = max(entries)
            unsafe = min(entries)
            marked = sum(1 for entry in entries if entry[3])
            lines.append(f"{corner:<6} {interface:<15} {FIGURE_NAMES[(direction, delay)]:<23} {len(entries):>5} "
                         f"{marked:>4} {worst[2]:>8.1f}{'*' if worst[3] else ' '} {worst[1]:<18} "
                         f"{max(safe[0], 0.0) + 0.0:>6.2f} {max(-unsafe[0], 0.0) + 0.0:>6.2f}")
    return lines


def margins(corner, rows):
    """Largest rise of each input requirement under the long-life derates, which the view leaves out."""
    lines = []
    nominal = {key[1:]: flat for key, flat, _, _ in rows if key[0] == "none" and flat is not None}
    groups = defaultdict(list)
    for (rule, interface, port, delay), flat, model, _ in rows:
        if rule == "aged" and INTERFACES[interface] == "input" and flat is not None:
            groups[(interface, delay)].append((flat - model, port, nominal.get((interface, port, delay)), flat))
    for interface, direction in INTERFACES.items():
        for delay in DELAYS:
            entries = groups.get((interface, delay), [])
            if entries:
                rise, port, before, after = max(entries)
                lines.append(f"{corner:<6} {interface:<15} {FIGURE_NAMES[(direction, delay)]:<6} {rise:>8.1f}  "
                             f"{port:<18} {before:>8.1f} {after:>8.1f}")
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Port figures of the Liberty views against the routed block")
    parser.add_argument("--figures", required=True, help="folder of the timer sessions' figure files")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--optimism-ps", type=float, default=OPTIMISM_PS, help="largest error on the unsafe side")
    parser.add_argument("--pessimism-ps", type=float, default=PESSIMISM_PS, help="largest error on the safe side")
    args = parser.parse_args()

    folder = Path(args.figures)
    header = (f"{'Corner':<6} {'Interface':<15} {'Figure':<23} {'Ports':>5} {'Est':>4} {'Worst':>9} {'at':<18} "
              f"{'Pess.':>6} {'Opt.':>6}")
    plain = ["1. Views without derates", "",
             "Every port delay is zero and no port has a driver, so a setup or hold figure is the requirement",
             "at the input, and a clock-to-output figure the delay from the clock pin. Derates are off on both",
             f"sides. A view may err by at most {args.pessimism_ps:.1f} ps on the safe side (Pess.) and "
             f"{args.optimism_ps:.1f} ps on the unsafe side",
             "(Opt.). Worst is the largest figure of the group. Est counts the figures whose worst path in the",
             "block passes a macro (marked *), which are estimates, because the macros have a typical view only.",
             "Figures are in ps.", "", header]
    aged = ["2. Outputs under the long-life derates", "",
            "The block is timed with the derates of its constraints, and the view as one cell with the same",
            "cell derates, held to the same tolerance.", "", header]
    inputs = ["3. Input margins under the long-life derates", "",
              "The view's setup and hold arcs take no derate. Rise is the largest increase of a requirement of",
              "the block under the derates of its constraints over the view's figure, in ps.", "",
              f"{'Corner':<6} {'Interface':<15} {'Check':<6} {'Rise':>8}  {'at':<18} {'Before':>8} {'After':>8}"]
    failed = 0
    for corner in CORNERS:
        try:
            block = read_figures(folder / f"block_{corner}.txt")
            abstract = read_figures(folder / f"abstract_{corner}.txt")
            rows, faults = compare(block, abstract, args.optimism_ps, args.pessimism_ps)
        except FigureError as error:
            rows, faults = [], [str(error)]
        plain += agreement(corner, rows, "none")
        aged += agreement(corner, rows, "aged")
        inputs += margins(corner, rows)
        unpaired = sum(1 for row in rows if row[1] is None)
        if unpaired:
            plain.append(f"{corner:<6} {unpaired} port figures have no path in the block or the view")
        for fault in faults:
            print(f"FAIL  {corner:<6} {fault}")
        failed += len(faults)
        print(f"{'FAIL' if faults else 'PASS'}  {corner:<6} {len(rows)} figures, {len(faults)} faults")

    lines = ["Liberty views against the routed block", ""] + plain + [""] + aged + [""] + inputs
    lines += ["", f"Result: {'FAIL' if failed else 'PASS'}, {failed} faults"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"report written to {args.report}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
