#!/usr/bin/env python3
# ==============================================================================
# check_spares.py
# Spare cell clusters of a placed or routed layout
# ==============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import layout_files as layout

SPARE_PREFIX  = "spare_"
CLUSTER_NAME  = re.compile(r"^(spare_c\d+)_")
MINIMUM_CELLS = 400
REACH_UM      = 25.0
PHYSICAL      = ("TAPCELL", "FILLER", "DECAP")

# Kinds of a complete cluster, by master, and how many of each
CLUSTER_KINDS = {
    "INV":   (re.compile(r"^INVx"), 2),
    "BUF":   (re.compile(r"^BUFx"), 2),
    "NAND2": (re.compile(r"^NAND2x"), 2),
    "NOR2":  (re.compile(r"^NOR2x"), 2),
    "AO21":  (re.compile(r"^AO21x"), 1),
    "OA21":  (re.compile(r"^OA21x"), 1),
    "XOR2":  (re.compile(r"^XOR2x"), 1),
    "SDFH":  (re.compile(r"^SDFHx"), 1),
    "TIELO": (re.compile(r"^TIELOx"), 1),
}


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def kind_of(master):
    for kind, (pattern, _) in CLUSTER_KINDS.items():
        if pattern.match(master):
            return kind
    return None


def centre(component, library, dbu):
    width, height = library["masters"][component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] / dbu + width / 2, component["y"] / dbu + height / 2


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", default=str(layout.PLATFORM_DIR))
    parser.add_argument("--used", action="append", default=[],
                        help="edit list of an ECO whose spare cells are in use, once for each ECO")
    args = parser.parse_args()

    checker = Checker()
    used = set()
    for path in args.used:
        try:
            text = open(path).read()
        except OSError as error:
            checker.report("spare cells", False, f"cannot read the edit list: {error}")
            print(f"check_spares: {checker.passed} passed, {checker.failed} failed")
            return 1
        listed = set(re.findall(r"^eco_connect \{(spare_c\d+_\w+)\}", text, re.M))
        if not listed:
            checker.report("spare cells", False, f"{path} names no spare cell")
            print(f"check_spares: {checker.passed} passed, {checker.failed} failed")
            return 1
        used |= listed
    try:
        library = layout.read_lefs(layout.kit_lefs(args.platform))
        design = layout.read_def(args.def_file, sections=("COMPONENTS", "NETS"))
        unknown = {c["master"] for c in design["components"].values() if c["master"] not in library["masters"]}
        if unknown:
            raise layout.LayoutError(f"no LEF master for {len(unknown)} cell types, first {sorted(unknown)[0]}")
    except (layout.LayoutError, OSError, ValueError, IndexError) as error:
        checker.report("spare cells", False, f"cannot read: {error}")
        print(f"check_spares: {checker.passed} passed, {checker.failed} failed")
        return 1

    dbu = design["dbu"]
    components = design["components"]

    # --------------------------------------------------------------------------
    # Spare cells by cluster
    # --------------------------------------------------------------------------
    clusters = defaultdict(list)
    strays = []
    placed = 0
    for name, component in components.items():
        master = library["masters"][component["master"]]
        if master["class"].startswith("BLOCK") or component["master"].startswith(PHYSICAL):
            continue
        if not plain(name).startswith(SPARE_PREFIX):
            placed += 1
            continue
        match = CLUSTER_NAME.match(plain(name))
        if match:
            clusters[match.group(1)].append(name)
        else:
            strays.append(plain(name))

    ties = {name for members in clusters.values() for name in members
            if kind_of(components[name]["master"]) == "TIELO"}
    gates = sum(len(members) for members in clusters.values()) - len(ties)
    in_use = {name for members in clusters.values() for name in members if plain(name) in used}
    unknown_used = sorted(used - {plain(name) for name in in_use})
    free = gates - len(in_use)
    share = 100.0 * free / placed if placed else 0.0
    checker.report("spare count", free >= MINIMUM_CELLS and not strays and not unknown_used,
                   f"{free} unused spare cells ({len(in_use)} in use) and {len(ties)} tie cells in "
                   f"{len(clusters)} clusters, {share:.2f} % of {placed} other standard cells; at least {MINIMUM_CELLS}"
                   + (f"; {len(strays)} outside a cluster, first {strays[0]}" if strays else "")
                   + (f"; {len(unknown_used)} named in use are not spare cells, first {unknown_used[0]}"
                      if unknown_used else ""))

    incomplete = []
    loose = []
    for cluster, members in sorted(clusters.items()):
        kinds = Counter(kind_of(components[name]["master"]) or components[name]["master"] for name in members)
        wanted = Counter({kind: count for kind, (_, count) in CLUSTER_KINDS.items()})
        if kinds != wanted:
            short = sorted((wanted - kinds).elements())
            extra = sorted(str(kind) for kind in (kinds - wanted).elements())
            incomplete.append(f"{cluster} lacks {short or 'nothing'}, has extra {extra or 'nothing'}")
        loose += [plain(name) for name in members if components[name]["status"] != "FIXED"]
    kinds_text = ", ".join(f"{count} {kind}" for kind, (_, count) in CLUSTER_KINDS.items())
    checker.report("clusters complete", bool(clusters) and not incomplete and not loose,
                   f"{len(clusters) - len(incomplete)} of {len(clusters)} clusters hold {kinds_text}; "
                   f"{len(loose)} spare cells not FIXED"
                   + (f"; {incomplete[0]}" if incomplete else "")
                   + (f"; first not FIXED {loose[0]}" if loose else ""))

    # --------------------------------------------------------------------------
    # Connections
    # --------------------------------------------------------------------------
    net_of = {}
    drivers = defaultdict(list)
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = net_name
            component = components.get(instance)
            if component is None:
                continue
            direction = library["masters"][component["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net_name].append(instance)

    untied = []
    driven = []
    inputs = outputs = 0
    for members in clusters.values():
        for name in members:
            if name in in_use:
                continue
            master = library["masters"][components[name]["master"]]
            for pin, entry in master["pins"].items():
                if pin in ("VDD", "VSS"):
                    continue
                net_name = net_of.get((name, pin))
                if entry["direction"] == "INPUT":
                    inputs += 1
                    sources = drivers.get(net_name, [])
                    if len(sources) != 1 or kind_of(components[sources[0]]["master"]) != "TIELO" \
                            or sources[0] not in members:
                        untied.append(f"{plain(name)}/{pin}")
                elif entry["direction"] == "OUTPUT" and name not in ties:
                    outputs += 1
                    if net_name is not None and len(design["nets"][net_name]["connections"]) > 1:
                        driven.append(f"{plain(name)}/{pin}")
    checker.report("inputs tied", inputs > 0 and not untied,
                   f"{inputs - len(untied)} of {inputs} inputs of unused spare cells on their cluster's tie cell"
                   + (f"; first untied {untied[0]}" if untied else ""))
    checker.report("outputs open", outputs > 0 and not driven,
                   f"{outputs - len(driven)} of {outputs} outputs of unused spare cells unconnected"
                   + (f"; first connected {driven[0]}" if driven else ""))

    # --------------------------------------------------------------------------
    # Reach from every standard cell to its nearest cluster
    # --------------------------------------------------------------------------
    # A cluster stands at the centre of its cells' extent, and a cell at its own
    # centre.
    centres = {}
    for cluster, members in clusters.items():
        if all(name in in_use or name in ties for name in members):
            continue
        points = [centre(components[name], library, dbu) for name in members]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    farthest = (0.0, None, None)
    measured = 0
    for name, component in components.items():
        master = library["masters"][component["master"]]
        if plain(name).startswith(SPARE_PREFIX) or master["class"].startswith("BLOCK") \
                or component["master"].startswith(PHYSICAL) or component["status"] == "UNPLACED":
            continue
        measured += 1
        x, y = centre(component, library, dbu)
        nearest = min(((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items()),
                      default=(math.inf, None))
        if nearest[0] > farthest[0]:
            farthest = (nearest[0], plain(name), nearest[1])
    distance, cell, cluster = farthest
    if measured == 0:
        checker.report("reach", False, "no placed standard cell to measure from")
    else:
        checker.report("reach", bool(centres) and distance <= REACH_UM,
                       f"{measured} placed cells, the farthest ({cell}) {distance:.1f} um from {cluster}; "
                       f"at most {REACH_UM:.0f} um")

    print(f"check_spares: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
