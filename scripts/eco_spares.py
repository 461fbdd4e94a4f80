#!/usr/bin/env python3
# ==============================================================================
# eco_spares.py
# Gate change of a metal-only ECO, on spare cells
# ==============================================================================
#
# Usage: eco_spares.py START.v TARGET.v --def START.def --chains CHAINS.txt
#                      --prefix NAME --out EDITS.tcl [--chains-out FILE] [--config TOML]
#                      [--standing EARLIER_EDITS.tcl ...] [--title TEXT]
#        eco_spares.py START.v TARGET.v --def START.def --chains CHAINS.txt
#                      --check EDITS.tcl [--standing ...] [--config TOML]
#
# The registers whose next state differs and the registers that only the target
# has (eco_cones.py) take the target's cones. A cone net is taken from the start
# netlist wherever a start net computes the same function, and every other gate
# is rebuilt from the kinds of the spare clusters and placed in the cluster
# nearest its drivers and loads. New registers take spare flip-flops, which join
# the nearest leaf of their clock's tree and of the scan_en tree and are spliced
# into the nearest scan chain of their clock. The spare flip-flops that earlier
# ECOs on the start database took stand for their registers. With --check, an
# edit list made by hand is checked against the target instead.

import argparse
import itertools
import math
import os
import random
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import eco_cones
from eco_cones import DIRECTIONS, Netlist, Simulator, canonical

eco_cones.WIDTH = 4096
eco_cones.MASK = (1 << eco_cones.WIDTH) - 1
WIDTH = eco_cones.WIDTH
MASK = eco_cones.MASK

HELD_LAYERS = {"M6", "M7", "M8", "M9"}
HELD_VIA = re.compile(r"^VIA([5-9])([6-9])")
EXHAUSTIVE_LEAVES = 20
CLOCK_SLEW_PER_UM = 1.5
CLOCK_SLEW_AIM = 38.0
ABC = os.environ.get("ABC", "yosys-abc")

# Spare kinds of every cluster: kind, instance suffixes, inputs, output
SPARE_KINDS = {
    "INV":   (["inv_0", "inv_1"], ["A"], "Y"),
    "BUF":   (["buf_0", "buf_1"], ["A"], "Y"),
    "NAND2": (["nand2_0", "nand2_1"], ["A", "B"], "Y"),
    "NOR2":  (["nor2_0", "nor2_1"], ["A", "B"], "Y"),
    "AO21":  (["ao21_0"], ["A1", "A2", "B"], "Y"),
    "OA21":  (["oa21_0"], ["A1", "A2", "B"], "Y"),
    "XOR2":  (["xor2_0"], ["A", "B"], "Y"),
    "SDFH":  (["sdfh_0"], ["CLK", "D", "SE", "SI"], "QN"),
}
SPARE_NAME = re.compile(r"^spare_c(\d+)_(\w+)$")

# Spare kinds that serve as non-inverting buffers, with the input pins that
# take the signal; the other inputs stay on the cluster's tie
BUFFER_KINDS = {"BUF": ["A"], "OA21": ["A1", "B"]}


def buffer_inputs(kind: str, net: str) -> list[str]:
    return [net if pin in BUFFER_KINDS[kind] else "tie" for pin in SPARE_KINDS[kind][1]]


def load_entries(item, place) -> list:
    """One load entry for each input of a spare cell that takes a signal."""
    return [[place, ("gate", item, index)] for index, net in enumerate(item["inputs"]) if net != "tie"]
TIE = "tie"


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_layout(path: Path):
    """Component places and, for every routed net, the layers of its wires."""
    text = path.read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for match in pattern.finditer(section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    held = set()
    for block in nets.split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", block))
        vias = re.findall(r"\bVIA\d\d\w*", block)
        if layers & HELD_LAYERS or any(HELD_VIA.match(via) for via in vias):
            held.add(name)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text[:4000])
    return places, held, int(units.group(1)) if units else 1000


def read_branch_lines(path, held: set) -> set:
    """Nets named by 'branch' lines of the repair list. Such a net has wires
    on a held layer, and the stage routes its new pins as a branch from its
    driver's pin, beside its old wiring held as it stands."""
    nets = set()
    for line in (path.read_text().splitlines() if path else []):
        words = line.split("#")[0].split()
        if words and words[0] == "branch":
            if len(words) != 2 or words[1] not in held:
                sys.exit(f"eco_spares: unread line in {path}: {line}")
            nets.add(words[1])
    return nets


def read_standing(paths: list[Path]) -> dict[str, str]:
    """Spare flip-flops that an edit list gives to registers, and the register
    that each stands for."""
    standing = {}
    for path in paths:
        register = None
        for line in path.read_text().splitlines():
            comment = re.match(r"^# (\S+): cluster \d+, ", line)
            if comment:
                register = comment.group(1)
                continue
            connection = re.match(r"^eco_connect \{(spare_c\d+_sdfh_\d+)\} D ", line)
            if connection:
                if register is None:
                    sys.exit(f"eco_spares: {path}: {connection.group(1)} has no register line")
                standing[connection.group(1)] = register
                register = None
    return standing


def read_chains(path: Path) -> list[tuple[int, str, int, str]]:
    rows = []
    for line in path.read_text().splitlines()[1:]:
        words = line.split(None, 3)
        if len(words) == 4:
            rows.append((int(words[0]), words[1], int(words[2]), words[3].strip()))
    return rows


# ------------------------------------------------------------------------------
# Boolean functions of target gates
# ------------------------------------------------------------------------------

def truth_table(function, pins: list[str]) -> int:
    """Bit m of the result is the output for input minterm m (pin i is bit i)."""
    size = 1 << len(pins)
    values = {}
    for index, pin in enumerate(pins):
        value = 0
        for minterm in range(size):
            if minterm >> index & 1:
                value |= 1 << minterm
        values[pin] = value
    return function(values) & ((1 << size) - 1)


def prime_cover(table: int, count: int) -> list[tuple[int, int]]:
    """A small sum of products of a truth table, as (care mask, value) cubes."""
    ones = [minterm for minterm in range(1 << count) if table >> minterm & 1]
    if not ones:
        return []
    cubes = {((1 << count) - 1, minterm) for minterm in ones}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(cubes), 2):
            if first[0] != second[0]:
                continue
            difference = first[1] ^ second[1]
            if bin(difference).count("1") == 1:
                merged.add((first[0] & ~difference, first[1] & ~difference))
                used.update((first, second))
        primes |= cubes - used
        cubes = merged

    def covers(cube, minterm):
        return (minterm & cube[0]) == cube[1]

    chosen = []
    left = set(ones)
    while left:
        best = max(sorted(primes), key=lambda cube: (sum(covers(cube, m) for m in left), -bin(cube[0]).count("1")))
        chosen.append(best)
        left = {m for m in left if not covers(best, m)}
    return chosen


def factor(cubes: list[tuple[int, int]], count: int):
    """Expression tree of a cover: ('lit', pin index, positive), ('and', [...]),
    ('or', [...]), ('const', value)."""
    if not cubes:
        return ("const", 0)
    if any(cube[0] == 0 for cube in cubes):
        return ("const", 1)
    if len(cubes) == 1:
        care, value = cubes[0]
        literals = [("lit", index, bool(value >> index & 1)) for index in range(count) if care >> index & 1]
        return literals[0] if len(literals) == 1 else ("and", literals)
    tally = {}
    for care, value in cubes:
        for index in range(count):
            if care >> index & 1:
                key = (index, bool(value >> index & 1))
                tally[key] = tally.get(key, 0) + 1
    (index, positive), uses = max(sorted(tally.items()), key=lambda item: item[1])
    if uses < 2:
        return ("or", [factor([cube], count) for cube in cubes])
    bit = 1 << index
    inner = [(care & ~bit, value & ~bit) for care, value in cubes if care & bit and bool(value & bit) == positive]
    outer = [cube for cube in cubes if not (cube[0] & bit and bool(cube[1] & bit) == positive)]
    product = ("and", [("lit", index, positive), factor(inner, count)])
    return product if not outer else ("or", [product, factor(outer, count)])


# ------------------------------------------------------------------------------
# Mapping onto spare kinds
# ------------------------------------------------------------------------------
# A plan is (cost, recipe). A recipe is ('net', reference), ('tie',) or
# ('gate', kind, [input recipes]); each gate is one spare cell.

# Kinds that each cluster has only at drive 1 cost a little more, so that a
# mapping of equal size takes the kinds that have an x2 cell
WEAK_KINDS = {"AO21": 0.4, "XOR2": 0.4}


def gate(kind, *inputs):
    return (1 + WEAK_KINDS.get(kind, 0.0) + sum(item[0] for item in inputs),
            ("gate", kind, [item[1] for item in inputs]))


TIE_PLAN = (0, ("tie",))


def best(*plans):
    return min(plans, key=lambda plan: plan[0])


