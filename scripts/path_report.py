#!/usr/bin/env python3
# ==============================================================================
# path_report.py
# Tables of the worst paths of a routed layout
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import layout_files as layout

SESSIONS     = ("func_slow", "func_fast", "shift_slow", "shift_fast")
CHECKS       = ("setup", "hold")
PROCESS      = {"slow": "SS", "fast": "FF"}
NEAR_PS      = 50.0
BUFFER_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
MACRO_PART   = ".u_sram.u_macro"


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Timing report
# ------------------------------------------------------------------------------

NUMBER   = r"-?\d+\.\d+"
POINT    = re.compile(rf"^\s*((?:{NUMBER}|\d+)(?:\s+{NUMBER})*)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
NET      = re.compile(r"^\s+(\S+) \(net\)$")
TIMED    = re.compile(rf"^\s+(?:({NUMBER})\s+)?({NUMBER})\s+(?:[v^]\s+)?(.+?)$")
STEPS    = ("clock network delay (propagated)", "clock network delay (ideal)", "clock uncertainty",
            "clock reconvergence pessimism", "library setup time", "library hold time",
            "input external delay", "output external delay", "max_delay", "min_delay",
            "clock gating setup time", "clock gating hold time", "data arrival time",
            "data required time", "slack (MET)", "slack (VIOLATED)")
CLOCK    = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
HEADINGS = re.compile(r"^(Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|-+|\s*)$")


def read_paths(path):
    """Every path of a report_checks -format full report, with its points."""
    if not Path(path).is_file():
        raise ReportError(f"missing report {path}")
    paths = []
    current = None
    side = None
    waiting = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            name, kind = split_kind(line)
            current = {"startpoint": name, "endpoint": None, "group": None, "type": None,
                       "data": [], "capture": [], "steps": {}, "clocks": {}, "slack": None,
                       "start_kind": kind, "end_kind": ""}
            paths.append(current)
            side = "data"
            waiting = None if kind else "start_kind"
            continue
        if line.startswith("Missing endpoint: ") or line == "No paths found.":
            current = None
            continue
        if current is None:
            if HEADINGS.match(line):
                continue
            raise ReportError(f"{where}: line outside a path: {line.strip()}")
        if line.startswith("Endpoint: "):
            current["endpoint"], current["end_kind"] = split_kind(line)
            waiting = None if current["end_kind"] else "end_kind"
            continue
        if waiting and re.match(r"^\s+\(.*\)$", line):
            current[waiting] = line.strip()[1:-1]
            waiting = None
            continue
        waiting = None
        if line.startswith("Path Group: "):
            current["group"] = line.split(": ", 1)[1]
            continue
        if line.startswith("Path Type: "):
            current["type"] = line.split(": ", 1)[1]
            continue
        if HEADINGS.match(line) or NET.match(line):
            continue
        match = POINT.match(line)
        if match:
            numbers = match.group(1).split()
            point = {"edge": match.group(2), "pin": match.group(3), "cell": match.group(4),
                     "time": float(numbers[-1]), "delay": float(numbers[-2]) if len(numbers) > 1 else None,
                     "driver": len(numbers) == 5}
            if len(numbers) not in (1, 3, 5):
                raise ReportError(f"{where}: unread point: {line.strip()}")
            current[side].append(point)
            continue
        match = TIMED.match(line)
        if match:
            delay = float(match.group(1)) if match.group(1) else None
            time = float(match.group(2))
            text = match.group(3).strip()
            clock = CLOCK.match(text)
            if clock:
                key = "launch clock edge" if side == "data" else "capture clock edge"
                current["clocks"][key] = (clock.group(1), time)
                continue
            if text not in STEPS:
                raise ReportError(f"{where}: unread step: {line.strip()}")
            if text.startswith("clock network delay"):
                text = "launch clock" if side == "data" else "capture clock"
            elif text == "data arrival time":
                if side == "data":
                    side = "capture"
                    current["arrival"] = time
                continue
            elif text == "data required time":
                current["required"] = time
                continue
            elif text.startswith("slack"):
                current["slack"] = time
                continue
            current["steps"][text] = delay if delay is not None else time
            continue
        raise ReportError(f"{where}: unread line: {line.strip()}")
    for entry in paths:
        if entry["slack"] is None or not entry["data"] or entry["group"] is None:
            raise ReportError(f"{path}: path to {entry['endpoint']} is incomplete")
    return paths


def split_kind(line):
    """The name after Startpoint: or Endpoint:, and the kind in parentheses on the same line."""
    match = re.match(r"^\w+: (\S+)(?: \((.*)\))?$", line)
    if not match:
        raise ReportError(f"unread line: {line}")
    return match.group(1), match.group(2) or ""


def measure(entry):
    """Cell and wire delay, logic depth and buffers of a path's data part."""
    data = entry["data"]
    cell = sum(point["delay"] for point in data if point["driver"])
    wire = sum(point["delay"] for point in data[1:] if not point["driver"] and point["delay"] is not None)
    span = data[-1]["time"] - data[0]["time"] + (data[0]["delay"] if data[0]["driver"] else 0.0)
    if abs(cell + wire - span) > 0.002 * len(data) + 0.01:
        raise ReportError(f"path to {entry['endpoint']}: delays add to {cell + wire:.3f}, not {span:.3f}")
    start = instance_of(data[0]["pin"], data[0]["cell"])
    cells = []
    for point in data:
        name = instance_of(point["pin"], point["cell"])
        if point["driver"] and name != start and point["cell"] not in ("in", "out"):
            cells.append((name, point["cell"]))
    entry["points"] = data
    entry["cell_delay"] = cell
    entry["wire_delay"] = wire
    entry["depth"] = len(cells)
    entry["buffers"] = sum(1 for _, master in cells if BUFFER_CELLS.match(master))
    entry["launch_latency"] = entry["steps"].get("launch clock", 0.0)
    entry["capture_latency"] = entry["steps"].get("capture clock", 0.0)
    entry["clock_credit"] = entry["capture_latency"] - entry["launch_latency"] + \
        entry["steps"].get("clock reconvergence pessimism", 0.0)
    return entry


def instance_of(pin, cell):
    if cell in ("in", "out"):
        return pin
    return pin.rsplit("/", 1)[0]


# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

def pin_places(design, library):
    """A function giving the centre of an instance pin or port in microns."""
    dbu = design["dbu"]
    components = {name.replace("\\", ""): entry for name, entry in design["components"].items()}
    ports = {name.replace("\\", ""): entry for name, entry in design["pins"].items()}

    def place(pin, cell):
        if cell in ("in", "out"):
            if pin not in ports or ports[pin]["x"] is None:
                raise ReportError(f"port {pin} is not placed in the DEF")
            return ports[pin]["x"] / dbu, ports[pin]["y"] / dbu
        name, terminal = pin.rsplit("/", 1)
        if name not in components:
            raise ReportError(f"instance {name} is not in the DEF")
        component = components[name]
        if component["status"] == "UNPLACED":
            raise ReportError(f"instance {name} is not placed")
        master = library["masters"].get(component["master"])
        if master is None:
            raise ReportError(f"no LEF master {component['master']}")
        shapes = master["pins"].get(terminal, {}).get("shapes", [])
        if not shapes:
            raise ReportError(f"master {component['master']} has no pin {terminal}")
        boxes = [layout.transform(shape[1:], (component["x"], component["y"]), component["orient"],
                                  master["size"], dbu) for shape in shapes]
        x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x2, y2 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        return (x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu

    return place


def geometry(entry, place):
    """Bounding box, summed driver-to-load hops and the longest hop of a path."""
    points = entry["points"]
    spots = [place(point["pin"], point["cell"]) for point in points]
    xs = [spot[0] for spot in spots]
    ys = [spot[1] for spot in spots]
    hops = []
    for index in range(1, len(points)):
        if points[index - 1]["driver"] and not points[index]["driver"]:
            (x1, y1), (x2, y2) = spots[index - 1], spots[index]
            hops.append((abs(x2 - x1) + abs(y2 - y1), points[index - 1]["pin"], points[index]["pin"]))
    longest = max(hops) if hops else (0.0, "", "")
    entry["box"] = (min(xs), min(ys), max(xs), max(ys))
    entry["hops"] = sum(hop[0] for hop in hops)
    entry["longest_hop"] = longest[0]
    entry["longest_hop_pins"] = longest[1:]
    entry["spots"] = spots
    return entry


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def unit_of(name):
    match = re.match(r"^u_([a-z_]+?)(\d*)\.", name)
    return (match.group(1), match.group(2)) if match else ("", "")


def endpoint_class(pin):
    """The loop or interface of an endpoint, from its instance name alone."""
    name, _, terminal = pin.rpartition("/")
    if not name:
        return "port"
    unit, level = unit_of(name)
    if MACRO_PART in name:
        if terminal.startswith(("raddr", "ren")):
            return f"level-{level} macro read address"
        return f"level-{level} macro write"
    if unit == "bus_l":
        return f"bus register, level {level}"
    if unit == "level" and level in ("3", "4", "5"):
        if ".lane_result_q" in name or ".forward_sel_q" in name:
            return f"level-{level} update loop"
        if ".lane_read_q" in name:
            return f"level-{level} file read"
        return f"level-{level} file write"
    if unit == "level" and level in ("1", "2"):
        if ".read_addr_q" in name or ".read_en_q" in name:
            return f"level-{level} bank address"
        return f"level-{level} update"
    if unit == "ring":
        return "ring and crossings"
    return {"intake": "intake", "group_pipe": "group pipeline", "ctrl": "control"}.get(unit, "other")


def classify(entry):
    start = entry["startpoint"]
    end_pin = entry["points"][-1]["pin"]
    start_port = "port" in entry["start_kind"]
    end_port = "port" in entry["end_kind"]
    start_unit, start_level = unit_of(start)
    scan = ", scan input" if end_pin.endswith("/SI") else ""

    if start_port or end_port:
        port = start if start_port else entry["endpoint"]
        if port.startswith(("ring_", "scan_")):
            return f"port, {port.split('_')[0]}"
        if port.startswith("upd_"):
            return "port, update bus"
        if port.startswith(("enq_", "deq_")):
            return "port, event link"
        if port == "rst_n":
            return "port, reset"
        return "port, other"
    if entry["group"] == "path delay" or start_unit == "ring":
        return "ring and crossings"
    if MACRO_PART in start:
        return f"level-{start_level} macro read{scan}"
    return endpoint_class(end_pin) + scan


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def read_groups(path):
    if not Path(path).is_file():
        raise ReportError(f"missing endpoint counts {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is cut short")
    groups = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] in ("corner", "spef"):
            continue
        if words[0] != "group" or len(words) not in (4, 5):
            raise ReportError(f"{path}: unread line: {line}")
        groups[(words[1], words[2].replace("_", " "))] = (int(words[3]), float(words[4]) if len(words) == 5 else None)
    return groups


def read_near(path):
    """Endpoints within the window, counted by check and loop."""
    if not Path(path).is_file():
        raise ReportError(f"missing endpoint list {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is cut short")
    counts = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 3 or words[0] not in CHECKS:
            raise ReportError(f"{path}: unread line: {line}")
        kind = endpoint_class(words[1]) + (", scan input" if words[1].endswith("/SI") else "")
        count, worst = counts.get((words[0], kind), (0, None))
        slack = float(words[2])
        counts[(words[0], kind)] = (count + 1, slack if worst is None else min(worst, slack))
    return counts


def read_session(folder, session, place):
    result = {"paths": {}, "named": {}, "groups": read_groups(Path(folder) / f"{session}.groups.txt"),
              "near": read_near(Path(folder) / f"{session}.near.txt")}
    for check in CHECKS:
        paths = [geometry(measure(entry), place) for entry in read_paths(Path(folder) / f"{session}.{check}.rpt")]
        paths.sort(key=lambda entry: entry["slack"])
        result["paths"][check] = paths[:10]
        for entry in paths:
            entry["class"] = classify(entry)
        named = Path(folder) / f"{session}.{check}.named.rpt"
        if named.is_file():
            found = [geometry(measure(entry), place) for entry in read_paths(named)]
            for entry in found:
                entry["class"] = classify(entry)
            result["named"][check] = {entry["points"][-1]["pin"]: entry for entry in found}
    return result


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def short(name, width=58):
    name = re.sub(r"\$_\w+?_(/|$)", r"\1", name)
    return name if len(name) <= width else "..." + name[-(width - 3):]


def path_rows(paths):
    rows = []
    for index, entry in enumerate(paths, start=1):
        x1, y1, x2, y2 = entry["box"]
        rows.append([index, f"{entry['slack']:.1f}", short(entry["startpoint"]), short(entry["points"][-1]["pin"]),
                     entry["class"], entry["depth"], entry["buffers"], f"{entry['cell_delay']:.0f}",
                     f"{entry['wire_delay']:.0f}", f"{entry['clock_credit']:.0f}",
                     f"{x1:.0f}-{x2:.0f}", f"{x2 - x1:.0f} x {y2 - y1:.0f}", f"{entry['hops']:.0f}",
                     f"{entry['longest_hop']:.0f}"])
    return rows


PATH_HEADER = ["#", "Slack", "Startpoint", "Endpoint pin", "Class", "Depth", "Buffers", "Cell (ps)",
               "Wire (ps)", "Clock (ps)", "X (um)", "Box (um)", "Hops (um)", "Longest (um)"]


def session_text(session, result):
    lines = []
    for check in CHECKS:
        lines += ["", f"{session}, worst ten {check} paths", ""]
        lines += rst_table(PATH_HEADER, path_rows(result["paths"][check]))
    rows = []
    for (check, group), (count, worst) in sorted(result["groups"].items()):
        if group == "unconstrained":
            continue
        rows.append([check, group, count, "" if worst is None else f"{worst:.1f}"])
    lines += ["", f"{session}, endpoints within {NEAR_PS:.0f} ps of zero slack", ""]
    lines += rst_table(["Check", "Group", "Endpoints", "Worst (ps)"], rows)
    rows = [[check, kind, count, f"{worst:.1f}"] for (check, kind), (count, worst) in sorted(result["near"].items())]
    if rows:
        lines += ["", f"{session}, endpoints within {NEAR_PS:.0f} ps of zero slack by loop", ""]
        lines += rst_table(["Check", "Loop or interface", "Endpoints", "Worst (ps)"], rows)
    return lines


def worst_slack(result, check):
    values = [worst for (kind, group), (_, worst) in result["groups"].items()
              if kind == check and worst is not None and group != "unconstrained"]
    if not values:
        raise ReportError(f"no {check} slack in the endpoint counts")
    return min(values)


def signoff_rows(results, report):
    """Worst slack of each session against the sign-off report's figures."""
    data = json.loads(Path(report).read_text())
    figures = data.get("figures")
    if not isinstance(figures, dict):
        raise ReportError(f"{report} holds no figures")
    rows = []
    for session, result in results.items():
        mode, corner = session.split("_")
        for check in CHECKS:
            key = f"{check}_slack_{mode}_{PROCESS[corner]}_ns"
            if key not in figures:
                raise ReportError(f"{report} has no figure {key}")
            theirs = float(figures[key]) * 1000
            ours = worst_slack(result, check)
            rows.append([session, check, f"{ours:.1f}", f"{theirs:.1f}", f"{ours - theirs:+.1f}"])
    return rows


def summary(entry):
    return {"slack": entry["slack"], "startpoint": entry["startpoint"], "endpoint": entry["points"][-1]["pin"],
            "class": entry["class"], "group": entry["group"], "depth": entry["depth"], "buffers": entry["buffers"],
            "cell_delay": entry["cell_delay"], "wire_delay": entry["wire_delay"],
            "launch_latency": entry["launch_latency"], "capture_latency": entry["capture_latency"],
            "clock_credit": entry["clock_credit"],
            "box": entry["box"], "hops": entry["hops"], "longest_hop": entry["longest_hop"],
            "longest_hop_pins": entry["longest_hop_pins"],
            "cells": [(point["pin"], point["cell"], point["delay"], spot)
                      for point, spot in zip(entry["points"], entry["spots"])]}


def by_endpoint(saved, check):
    """Every path of a saved session by endpoint pin, worst paths over named ones."""
    found = dict(saved["named"].get(check, {}))
    found.update({entry["endpoint"]: entry for entry in saved["paths"][check]})
    return found


def figure(entry, key, form):
    return "-" if entry is None else form.format(entry[key])


def compare_rows(here, other, check):
    """The worst paths of either layout, each with its slack and geometry in both, the other layout first."""
    mine = by_endpoint(here, check)
    theirs = by_endpoint(other, check)
    wanted = [entry["endpoint"] for entry in here["paths"][check] + other["paths"][check]]
    rows = []
    for pin in dict.fromkeys(wanted):
        first = theirs.get(pin)
        second = mine.get(pin)
        row = [short(pin), (second or first)["class"]]
        for key, form in (("slack", "{:.1f}"), ("hops", "{:.0f}"), ("buffers", "{}"), ("wire_delay", "{:.0f}"),
                          ("clock_credit", "{:.0f}")):
            row += [figure(first, key, form), figure(second, key, form)]
        rows.append(row)
    rows.sort(key=lambda row: float(row[3]) if row[3] != "-" else float(row[2]))
    return rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Tables of the worst setup and hold paths of a layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--reports", required=True, help="folder of the timer's reports")
    parser.add_argument("--sessions", nargs="+", default=list(SESSIONS))
    parser.add_argument("--out", required=True, help="tables to write")
    parser.add_argument("--signoff", help="sign-off report.json of the same layout")
    parser.add_argument("--endpoints", help="file to list the endpoints of the worst paths")
    parser.add_argument("--compare", help="saved paths of another layout (the .json beside its tables)")
    parser.add_argument("--platform", default=str(layout.PLATFORM_DIR))
    args = parser.parse_args()

    try:
        library = layout.read_lefs(layout.kit_lefs(args.platform))
        design = layout.read_def(args.def_file, sections=("COMPONENTS", "PINS"))
        place = pin_places(design, library)
        results = {session: read_session(args.reports, session, place) for session in args.sessions}

        lines = ["Generated by scripts/path_report.py from the timer reports of scripts/path_report.tcl",
                 f"Worst paths of {args.def_file}", f"Reports from {args.reports}"]
        for session, result in results.items():
            lines += session_text(session, result)
        if args.signoff:
            lines += ["", f"Worst slack against {args.signoff}", ""]
            lines += rst_table(["Session", "Check", "Here (ps)", "Sign-off (ps)", "Difference"],
                               signoff_rows(results, args.signoff))
        saved = {session: {"paths": {check: [summary(entry) for entry in result["paths"][check]]
                                     for check in CHECKS},
                           "named": {check: {pin: summary(entry) for pin, entry in found.items()}
                                     for check, found in result["named"].items()},
                           "groups": [[check, group, count, worst]
                                      for (check, group), (count, worst) in result["groups"].items()],
                           "near": [[check, kind, count, worst]
                                    for (check, kind), (count, worst) in result["near"].items()]}
                 for session, result in results.items()}
        Path(args.out).with_suffix(".json").write_text(json.dumps(saved, indent=1))

        if args.compare:
            other = json.loads(Path(args.compare).read_text())
            for session in saved:
                if session not in other:
                    raise ReportError(f"{args.compare} has no session {session}")
                for check in CHECKS:
                    lines += ["", f"{session}, worst {check} paths of either layout, other layout first", ""]
                    lines += rst_table(["Endpoint pin", "Class", "Slack", "Slack", "Hops", "Hops", "Buffers",
                                        "Buffers", "Wire", "Wire", "Clock", "Clock"],
                                       compare_rows(saved[session], other[session], check))
        Path(args.out).write_text("\n".join(lines) + "\n")

        if args.endpoints:
            names = []
            for result in results.values():
                for check in CHECKS:
                    names += [f"{check} {entry['points'][-1]['pin']}" for entry in result["paths"][check]]
            Path(args.endpoints).write_text("".join(f"{name}\n" for name in dict.fromkeys(names)))

        for session, result in results.items():
            print(f"path_report: {session} setup {worst_slack(result, 'setup'):.1f} ps, "
                  f"hold {worst_slack(result, 'hold'):.1f} ps")
    except (ReportError, layout.LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"path_report: FAIL {error}")
        sys.exit(1)
    print(f"path_report: tables written to {args.out}")


if __name__ == "__main__":
    main()