def map_tree(tree, literal_plans):
    """Plans of a tree for both polarities."""
    kind = tree[0]
    if kind == "const":
        if tree[1] == 0:
            return TIE_PLAN, (math.inf, None)
        return (math.inf, None), TIE_PLAN
    if kind == "lit":
        positive, negative = literal_plans[tree[1]]
        return (positive, negative) if tree[2] else (negative, positive)
    children = [map_tree(child, literal_plans) for child in tree[1]]
    if kind == "and":
        positive, negative = map_and(tree[1], children, literal_plans)
    else:
        positive, negative = map_or(tree[1], children, literal_plans)
    positive = best(positive, gate("INV", negative)) if negative[0] < math.inf else positive
    negative = best(negative, gate("INV", positive))
    return positive, negative


def map_and(trees, children, literal_plans):
    if len(children) == 1:
        return children[0]
    first, rest = children[0], map_and(trees[1:], children[1:], literal_plans)
    positive = best(gate("AO21", first[0], rest[0], TIE_PLAN), gate("NOR2", first[1], rest[1]))
    negative = gate("NAND2", first[0], rest[0])
    # An OR inside an AND is an OR-AND
    for index, tree in enumerate(trees):
        if tree[0] == "or" and len(tree[1]) == 2:
            left = map_tree(tree[1][0], literal_plans)
            right = map_tree(tree[1][1], literal_plans)
            others = [child for number, child in enumerate(children) if number != index]
            other_trees = [t for number, t in enumerate(trees) if number != index]
            remainder = map_and(other_trees, others, literal_plans)
            positive = best(positive, gate("OA21", left[0], right[0], remainder[0]))
    return positive, negative


def map_or(trees, children, literal_plans):
    if len(children) == 1:
        return children[0]
    first, rest = children[0], map_or(trees[1:], children[1:], literal_plans)
    positive = gate("NAND2", first[1], rest[1])
    negative = gate("NOR2", first[0], rest[0])
    # An AND inside an OR is an AND-OR
    for index, tree in enumerate(trees):
        if tree[0] == "and" and len(tree[1]) == 2:
            left = map_tree(tree[1][0], literal_plans)
            right = map_tree(tree[1][1], literal_plans)
            others = [child for number, child in enumerate(children) if number != index]
            other_trees = [t for number, t in enumerate(trees) if number != index]
            remainder = map_or(other_trees, others, literal_plans) if others else TIE_PLAN
            if others:
                positive = best(positive, gate("AO21", left[0], right[0], remainder[0]))
    return positive, negative


def map_function(table: int, count: int, literal_plans):
    """Plans of a gate function for both polarities, from the cheaper of the
    covers of the function and of its complement."""
    full = (1 << (1 << count)) - 1
    if count == 2 and table in (0b0110, 0b1001):
        first, second = literal_plans
        xor = best(gate("XOR2", first[0], second[0]), gate("XOR2", first[1], second[1]))
        xnor = best(gate("XOR2", first[1], second[0]), gate("XOR2", first[0], second[1]))
        return (xor, xnor) if table == 0b0110 else (xnor, xor)
    direct = map_tree(factor(prime_cover(table, count), count), literal_plans)
    inverse = map_tree(factor(prime_cover(full & ~table, count), count), literal_plans)
    return best(direct[0], inverse[1]), best(direct[1], inverse[0])


# ------------------------------------------------------------------------------
# Gate change
# ------------------------------------------------------------------------------

class Prover:
    """Combinational equivalence of two cones by the ABC tool's cec command,
    with every register output and port of the two netlists as shared inputs."""

    def __init__(self, compiled, folder: Path):
        self.compiled = compiled
        self.folder = folder
        self.folder.mkdir(parents=True, exist_ok=True)
        self.tables = {}
        self.count = 0

    def table(self, netlist, name):
        key = (id(netlist), name)
        if key not in self.tables:
            master, connections = netlist.cells[name]
            pins = sorted(p for p in connections if DIRECTIONS[master].get(p) == "input")
            output = next(p for p in connections if DIRECTIONS[master].get(p) == "output" and connections[p])
            self.tables[key] = (pins, truth_table(self.compiled[(master, output)], pins))
        return self.tables[key]

    def cone_lines(self, netlist, tag, net, lines, leaves, done):
        stack = [net]
        while stack:
            current = stack.pop()
            if (tag, current) in done:
                continue
            done.add((tag, current))
            leaf = netlist.leaf(current)
            name = self.name(tag, current)
            if leaf is not None:
                if leaf in ("0", "1", "scan_en"):
                    lines.append(f".names {name}" + ("\n1" if leaf == "1" else ""))
                else:
                    leaves.add(leaf)
                    lines.append(f".names {self.leaf_name(leaf)} {name}\n1 1")
                continue
            instance, _ = netlist.driver[current]
            pins, table = self.table(netlist, instance)
            connections = netlist.cells[instance][1]
            inputs = [self.name(tag, connections[p]) for p in pins]
            cubes = ["".join(str(m >> i & 1) for i in range(len(pins))) + " 1"
                     for m in range(1 << len(pins)) if table >> m & 1]
            lines.append(f".names {' '.join(inputs)} {name}" + ("\n" + "\n".join(cubes) if cubes else ""))
            stack += [connections[p] for p in pins]

    @staticmethod
    def name(tag, net):
        return f"{tag}_" + re.sub(r"[^A-Za-z0-9_]", "_", net) + f"_{abs(hash(net)) % 100000}"

    @staticmethod
    def leaf_name(leaf):
        return "in_" + re.sub(r"[^A-Za-z0-9_]", "_", leaf) + f"_{abs(hash(leaf)) % 100000}"

    def equal(self, first: list, second: list, combine=None) -> bool:
        """first: (netlist, net, inverted) of one cone; second: a list of such
        cones and an optional list of cubes over them, or one cone alone."""
        self.count += 1
        leaves = set()
        texts = []
        for index, cones in enumerate((first, second)):
            lines, done = [], set()
            outputs = []
            for number, (netlist, net, inverted) in enumerate(cones):
                tag = f"n{index}{number}"
                self.cone_lines(netlist, tag, net, lines, leaves, done)
                outputs.append((self.name(tag, net), inverted))
            if index == 1 and combine is not None:
                names = " ".join(name for name, _ in outputs)
                lines.append(f".names {names} out\n" + "\n".join(f"{cube} 1" for cube in combine))
            else:
                name, inverted = outputs[0]
                lines.append(f".names {name} out\n{'0' if inverted else '1'} 1")
            texts.append(lines)
        paths = []
        inputs = " ".join(sorted(self.leaf_name(leaf) for leaf in leaves))
        for index, lines in enumerate(texts):
            path = self.folder / f"cone_{self.count}_{index}.blif"
            path.write_text(f".model cone{index}\n.inputs {inputs}\n.outputs out\n" + "\n".join(lines) + "\n.end\n")
            paths.append(path)
        result = subprocess.run([ABC, "-c", f"cec {paths[0]} {paths[1]}"], capture_output=True, text=True)
        for path in paths:
            path.unlink()
        if "Networks are equivalent" in result.stdout:
            return True
        if "Verification failed" in result.stdout or "are NOT EQUIVALENT" in result.stdout:
            return False
        sys.exit(f"eco_spares: the equivalence run gave no verdict: {result.stdout[-400:]} {result.stderr[-400:]}")


class Change:
    def __init__(self, arguments):
        self.arguments = arguments
        functions, directions = eco_cones.read_cells()
        DIRECTIONS.update(directions)
        self.compiled = {(master, pin): eco_cones.compile_function(text)
                         for master, pins in functions.items() for pin, text in pins.items()}
        self.start = Netlist(arguments.start, functions, directions)
        self.target = Netlist(arguments.target, functions, directions)
        self.places, self.held, self.units = read_layout(arguments.def_path)

        # Spare flip-flops of earlier ECOs take their registers' names, so that
        # their cones are compared with the target's like any other register
        self.register_of = read_standing(arguments.standing)
        self.spare_of = {register: spare for spare, register in self.register_of.items()}
        for spare, register in self.register_of.items():
            if spare not in self.start.cells:
                sys.exit(f"eco_spares: {spare} of an earlier edit list is not in {arguments.start}")
            self.start.cells[register] = self.start.cells.pop(spare)
            for net, (instance, pin) in list(self.start.driver.items()):
                if instance == spare:
                    self.start.driver[net] = (register, pin)
            self.places[register] = self.places[spare]
        # Nets with wires on a held layer that may take a tap as a branch from
        # their driver's pin ('branch' lines of the repair list)
        self.branch = read_branch_lines(arguments.repair, self.held)
        self.chains = read_chains(arguments.chains)
        self.notes: list[str] = []
        listing = arguments.out or arguments.chains_out or arguments.check
        self.prover = Prover(self.compiled, listing.parent / f"{listing.stem}_proofs")

    # Simulation on shared register and port values, with some leaves biased
    # low or high so that wide decodes are also seen true
    def simulate(self):
        random.seed(self.arguments.seed)
        leaves: dict[str, int] = {}
        block = WIDTH // 4

        def biased(_name):
            value = random.getrandbits(2 * block)
            low = random.getrandbits(block) & random.getrandbits(block) & random.getrandbits(block)
            high = random.getrandbits(block) | random.getrandbits(block) | random.getrandbits(block)
            return value | low << (2 * block) | high << (3 * block)

        # The first patterns are those that sensitize a new register's paths
        justified = self.justified
        count = len(justified)

        def seeded(name):
            value = biased(name) & ~((1 << count) - 1)
            for index, assignment in enumerate(justified):
                bit = assignment.get(name, random.getrandbits(1))
                value |= bit << index
            return value

        class Biased(Simulator):
            def leaf_value(self, leaf):
                if leaf not in ("0", "1", "scan_en") and leaf not in self.leaves:
                    self.leaves[leaf] = seeded(leaf)
                return super().leaf_value(leaf)

        self.simulator_class = Biased
        self.start_sim = Biased(self.start, leaves, self.compiled)
        self.target_sim = Biased(self.target, leaves, self.compiled)
        scan_sim = Biased(self.start, leaves, self.compiled)
        scan_sim.scan_en = random.getrandbits(WIDTH)
        for net in self.start.driver:
            self.start_sim.value(net)
            scan_sim.value(net)
        self.by_value: dict[int, list[str]] = {}
        for net, value in self.start_sim.values.items():
            if scan_sim.values.get(net) == value and net not in ("1'b0", "1'b1"):
                self.by_value.setdefault(value, []).append(net)

    def new_state(self):
        start_points = self.start.endpoints()
        target_points = self.target.endpoints()
        only_start = sorted(set(start_points) - set(target_points))
        stray = [point for point in only_start if not point.startswith("spare_")]
        if stray:
            sys.exit(f"eco_spares: endpoints of the start netlist missing in the target: {' '.join(stray[:5])}")
        self.new_registers = sorted(point for point in set(target_points) - set(start_points))
        self.new_leaves = set()
        for point in self.new_registers:
            if not point.endswith("/D"):
                sys.exit(f"eco_spares: {point} is new in the target and is not a flip-flop input")
            register = point[:-2]
            self.new_leaves.add(f"{register}/QN")
        self.start_points = start_points
        self.target_points = target_points

    def endpoints(self):
        start_points = self.start_points
        target_points = self.target_points
        changed = []
        for point in sorted(set(start_points) & set(target_points)):
            _, read = eco_cones.cone(self.target, target_points[point])
            if read & self.new_leaves:
                changed.append(point)
            elif self.start_sim.value(start_points[point]) != self.target_sim.value(target_points[point]):
                changed.append(point)
        self.changed = changed
        self.start_points = start_points
        self.target_points = target_points

    # Leaf values under which a new register's output reaches a changed
    # register: each gate on the path takes side inputs that pass it, and each
    # side value is justified back to registers and ports with random choices.
    # Random patterns alone rarely meet a wide decode such as a register address.
    def justify(self, tries: int = 400, wanted: int = 64):
        target = self.target
        loads: dict[str, list[tuple[str, str]]] = {}
        for name, (master, connections) in target.cells.items():
            if target.is_combinational(master):
                for pin, net in connections.items():
                    if DIRECTIONS[master].get(pin) == "input":
                        loads.setdefault(net, []).append((name, pin))
        tables = {}

        def table_of(name):
            if name not in tables:
                master, connections = target.cells[name]
                inputs = sorted(p for p in connections if DIRECTIONS[master].get(p) == "input")
                output = next(p for p in connections if DIRECTIONS[master].get(p) == "output")
                tables[name] = (inputs, output, truth_table(self.compiled[(master, output)], inputs))
            return tables[name]

        def paths(source, sink, limit=8):
            found, stack = [], [(source, [])]
            while stack and len(found) < limit:
                net, path = stack.pop()
                if net == sink:
                    found.append(path)
                    continue
                if len(path) > 40:
                    continue
                for name, pin in loads.get(net, []):
                    inputs, output, _ = table_of(name)
                    stack.append((target.cells[name][1][output], path + [(name, pin)]))
            return found

        # Three-valued value of a net under a partial leaf assignment
        def evaluate(net, partial, memo):
            if net in memo:
                return memo[net]
            leaf = target.leaf(net)
            if leaf is not None:
                if leaf in ("0", "1"):
                    value = int(leaf == "1")
                elif leaf == "scan_en":
                    value = 0
                else:
                    value = partial.get(leaf)
                memo[net] = value
                return value
            name, _ = target.driver[net]
            inputs, output, table = table_of(name)
            connections = target.cells[name][1]
            known_mask = known_value = 0
            for index, pin in enumerate(inputs):
                value = evaluate(connections[pin], partial, memo)
                if value is not None:
                    known_mask |= 1 << index
                    known_value |= value << index
            outputs = {table >> m & 1 for m in range(1 << len(inputs)) if m & known_mask == known_value}
            memo[net] = outputs.pop() if len(outputs) == 1 else None
            return memo[net]

        def satisfy(required):
            """Leaf values that give every required net its value, found by
            assigning the leaves one at a time in random order and keeping
            only values that leave every requirement open or met."""
            leaves = sorted(set().union(*(eco_cones.cone(target, net)[1] for net in required))
                            - {"0", "1", "scan_en"})
            random.shuffle(leaves)
            partial = {}
            for leaf in leaves:
                first = random.getrandbits(1)
                for value in (first, 1 - first):
                    partial[leaf] = value
                    memo = {}
                    if all(evaluate(net, partial, memo) in (None, wanted) for net, wanted in required.items()):
                        break
                else:
                    return None
            memo = {}
            if all(evaluate(net, partial, memo) == wanted for net, wanted in required.items()):
                return partial
            return None

        self.justified = []
        random.seed(self.arguments.seed)
        for point in sorted(set(self.start_points) & set(self.target_points)):
            _, read = eco_cones.cone(target, self.target_points[point])
            for leaf in sorted(read & self.new_leaves):
                register = leaf.rsplit("/", 1)[0]
                instance = next(name for name in target.cells if canonical(name) == register)
                source = target.cells[instance][1]["QN"]
                routes = paths(source, self.target_points[point])
                found = 0
                for attempt in range(tries):
                    if found >= wanted or not routes:
                        break
                    route = routes[attempt % len(routes)]
                    required = {}
                    for name, pin in route:
                        inputs, output, table = table_of(name)
                        index = inputs.index(pin)
                        sensitive = [m for m in range(1 << len(inputs))
                                     if (table >> m & 1) != (table >> (m ^ (1 << index)) & 1)]
                        minterm = random.choice(sensitive)
                        connections = target.cells[name][1]
                        for number, other in enumerate(inputs):
                            if other != pin:
                                required[connections[other]] = minterm >> number & 1
                    assignment = satisfy(required)
                    if assignment is not None:
                        self.justified.append(assignment)
                        found += 1
                self.notes.append(f"{point}: {found} patterns justified through {len(routes)} paths from {leaf}")

    # Clock domain of every start register, by the port at its tree's root
    def domains(self):
        start = self.start
        self.domain_of = {}
        for name, (master, connections) in start.cells.items():
            if "CLK" in connections and not start.is_combinational(master):
                net = connections["CLK"]
                while net in start.driver:
                    driver, _ = start.driver[net]
                    driver_master, driver_connections = start.cells[driver]
                    net = driver_connections.get("CLK") if driver_master.startswith("ICG") else \
                        driver_connections.get("A")
                    if net is None:
                        break
                self.domain_of[canonical(name)] = net

    def net_domains(self, net: str) -> set:
        domains = set()
        for leaf in self.support(self.start, net):
            register = leaf.rsplit("/", 1)[0]
            if register in self.domain_of:
                domains.add(self.domain_of[register])
        return domains

    # Nets of the start netlist, and the kinds of net that a new load should
    # not hang on: SRAM read data and the forwarding registers' fan-out
    def avoided_nets(self):
        avoid = set()
        self.fan_in_seen = set()
        self.relaxed = False
        stack = []
        for name, (master, connections) in self.start.cells.items():
            if master.startswith("fakeregfile"):
                stack += [net for pin, net in connections.items()
                          if DIRECTIONS[master].get(pin.split("[")[0]) == "output"]
            elif "g_forward" in name and not self.start.is_combinational(master):
                stack += [net for pin, net in connections.items() if pin == "QN"]
        loads: dict[str, list[str]] = {}
        for name, (master, connections) in self.start.cells.items():
            if self.start.is_combinational(master):
                for pin, net in connections.items():
                    if DIRECTIONS[master].get(pin) == "input":
                        loads.setdefault(net, []).append(name)
        while stack:
            net = stack.pop()
            if net in avoid:
                continue
            avoid.add(net)
            for name in loads.get(net, []):
                master, connections = self.start.cells[name]
                stack += [n for p, n in connections.items() if DIRECTIONS[master].get(p) == "output"]

        # Gates that feed the forwarding registers
        stack = [connections["D"] for name, (master, connections) in self.start.cells.items()
                 if "g_forward" in name and not self.start.is_combinational(master)]
        while stack:
            net = stack.pop()
            if net not in self.start.driver or net in self.fan_in_seen:
                continue
            self.fan_in_seen.add(net)
            name, _ = self.start.driver[net]
            master, connections = self.start.cells[name]
            if not self.start.is_combinational(master):
                continue
            avoid.add(net)
            stack += [n for p, n in connections.items() if DIRECTIONS[master].get(p) == "input"]
        self.avoid = avoid

    def support(self, netlist, net) -> set[str]:
        return eco_cones.cone(netlist, net)[1]

    def proven_equal(self, target_net: str, start_net: str, inverted: bool) -> bool:
        """Exhaustive comparison where the two cones read few leaves."""
        leaves = sorted(self.support(self.target, target_net) | self.support(self.start, start_net))
        leaves = [leaf for leaf in leaves if leaf not in ("0", "1")]
        if len(leaves) > EXHAUSTIVE_LEAVES:
            return self.prover.equal([(self.target, target_net, False)], [(self.start, start_net, inverted)])
        size = 1 << len(leaves)
        table = {}
        for index, leaf in enumerate(leaves):
            period = 1 << index
            pattern = ((1 << period) - 1) << period
            span = 2 * period
            repeated, width = pattern, span
            while width < size:
                repeated |= repeated << width
                width *= 2
            table[leaf] = repeated
        mask = (1 << size) - 1

        class Exact(Simulator):
            def leaf_value(self, leaf):
                if leaf == "0":
                    return 0
                if leaf == "1":
                    return mask
                if leaf == "scan_en":
                    return 0
                return table[leaf]

        if size not in self.exact_functions:
            saved = eco_cones.MASK
            eco_cones.MASK = mask
            self.exact_functions[size] = {key: eco_cones.compile_function(text)
                                          for key, text in self.function_texts.items()}
            eco_cones.MASK = saved
        compiled = self.exact_functions[size]
        first = Exact(self.target, {}, compiled).value(target_net)
        second = Exact(self.start, {}, compiled).value(start_net)
        return first == (second ^ mask if inverted else second)

    # Start nets that compute a target net, in either polarity
    def candidates(self, target_net: str, inverted: bool) -> list[str]:
        _, read = eco_cones.cone(self.target, target_net)
        if read & self.new_leaves:
            return []
        value = self.target_sim.value(target_net)
        if inverted:
            value ^= MASK
        found = [net for net in self.by_value.get(value, []) if net in self.start.driver or net in self.start.inputs]
        for net in sorted(found, key=self.rank):
            if net in self.avoid and not self.registered(net) and not self.relaxed:
                continue
            if self.proven_equal(target_net, net, inverted):
                return [net]
        return []

    def registered(self, net: str) -> bool:
        """A register's output, or a buffered copy of one."""
        while net in self.start.driver:
            master, connections = self.start.cells[self.start.driver[net][0]]
            if not self.start.is_combinational(master):
                return True
            if not re.match(r"^(BUF|INV|HB)", master):
                return False
            net = connections["A"]
        return net in self.start.inputs

    def weak(self, net: str) -> bool:
        """A net driven by a cell of drive 1 or less."""
        if net not in self.start.driver:
            return False
        master = self.start.cells[self.start.driver[net][0]][0]
        size = re.match(r"^[A-Z0-9]+?(?:x(\d+)|xp\d+)", master)
        return not (size and size.group(1) and int(size.group(1)) >= 2)

    def tap_cost(self, net: str) -> float:
        """A weak driver's net costs more than an inverter, so that a strong
        copy of its complement wins even where it takes one: a tap of an x1
        inverter's output, 10 um from the nearest spare buffer, read 84 ps in
        a routed trial."""
        return 1.1 if self.weak(net) else 0.0

    def rank(self, net: str):
        """Nets with no wire on a held layer first, then nets off the
        SRAM-read and forwarding paths, registered nets, and strong drivers."""
        return (net in self.held and net not in self.branch, net in self.avoid and not self.registered(net),
                not self.registered(net), self.weak(net), net)

    def pick(self, nets: list[str]) -> str:
        return min(nets, key=self.rank)

    # Plans of a target net in both polarities
    def plans(self, target_net: str):
        if target_net in self.memo:
            return self.memo[target_net]
        self.memo[target_net] = ((math.inf, None), (math.inf, None))
        leaf = self.target.leaf(target_net)
        if leaf in self.new_leaves:
            result = ((0, ("new", leaf)), gate("INV", (0, ("new", leaf))))
            self.memo[target_net] = result
            return result
        positive = self.candidates(target_net, False)
        negative = self.candidates(target_net, True)
        if positive:
            net = self.pick(positive)
            plan_positive = (self.tap_cost(net), ("net", net))
            if negative:
                other = self.pick(negative)
                plan_negative = (self.tap_cost(other), ("net", other))
            else:
                plan_negative = gate("INV", plan_positive)
        elif negative:
            other = self.pick(negative)
            plan_negative = (self.tap_cost(other), ("net", other))
            plan_positive = gate("INV", plan_negative)
        elif leaf is not None:
            sys.exit(f"eco_spares: no start net for the target leaf {leaf}")
        else:
            name, pin = self.target.driver[target_net]
            master, connections = self.target.cells[name]
            pins = sorted(p for p in connections if DIRECTIONS[master].get(p) == "input")
            nets = sorted({connections[p] for p in pins})
            function = self.compiled[(master, pin)]
            table = truth_table(lambda values: function({p: values[connections[p]] for p in pins}), nets)
            literal_plans = [self.plans(net) for net in nets]
            inputs = nets
            plan_positive, plan_negative = map_function(table, len(inputs), literal_plans)
        self.memo[target_net] = (plan_positive, plan_negative)
        return self.memo[target_net]

    # A register whose input changes only where a new register's output has
    # one value keeps its start input net, and a start net H adds or removes
    # the new case: D = S | (L & H) or D = S & !(L & H).
    def cofactor_plan(self, point: str):
        target_net = self.target_points[point]
        start_net = self.start_points[point]
        _, read = eco_cones.cone(self.target, target_net)
        new = sorted(read & self.new_leaves)
        if len(new) != 1:
            return None
        leaf = new[0]
        old = self.start_sim.value(start_net)
        cofactors = []
        for forced in (0, MASK):
            leaves = dict(self.target_sim.leaves)
            leaves[leaf] = forced
            cofactors.append(self.simulator_class(self.target, leaves, self.compiled).value(target_net))
        if cofactors[0] == cofactors[1]:
            self.notes.append(f"{point}: no pattern in which {leaf} changes the input, so no shortcut")
            return None
        if cofactors[0] == old:
            differing, literal = cofactors[1], True
        elif cofactors[1] == old:
            differing, literal = cofactors[0], False
        else:
            return None
        # Where the new case differs from the start input: only set bits (OR)
        # or only cleared bits (AND). H, a product of up to three start nets
        # of the register's own clock domain, must cover every differing
        # pattern and none that must keep its value.
        differ = differing ^ old
        if old & ~differing & MASK == 0:
            kind, forbidden = "or", ~differing & MASK
        elif differing & ~old & MASK == 0:
            kind, forbidden = "and", differing
        else:
            self.notes.append(f"{point}: the new case both sets and clears the input, so no shortcut")
            return None
        register = point.rsplit("/", 1)[0]
        domain = {self.domain_of.get(register)}
        covering = []
        for value, nets in self.by_value.items():
            for polarity, signature in ((True, value), (False, ~value & MASK)):
                if signature & differ == differ:
                    covering.append((bin(signature & forbidden).count("1"), polarity, signature, nets))
        covering.sort(key=lambda item: item[0])
        options = []
        for first in covering[:40]:
            product, members = first[2], [first]
            for other in covering:
                if product & forbidden == 0 or len(members) == 3:
                    break
                if other[2] & product != product:
                    members.append(other)
                    product &= other[2]
            if product & forbidden:
                continue
            picked = []
            for _, polarity, _, nets in members:
                usable = [net for net in nets if (net in self.start.driver or net in self.start.inputs)
                          and self.net_domains(net) <= domain]
                if not usable:
                    break
                picked.append((self.pick(usable), polarity))
            else:
                key = (len(picked), sum(not polarity for _, polarity in picked),
                       [self.rank(net) for net, _ in picked])
                if (key, picked) not in options:
                    options.append((key, picked))

        # Each product in turn is proved against the target's input
        source = next(net for net, driver in self.target.driver.items()
                      if self.target.leaf(net) == leaf)
        chosen = None
        tried = 0
        for _, picked in sorted(options)[:25]:
            tried += 1
            cones = [(self.start, start_net, False), (self.target, source, False)]
            cones += [(self.start, net, False) for net, _ in picked]
            literals = ("1" if literal else "0") + "".join("1" if polarity else "0" for _, polarity in picked)
            if kind == "or":
                cubes = ["1" + "-" * len(literals), "-" + literals]
            else:
                cubes = ["1" + "-" * index + ("0" if bit == "1" else "1") + "-" * (len(literals) - index - 1)
                         for index, bit in enumerate(literals)]
            if self.prover.equal([(self.target, target_net, False)], cones, cubes):
                chosen = picked
                break
        if chosen is None:
            self.notes.append(f"{point}: no product of start nets was proved to cover the new case, so no shortcut")
            return None
        picked = chosen
        new_plans = self.plans_of_leaf(leaf)
        literal_plans = [new_plans if literal else (new_plans[1], new_plans[0]),
                         ((0, ("net", start_net)), gate("INV", (0, ("net", start_net))))]
        for net, _ in picked:
            literal_plans.append(((0, ("net", net)), gate("INV", (0, ("net", net)))))
        product = ("and", [("lit", 0, True)] + [("lit", 2 + index, polarity)
                                                 for index, (_, polarity) in enumerate(picked)])
        if kind == "or":
            tree = ("or", [product, ("lit", 1, True)])
        else:
            tree = ("and", [("lit", 1, True), ("or", [("lit", 0, False)] +
                                                [("lit", 2 + index, not polarity)
                                                 for index, (_, polarity) in enumerate(picked)])])
        plan = map_tree(tree, literal_plans)[0]
        terms = " & ".join(("" if polarity else "!") + net for net, polarity in picked)
        self.notes.append(f"{point}: {tried} products of start nets tried, the last proved equal to the target")
        self.notes.append(f"{point}: start input {start_net} kept, "
                          f"{'S | (L & H)' if kind == 'or' else 'S & !(L & H)'} with "
                          f"L = {'' if literal else '!'}{leaf} and H = {terms}")
        return plan

    def plans_of_leaf(self, leaf: str):
        return ((0, ("new", leaf)), gate("INV", (0, ("new", leaf))))

    def derive(self):
        self.memo = {}
        self.exact_functions = {}
        self.function_texts = {}
        for master, pins in self.start.functions.items():
            for pin, text in pins.items():
                self.function_texts[(master, pin)] = text
        self.roots = []
        for point in self.new_registers + self.changed:
            register, pin = point.rsplit("/", 1)
            plan = self.plans(self.target_points[point])[0]
            if plan[0] == math.inf:
                self.relaxed = True
                self.memo = {}
                plan = self.plans(self.target_points[point])[0]
                self.relaxed = False
                self.memo = {}
                self.notes.append(f"{point}: taps a net of an SRAM-read or forwarding path")
            if point in self.changed:
                shortcut = self.cofactor_plan(point)
                if shortcut is not None and shortcut[0] < plan[0]:
                    plan = shortcut
            if plan[0] == math.inf:
                sys.exit(f"eco_spares: no mapping for {point}")
            self.roots.append((point, plan))


# ------------------------------------------------------------------------------
# Spare cells, trees and chains
# ------------------------------------------------------------------------------

class Placement:
    def __init__(self, change: Change):
        self.change = change
        start = change.start
        self.free: dict[tuple[int, str], list[str]] = {}
        self.cluster_place: dict[int, tuple[int, int]] = {}
        for name in sorted(start.cells):
            match = SPARE_NAME.match(name)
            if not match or match.group(2) == "tielo":
                continue
            cluster, suffix = int(match.group(1)), match.group(2)
            kind = next((k for k, (suffixes, _, _) in SPARE_KINDS.items() if suffix in suffixes), None)
            if kind is None:
                sys.exit(f"eco_spares: unknown spare {name}")
            master, connections = start.cells[name]
            output = SPARE_KINDS[kind][2]
            if connections.get(output):
                continue
            self.free.setdefault((cluster, kind), []).append(name)
            self.cluster_place.setdefault(cluster, change.places[name])
        self.loads: dict[str, list[tuple[str, str]]] = {}
        for name, (master, connections) in start.cells.items():
            for pin, net in connections.items():
                if DIRECTIONS[master].get(pin.split("[")[0]) == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def distance(self, first, second) -> float:
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def take(self, kind: str, near: tuple[int, int]) -> tuple[str, int]:
        """The free spare of a kind in the cluster nearest a place, where a
        cluster that has only the x1 cell of the kind left counts 8 um
        farther."""
        def weak_only(names):
            return all(not self.change.start.cells[name][0].split("_")[0].endswith("x2") for name in names)

        options = sorted((self.distance(self.cluster_place[cluster], near)
                          + (8 * self.change.units if weak_only(names) and kind in ("INV", "NAND2", "NOR2") else 0),
                          cluster)
                         for (cluster, each), names in self.free.items() if each == kind and names)
        if not options:
            sys.exit(f"eco_spares: no free spare {kind} is left")
        _, cluster = options[0]
        names = self.free[(cluster, kind)]
        name = max(names, key=lambda each: (self.change.start.cells[each][0].split("_")[0][-1], each))
        names.remove(name)
        return name, cluster

    def has_buffer(self, near, loads, short, toward=None) -> bool:
        try:
            return self.take_buffer(near, loads, short, toward, dry_run=True)
        except SystemExit:
            return False

    def take_buffer(self, near: tuple[int, int], loads: list, short: float,
                    toward=None, dry_run=False) -> tuple[str, int, str]:
        """The nearest free non-inverting spare: a BUFx2, or an OA21x2 whose
        A1 and B take the signal while A2 stays on the cluster's tie
        (Y = (A1 | 0) & B). In one cluster the buffers go first. The OA21x2
        drove a 17 um wire at 80 ps in a routed trial, so it serves only loads
        within its own cluster."""
        def usable(cluster, kind):
            if toward and self.distance(self.cluster_place[cluster], toward[0]) >= \
                    self.distance(toward[1], toward[0]) - short:
                return False
            return kind == "BUF" or (loads and all(self.distance(self.cluster_place[cluster], place) <= short
                                                   for place in loads))

        options = sorted((self.distance(self.cluster_place[cluster], near), kind != "BUF", cluster, kind)
                         for (cluster, kind), names in self.free.items()
                         if kind in BUFFER_KINDS and names and usable(cluster, kind))
        if not options:
            sys.exit("eco_spares: no free spare buffer is left")
        _, _, cluster, kind = options[0]
        if dry_run:
            return True
        names = self.free[(cluster, kind)]
        name = max(names, key=lambda each: (self.change.start.cells[each][0].split("_")[0][-1], each))
        names.remove(name)
        return name, cluster, kind

    def tree_leaves(self, root: str, sink_pin: str) -> list[str]:
        """Nets below a root net, through buffers and inverters only, that
        reach a flip-flop or clock gate pin of the given name."""
        start = self.change.start
        leaves, seen, stack = [], set(), [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = False
            for name, pin in self.loads.get(net, []):
                master = start.cells[name][0]
                if pin == sink_pin and not start.is_combinational(master) and not name.startswith("spare_"):
                    sinks = True
                elif start.is_combinational(master) and re.match(r"^(BUF|INV|CKINV|HB)", master):
                    stack += [n for p, n in start.cells[name][1].items() if DIRECTIONS[master].get(p) == "output"]
            if sinks:
                leaves.append(net)
        return leaves

    def net_reach(self, net: str, place: tuple[int, int]) -> float:
        """Distance from a place to the nearest cell on a net, or to its
        driver for a net whose taps branch from the driver's pin."""
        start = self.change.start
        cells = [] if net in self.change.branch else [name for name, _ in self.loads.get(net, [])]
        if net in start.driver:
            cells.append(start.driver[net][0])
        return min((self.distance(self.change.places[name], place) for name in cells
                    if name in self.change.places), default=math.inf)

    def net_centre(self, net: str) -> tuple[float, float]:
        start = self.change.start
        cells = [name for name, _ in self.loads.get(net, [])]
        if net in start.driver:
            cells.append(start.driver[net][0])
        places = [self.change.places[name] for name in cells if name in self.change.places]
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    def nearest_net(self, nets: list[str], place: tuple[int, int], what: str) -> str:
        usable = [net for net in nets if net not in self.change.held]
        if not usable:
            sys.exit(f"eco_spares: every {what} has a wire on a held layer")
        return min(usable, key=lambda net: (self.net_reach(net, place), net))


def clock_root(netlist: Netlist, net: str) -> tuple[str, str]:
    """The clock gate or port behind a register's clock net, through buffers."""
    while net in netlist.driver:
        name, _ = netlist.driver[net]
        master, connections = netlist.cells[name]
        if master.startswith("ICG"):
            return canonical(name), connections["GCLK"]
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            sys.exit(f"eco_spares: clock net {net} is driven by {master}")
        net = connections["A"]
    return net, net


def verify(change: Change, edits: list[str], standing: dict[str, str]) -> list[str]:
    import copy
    edited = copy.copy(change.start)
    edited.cells = {name: (master, dict(connections)) for name, (master, connections) in change.start.cells.items()}
    edited.driver = dict(change.start.driver)
    for line in edits:
        match = re.match(r"^eco_connect \{(.*?)\} (\w+) (\S+)$", line)
        if not match:
            continue
        instance, pin, net = match.groups()
        instance = change.register_of.get(instance, instance)
        master, connections = edited.cells[instance]
        connections[pin] = net
        if DIRECTIONS[master].get(pin) == "output":
            edited.driver[net] = (instance, pin)
    for spare, register in standing.items():
        edited.cells[register] = edited.cells.pop(spare)
        for net, (instance, pin) in list(edited.driver.items()):
            if instance == spare:
                edited.driver[net] = (register, pin)
    leaves = dict(change.target_sim.leaves)
    first = change.simulator_class(edited, leaves, change.compiled)
    second = change.simulator_class(change.target, leaves, change.compiled)
    edited_points = edited.endpoints()
    differing = []
    for point, net in sorted(change.target_points.items()):
        if point not in edited_points or first.value(edited_points[point]) != second.value(net):
            differing.append(point)
    return differing


def build(change: Change, arguments) -> int:
    start, target = change.start, change.target
    placement = Placement(change)
    prefix = arguments.prefix
    counter = itertools.count(1)
    new_nets: dict[str, str] = {}
    for point in change.new_registers:
        new_nets[point[:-2] + "/QN"] = f"{prefix}_net_{next(counter)}"

    # Gates of the plans, one for each distinct recipe
    gates: list[dict] = []
    by_recipe: dict[str, dict] = {}

    def materialize(recipe, owner):
        if recipe[0] == "net":
            return recipe[1]
        if recipe[0] == "new":
            return new_nets[recipe[1]]
        if recipe[0] == "tie":
            return TIE
        key = repr(recipe)
        if key in by_recipe:
            return by_recipe[key]["output"]
        inputs = [materialize(item, owner) for item in recipe[2]]
        entry = {"kind": recipe[1], "inputs": inputs, "output": f"{prefix}_net_{next(counter)}", "owner": owner}
        by_recipe[key] = entry
        gates.append(entry)
        return entry["output"]

    register_inputs: dict[str, str] = {}
    for point, plan in change.roots:
        register_inputs[point] = materialize(plan[1], point[:-2])

    # Anchors: cells of the start netlist on each new cell's nets
    flops = []
    for point in change.new_registers:
        register = point[:-2]
        flops.append({"kind": "SDFH", "register": register, "d": register_inputs[point],
                      "output": new_nets[register + "/QN"], "owner": register})
    items = flops + gates
    driver_of = {item["output"]: item for item in items}
    net_users: dict[str, list[dict]] = {}
    for item in items:
        for net in (item["inputs"] if "inputs" in item else [item["d"]]):
            net_users.setdefault(net, []).append(item)

    def fixed_neighbours(item):
        places = []
        nets = item["inputs"] if "inputs" in item else [item["d"]]
        for net in nets:
            if net in start.driver and net not in driver_of:
                places.append(change.places[start.driver[net][0]])
        for point, net in register_inputs.items():
            if net == item["output"] and point in change.changed:
                instance = next(name for name in start.cells if canonical(name) == point[:-2])
                places.append(change.places[instance])
        return places

    position = {}
    for item in items:
        places = fixed_neighbours(item)
        if places:
            position[id(item)] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    for _ in range(20):
        for item in items:
            places = fixed_neighbours(item)
            for net in (item["inputs"] if "inputs" in item else [item["d"]]):
                if net in driver_of and id(driver_of[net]) in position:
                    places.append(position[id(driver_of[net])])
            for user in net_users.get(item["output"], []):
                if id(user) in position:
                    places.append(position[id(user)])
            if places:
                position[id(item)] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    missing = [item["owner"] for item in items if id(item) not in position]
    if missing:
        sys.exit(f"eco_spares: no placed neighbour for the cells of {missing[0]}")

    # Clock tree of each new register, from the target's clock gate or port
    for flop in flops:
        register = flop["register"]
        target_instance = next(name for name in target.cells if canonical(name) == register)
        root, gated = clock_root(target, target.cells[target_instance][1]["CLK"])
        if root == gated:
            flop["root_net"], flop["domain"] = root, root
        else:
            gate_instance = next((name for name in start.cells if canonical(name) == root), None)
            if gate_instance is None:
                sys.exit(f"eco_spares: clock gate {root} of {register} is not in the start netlist")
            flop["root_net"] = start.cells[gate_instance][1]["GCLK"]
            flop["domain"] = clock_root(target, target.cells[next(name for name in target.cells
                                                                  if canonical(name) == root)][1]["CLK"])[0]
        flop["root"] = root
        flop["leaves"] = placement.tree_leaves(flop["root_net"], "CLK")

    # A spare flip-flop stands among the sinks of the clock leaf nearest its
    # cone, because the clock slew limit leaves the least room. The gates of a
    # register's cone fill the clusters nearest the cone and its flip-flop, so
    # that they share wires within a cluster.
    # Clock leaves that a routed trial found at the clock slew limit take no
    # spare flip-flop ('avoid' lines of the repair list).
    repair_lines = arguments.repair.read_text().splitlines() if arguments.repair else []
    avoided_leaves = set()
    for line in repair_lines:
        words = line.split("#")[0].split()
        if words and words[0] == "avoid":
            if len(words) != 2 or not any(words[1] in flop["leaves"] for flop in flops):
                sys.exit(f"eco_spares: unread line in {arguments.repair}: {line}")
            avoided_leaves.add(words[1])
    for flop in flops:
        flop["leaves"] = [leaf for leaf in flop["leaves"] if leaf not in avoided_leaves]
    # Each micron of new wire on a clock leaf added 0.7 to 1.5 ps of clock
    # slew in the routed trials, against a limit of 40 ps. A spare flip-flop
    # joins the leaf and takes the spare whose slew, the start layout's plus
    # 1.5 ps for each micron from the spare to the leaf's nearest cell, stays
    # within 38 ps, nearest its register's cone.
    slews = {}
    for line in arguments.clock_slews.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or not re.match(r"^\d+\.\d+$", words[1]):
            sys.exit(f"eco_spares: unread line in {arguments.clock_slews}: {line}")
        slews[words[0]] = float(words[1])
    for flop in flops:
        options = []
        for leaf in flop["leaves"]:
            if leaf in change.held:
                continue
            if leaf not in slews:
                sys.exit(f"eco_spares: no clock slew of {leaf} in {arguments.clock_slews}")
            for (cluster, kind), names in placement.free.items():
                for name in names if kind == "SDFH" else []:
                    place = change.places[name]
                    slew = slews[leaf] + CLOCK_SLEW_PER_UM * placement.net_reach(leaf, place) / change.units
                    cone = placement.distance(place, position[id(flop)]) / change.units
                    options.append((slew > CLOCK_SLEW_AIM, cone if slew <= CLOCK_SLEW_AIM else slew,
                                    leaf, cluster, name, slew))
        if not options:
            sys.exit(f"eco_spares: no spare flip-flop for a leaf of {flop['root']}")
        _, _, flop["clock"], flop["cluster"], flop["instance"], flop["clock_slew"] = min(options)
        placement.free[(flop["cluster"], "SDFH")].remove(flop["instance"])
        flop["reach"] = placement.distance(placement.cluster_place[flop["cluster"]], position[id(flop)]) / change.units
    for _ in range(20):
        for item in gates:
            places = fixed_neighbours(item)
            for net in item["inputs"]:
                if net in driver_of:
                    source = driver_of[net]
                    places.append(placement.cluster_place[source["cluster"]] if "cluster" in source
                                  else position[id(source)])
            for user in net_users.get(item["output"], []):
                places.append(placement.cluster_place[user["cluster"]] if "cluster" in user else position[id(user)])
            if places:
                position[id(item)] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    for item in gates:
        item["instance"], item["cluster"] = placement.take(item["kind"], position[id(item)])
        item["reach"] = placement.distance(placement.cluster_place[item["cluster"]], position[id(item)]) / change.units

    # Clock, scan enable and chain of each spare flip-flop
    chains = change.chains
    edits = []
    chain_rows = list(chains)
    for flop in flops:
        register = flop["register"]
        root, root_net, domain = flop["root"], flop["root_net"], flop["domain"]
        place = change.places[flop["instance"]]
        flop["scan_enable"] = placement.nearest_net(placement.tree_leaves("scan_en", "SE"), place, "scan_en leaf")
        chain_clock = "ring_clk" if domain == "ring_clk" else "clk"
        links = []
        for index, (chain, clock, order, instance) in enumerate(chain_rows):
            if clock != chain_clock or order == 0:
                continue
            name = change.register_of.get(instance.replace("\\", ""), instance.replace("\\", ""))
            si_net = start.cells[name][1]["SI"]
            if si_net in change.held:
                continue
            # Ahead of a flip-flop on its own clock leaf, the spare meets the
            # clock arrival for which that link's hold was closed
            other_leaf = start.cells[name][1].get("CLK") != flop["clock"]
            links.append((si_net in change.avoid, other_leaf, placement.distance(change.places[name], place),
                          index, name, si_net))
        if not links:
            sys.exit(f"eco_spares: no scan chain link for {register}")
        _, _, _, index, after, si_net = min(links)
        chain, clock, order, _ = chain_rows[index]
        flop["chain"] = (chain, order, after, si_net)
        chain_rows.insert(index, (chain, clock, order, flop["instance"]))
        chain_rows = [(c, k, (o if c != chain else None), n) for c, k, o, n in chain_rows]
        numbered, counts = [], {}
        for c, k, o, n in chain_rows:
            if o is None:
                o = counts.get(c, 0)
            counts[c] = counts.get(c, 0) + 1
            numbered.append((c, k, o, n))
        chain_rows = numbered

    # Repeaters: a new wire longer than the reach of a spare cell's drive is
    # split by spare buffers in the clusters along its way, and a start net
    # whose new loads lie far from its driver reaches them through them too
    reach = arguments.reach * change.units
    for flop in flops:
        flop["chain_net"] = flop["output"]
    loads: dict[str, list] = {}
    for item in gates:
        for index, net in enumerate(item["inputs"]):
            if net != TIE:
                loads.setdefault(net, []).append([placement.cluster_place[item["cluster"]], ("gate", item, index)])
    for flop in flops:
        loads.setdefault(flop["d"], []).append([placement.cluster_place[flop["cluster"]], ("d", flop)])
        loads.setdefault(flop["output"], []).append([change.places[flop["chain"][2]], ("chain", flop)])
    for point in change.changed:
        instance = next(name for name in start.cells if canonical(name) == point[:-2])
        loads.setdefault(register_inputs[point], []).append([change.places[instance], ("register", point)])
    source_of = {item["output"]: placement.cluster_place[item["cluster"]] for item in flops + gates}
    master_of = {item["output"]: start.cells[item["instance"]][0] for item in flops + gates}

    def drive_reach(master: str) -> float:
        """Wire that a cell drives within the slew limit. A cell of drive 1
        or less drives only within its own cluster, because the router's
        detours doubled such wires."""
        size = re.match(r"^[A-Z0-9]+?(?:x(\d+)|xp\d+)", master)
        strength = int(size.group(1)) if size and size.group(1) else 0
        return reach if strength >= 2 else reach / 6

    def move(load, net):
        kind = load[1][0]
        if kind == "gate":
            load[1][1]["inputs"][load[1][2]] = net
        elif kind == "d":
            load[1][1]["d"] = net
        elif kind == "chain":
            load[1][1]["chain_net"] = net
        else:
            register_inputs[load[1][1]] = net

    repeaters = []
    for net in sorted(list(loads)):
        if net in source_of:
            source, limit = source_of[net], drive_reach(master_of[net])
        elif net in start.driver and start.driver[net][0] in change.places:
            source = change.places[start.driver[net][0]]
            limit = drive_reach(start.cells[start.driver[net][0]][0])
        else:
            continue
        pending = loads[net]
        current = net
        while True:
            far = [load for load in pending if placement.distance(source, load[0]) > limit]
            if not far:
                break
            goal = max(far, key=lambda load: placement.distance(source, load[0]))[0]
            fraction = min(1.0, 0.8 * limit / placement.distance(source, goal))
            point = (source[0] + fraction * (goal[0] - source[0]), source[1] + fraction * (goal[1] - source[1]))
            # A repeater of a strong driver must lie nearer the far load than
            # the wire's source; a weak driver hands over within its cluster
            toward = (goal, source) if limit >= reach else None
            options = placement.take_buffer(point, [load[0] for load in far], reach / 6, toward) \
                if placement.has_buffer(point, [load[0] for load in far], reach / 6, toward) else None
            if options is None:
                break
            instance, cluster, kind = options
            place = placement.cluster_place[cluster]
            # A weak driver hands over to the nearest buffer that lies
            # nearer than its far load, even beyond its own reach
            if placement.distance(place, goal) >= placement.distance(source, goal) and \
                    (limit >= reach or placement.distance(place, source) >= placement.distance(source, goal)):
                placement.free[(cluster, kind)].append(instance)
                break
            limit = reach
            output = f"{prefix}_net_{next(counter)}"
            buffer = {"kind": kind, "inputs": buffer_inputs(kind, current), "output": output, "instance": instance,
                      "cluster": cluster, "owner": f"the wire of {net}",
                      "reach": placement.distance(place, point) / change.units}
            repeaters.append(buffer)
            moved = [load for load in pending if any(load is other for other in far)
                     or placement.distance(place, load[0]) < placement.distance(source, load[0])]
            for load in moved:
                move(load, output)
            loads[current] = [load for load in loads.get(current, []) if not any(load is other for other in moved)]
            loads[current] += load_entries(buffer, place)
            loads[output] = moved
            pending, current, source = moved, output, place
    gates += repeaters

    # Drivers that the routed trials found too weak for their new loads. Each
    # takes a spare buffer in the cluster nearest it, which takes over every
    # new load of its net. The buffers come last, so that every earlier
    # choice of spare cell stays as it was.
    drivers = {}
    for item in flops + gates:
        drivers[f"{item['instance']}/{SPARE_KINDS[item['kind']][2]}"] = item["output"]
    for net, driver in start.driver.items():
        drivers.setdefault(f"{driver[0]}/{driver[1]}", net)
    for line in repair_lines:
        words = line.split("#")[0].split()
        if not words or words[0] in ("avoid", "branch"):
            continue
        if words[0] != "buffer" or len(words) != 2 or words[1] not in drivers:
            sys.exit(f"eco_spares: unread line in {arguments.repair}: {line}")
        net = drivers[words[1]]
        instance = words[1].split("/")[0]
        near = placement.cluster_place[next(item["cluster"] for item in flops + gates if item["instance"] == instance)] \
            if instance.startswith("spare_") else change.places[instance]
        pending = loads.get(net, [])
        if not pending:
            sys.exit(f"eco_spares: {words[1]} drives no new load")
        # Where no buffer is left within reach, two inverting cells of one
        # cluster stand in for it, a NAND2 or NOR2 with both inputs joined
        # serving as an inverter
        instance_name, cluster, buffer_kind = placement.take_buffer(near, [load[0] for load in pending], reach / 6)
        stages = [buffer_kind]

        def inverting(c):
            return [name for kind in ("INV", "NAND2", "NOR2") for name in placement.free.get((c, kind), [])]

        if placement.distance(placement.cluster_place[cluster], near) > reach / 2:
            pairs = [c for c in placement.cluster_place if len(inverting(c)) >= 2
                     and placement.distance(placement.cluster_place[c], near) <= reach / 2]
            placement.free[(cluster, buffer_kind)].append(instance_name)
            if not pairs:
                change.notes.append(f"{words[1]}: no spare buffer or inverter pair within "
                                    f"{reach / 2 / change.units:.0f} um, so no repair")
                continue
            cluster = min(pairs, key=lambda c: (placement.distance(placement.cluster_place[c], near), c))
            stages = ["INV", "INV"]
        source_net = net
        for position, stage in enumerate(stages):
            if stage in BUFFER_KINDS:
                chosen = instance_name
                joined = buffer_inputs(stage, source_net)
            else:
                # An x1 inverter takes the weak driver, and an x2 cell the
                # loads, an inverter before a NAND2 or NOR2 with joined inputs
                names = inverting(cluster)

                def drive(each):
                    return start.cells[each][0].split("_")[0][-1]

                def inverter(each):
                    return each.split("_")[2].startswith("inv")

                if position == len(stages) - 1:
                    chosen = max(names, key=lambda each: (drive(each), inverter(each), each))
                else:
                    chosen = min(names, key=lambda each: (drive(each), not inverter(each), each))
                stage = next(kind for kind in ("INV", "NAND2", "NOR2") if chosen in placement.free.get((cluster, kind), []))
                placement.free[(cluster, stage)].remove(chosen)
                joined = [source_net] * len(SPARE_KINDS[stage][1])
            output = f"{prefix}_net_{next(counter)}"
            buffer = {"kind": stage, "inputs": joined, "output": output, "instance": chosen,
                      "cluster": cluster, "owner": f"the loads of {words[1]}",
                      "reach": placement.distance(placement.cluster_place[cluster], near) / change.units}
            gates.append(buffer)
            drivers[f"{chosen}/Y"] = output
            loads[source_net] = load_entries(buffer, placement.cluster_place[cluster])
            source_net = output
        for load in pending:
            move(load, source_net)
        loads[source_net] = pending

    # Edit list
    touched = set()
    losing = set()

    def connect(instance, pin, net):
        instance = change.register_of.get(instance, instance)
        old = start.cells[instance][1].get(pin) if instance in start.cells else None
        instance = change.spare_of.get(instance, instance)
        if old:
            touched.add(old)
            losing.add(old)
        touched.add(net)
        edits.append(f"eco_connect {{{instance}}} {pin} {net}")

    lines = ["# " + "=" * 78, f"# {arguments.out.name}", f"# {arguments.title}",
             "# " + "=" * 78, "#",
             f"# Written by scripts/eco_spares.py from {arguments.start}, {arguments.target}",
             f"# and {arguments.def_path}, with the scan chains of {arguments.chains}.", ""]
    edits.append("# New registers on spare flip-flops")
    for flop in flops:
        instance = flop["instance"]
        chain, order, after, si_net = flop["chain"]
        edits.append(f"# {flop['register']}: cluster {flop['cluster']}, {flop['reach']:.1f} um from its cone, "
                     f"clock leaf {flop['clock']} at {flop['clock_slew']:.1f} ps estimated, "
                     f"chain {chain} ahead of {after}")
        connect(instance, "D", flop["d"])
        connect(instance, "CLK", flop["clock"])
        connect(instance, "SE", flop["scan_enable"])
        connect(instance, "SI", si_net)
        connect(instance, "QN", flop["output"])
        connect(after, "SI", flop["chain_net"])
    edits.append("")
    edits.append("# Gates of the new and changed cones")
    for item in gates:
        suffixes, pins, output = SPARE_KINDS[item["kind"]]
        edits.append(f"# {item['kind']} for {item['owner']}: cluster {item['cluster']}, {item['reach']:.1f} um from its nets")
        for pin, net in zip(pins, item["inputs"]):
            if net != TIE:
                connect(item["instance"], pin, net)
        connect(item["instance"], output, item["output"])
    edits.append("")
    edits.append("# Register inputs moved to the new cones")
    for point in change.changed:
        instance = next(name for name in start.cells if canonical(name) == point[:-2])
        connect(instance, point.rsplit("/", 1)[1], register_inputs[point])

    # The edited start netlist, simulated beside the target on the same
    # patterns, with each spare flip-flop standing for its register
    edited = verify(change, edits, {flop["instance"]: flop["register"] for flop in flops})
    if edited:
        sys.exit(f"eco_spares: the edited netlist differs from the target at {len(edited)} endpoints, "
                 f"first {edited[0]}")
    # A net that loses a pin or changes its driver is routed in full, which a
    # wire on a held layer forbids; one that only gains pins keeps its wires.
    held = sorted(net for net in losing | {item["output"] for item in flops + gates} if net in change.held)
    if held:
        sys.exit(f"eco_spares: nets with wires on a held layer would be routed in full: {' '.join(held)}")
    tapped_held = sorted(net for net in touched if net in change.held)
    unlisted = [net for net in tapped_held if net not in change.branch]
    if unlisted:
        sys.exit(f"eco_spares: nets with wires on a held layer are tapped without a branch line: {' '.join(unlisted)}")
    used = [item["instance"] for item in flops + gates]
    clusters = {}
    for item in flops + gates:
        clusters.setdefault(item["cluster"], []).append(item["instance"])
    ties = {f"spare_c{cluster:02d}_low" for cluster in clusters}
    touched |= ties
    summary = [f"# Registers: {len(flops)} new on spare flip-flops, {len(change.changed)} with a changed input",
               f"# Spare cells used: {len(used)} in {len(clusters)} clusters ({', '.join(str(c) for c in sorted(clusters))})",
               f"# Nets whose pins change: {len(touched)}"]
    if tapped_held:
        summary.append(f"# Nets that gain pins beside their wires on held layers: {' '.join(tapped_held)}")
    unused_branch = sorted(change.branch - touched)
    if unused_branch:
        summary.append(f"# Branch nets of the repair list that take no tap: {' '.join(unused_branch)}")
    summary += [f"# {note}" for note in change.notes]
    arguments.out.write_text("\n".join(lines[:7] + summary + [""] + edits) + "\n")
    print(f"eco_spares: {len(flops)} new registers, {len(change.changed)} changed, {len(used)} spare cells "
          f"in {len(clusters)} clusters, {len(touched)} nets with changed pins")
    for item in flops + gates:
        print(f"  {item['instance']:22s} {item['kind']:6s} {item['reach']:5.1f} um  {item['owner']}")

    if arguments.chains_out:
        text = [arguments.chains.read_text().splitlines()[0]]
        text += [f"{c:<5} {k:<8} {o:<6} {n}" for c, k, o, n in chain_rows]
        arguments.chains_out.write_text("\n".join(text) + "\n")

    # The sign-off configuration names the spare flip-flops under [frozen]
    # except and bounds the rerouted nets by the changed nets
    if arguments.config:
        config = tomllib.loads(arguments.config.read_text())
        listed = set(config.get("frozen", {}).get("except", []))
        wanted = {flop["instance"] for flop in flops}
        status = 0
        if listed != wanted:
            print(f"eco_spares: [frozen] except of {arguments.config} differs from the spare flip-flops used, "
                  f"{len(wanted - listed)} missing and {len(listed - wanted)} extra", file=sys.stderr)
            status = 1
        bound = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
        if bound != [len(touched)]:
            print(f"eco_spares: the nets_rerouted goal of {arguments.config} is {bound}, "
                  f"not the {len(touched)} nets whose pins change", file=sys.stderr)
            status = 1
        return status
    return 0


# ------------------------------------------------------------------------------
# Check of an edit list made by hand
# ------------------------------------------------------------------------------

def check(change: Change, arguments) -> int:
    """The start netlist with the edits applied is simulated beside the target
    on the same patterns, each new register standing on the spare flip-flop
    that the list gives it. The spare flip-flops and the nets whose pins change
    are held to the configuration's [frozen] except list and nets_rerouted goal."""
    text = arguments.check.read_text()
    edits = [line for line in text.splitlines() if line.startswith("eco_connect ")]
    standing = read_standing([arguments.check])
    registers = {f"{register}/D" for register in standing.values()}
    status = 0
    if registers != set(change.new_registers):
        print(f"eco_spares: the edit list gives spare flip-flops to {sorted(registers)}, "
              f"and the target's new registers are {sorted(change.new_registers)}", file=sys.stderr)
        status = 1
    differing = verify(change, edits, standing)
    if differing:
        print(f"eco_spares: the edited netlist differs from the target at {len(differing)} endpoints, "
              f"first {differing[0]}", file=sys.stderr)
        status = 1
    touched = set()
    for line in edits:
        instance, pin, net = re.match(r"^eco_connect \{(.*?)\} (\w+) (\S+)$", line).groups()
        key = change.register_of.get(instance, instance)
        old = change.start.cells[key][1].get(pin) if key in change.start.cells else None
        if old:
            touched.add(old)
        touched.add(net)
    held = sorted(net for net in touched if net in change.held)
    if held:
        print(f"eco_spares: nets with wires on a held layer change pins: {' '.join(held)}", file=sys.stderr)
        status = 1
    if arguments.config:
        config = tomllib.loads(arguments.config.read_text())
        listed = set(config.get("frozen", {}).get("except", []))
        if listed != set(standing):
            print(f"eco_spares: [frozen] except of {arguments.config} differs from the spare flip-flops used",
                  file=sys.stderr)
            status = 1
        bound = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
        if bound != [len(touched)]:
            print(f"eco_spares: the nets_rerouted goal of {arguments.config} is {bound}, "
                  f"not the {len(touched)} nets whose pins change", file=sys.stderr)
            status = 1
    # Each spare flip-flop goes into the chain ahead of the flip-flop whose
    # scan input the list moves to its output
    if arguments.chains_out:
        rows = list(change.chains)
        for spare in sorted(standing):
            output = next((net for line in edits
                           for instance, pin, net in [re.match(r"^eco_connect \{(.*?)\} (\w+) (\S+)$", line).groups()]
                           if instance == spare and pin == "QN"), None)
            after = next((instance for line in edits
                          for instance, pin, net in [re.match(r"^eco_connect \{(.*?)\} (\w+) (\S+)$", line).groups()]
                          if pin == "SI" and net == output and instance != spare), None)
            index = next((i for i, row in enumerate(rows) if row[3].replace("\\", "") == after), None)
            if output is None or index is None:
                print(f"eco_spares: no scan link for {spare} in the edit list", file=sys.stderr)
                return 1
            chain, clock, order, _ = rows[index]
            rows.insert(index, (chain, clock, order, spare))
        counts: dict[int, int] = {}
        text = [arguments.chains.read_text().splitlines()[0]]
        for chain, clock, _, name in rows:
            text.append(f"{chain:<5} {clock:<8} {counts.get(chain, 0):<6} {name}")
            counts[chain] = counts.get(chain, 0) + 1
        arguments.chains_out.write_text("\n".join(text) + "\n")
    print(f"eco_spares: {arguments.check} compared with the target at {len(change.target_points)} endpoints, "
          f"{len(differing)} differing, {len(standing)} new registers, {len(touched)} nets with changed pins")
    return status


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--check", type=Path, help="edit list made by hand, checked against the target")
    parser.add_argument("--title", default="Spare-cell gate change of the readback-status ECO")
    parser.add_argument("--standing", type=Path, action="append", default=[],
                        help="edit list of an earlier ECO on the start database")
    parser.add_argument("--chains-out", type=Path)
    parser.add_argument("--config", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reach", type=float, default=18.0, help="longest new wire in um that a spare cell drives")
    parser.add_argument("--repair", type=Path, help="drivers that take a spare buffer for their new loads")
    parser.add_argument("--clock-slews", type=Path,
                        help="worst clock slew on the pins of each clock net of the start layout")
    arguments = parser.parse_args()

    if not arguments.check and not (arguments.out and arguments.clock_slews):
        parser.error("--out and --clock-slews are needed unless --check is given")
    change = Change(arguments)
    change.new_state()
    change.justify()
    change.simulate()
    change.endpoints()
    if arguments.check:
        return check(change, arguments)
    change.domains()
    change.avoided_nets()
    change.derive()
    return build(change, arguments)


if __name__ == "__main__":
    sys.exit(main())
