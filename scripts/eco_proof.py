#!/usr/bin/env python3
"""Functional ECO by proof: sinks of a routed netlist and a new netlist compared by SAT, the changed cones cut at proven equivalent nets and mapped onto spare cell types."""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import random
import re
import sys
import time
from collections import Counter, defaultdict

from pysat.solvers import Solver

import netlist

SPARE_TYPES = ["NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "AO22x1", "XOR2x1", "INVx1", "BUFx2"]

# A cluster has four inverters, two NAND2 and two NOR2, but one each of the four-input
# cells and the XOR2, so the cover counts those as 2.5 cells: it takes one only where it
# stands for three or more of the others, and the patch can stay within the nearest clusters
SCARCE_TYPES = {"AOI22x1": 2.5, "OAI22x1": 2.5, "AO22x1": 2.5, "XOR2x1": 2.5}
SPARE_FLOP = "SDFHx1"
SIGNATURE_BITS = 2048
PATTERN_LIMIT = 1024
# SAT calls for one net's resubstitution; past it the net is left to the cone
TEMPLATE_TRIES = 40


class Failure(Exception):
    pass


# Liberty

class CellType:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.ff = None
        self.ff_attributes = {}
        self.other_state = False

    @property
    def kind(self):
        if self.other_state:
            return "black box"
        if self.ff is not None:
            if "clear" in self.ff_attributes or "preset" in self.ff_attributes:
                return "unknown"
            return "register"
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if outputs and all(pin in self.functions for pin in outputs):
            return "logic"
        return "unknown"

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*(pin|pg_pin)\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_GROUP = re.compile(r'^\s*(ff|latch|statetable|test_cell)\s*\(\s*"?([^)"]*)"?')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(direction|function|next_state|clocked_on|clear|preset)\s*:\s*"?([^";]*)"?')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        where = None
        with opener(path, "rt") as text:
            for line in text:
                if "(" not in line and ":" not in line:
                    continue
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), CellType(match.group(1)))
                    where = None
                    continue
                if cell is None:
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    where = match.group(2) if match.group(1) == "pin" else None
                    continue
                match = LIBERTY_GROUP.match(line)
                if match:
                    if match.group(1) == "ff":
                        cell.ff = [name.strip() for name in match.group(2).split(",")]
                        where = "ff"
                    else:
                        cell.other_state = True
                        where = None
                    continue
                match = LIBERTY_ATTRIBUTE.match(line)
                if match is None or where is None:
                    continue
                attribute, value = match.group(1), match.group(2).strip()
                if where == "ff":
                    cell.ff_attributes[attribute] = value
                elif attribute == "direction":
                    cell.pins[where] = value
                elif attribute == "function":
                    cell.functions[where] = value
    return cells


# Boolean expressions of Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")


def parse_expression(text):
    tokens = []
    position = 0
    while text[position:].strip():
        match = EXPRESSION_TOKEN.match(text, position)
        if match is None:
            raise Failure(f"function '{text}' not understood")
        name, constant, operator = match.groups()
        tokens.append(("name", name) if name else ("const", int(constant)) if constant else ("op", operator))
        position = match.end()
    tokens.append(("end", None))
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                take()
                terms.append(parse_unary())
            elif kind in ("name", "const") or value in ("!", "("):
                terms.append(parse_unary())
            else:
                return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        kind, value = take()
        if value == "!":
            node = ("not", parse_unary())
        elif value == "(":
            node = parse_or()
            if take() != ("op", ")"):
                raise Failure(f"function '{text}': missing ')'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise Failure(f"function '{text}': unexpected '{value}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek()[0] != "end":
        raise Failure(f"function '{text}' has trailing text")
    return tree


def expression_names(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return expression_names(tree[1])
    return set().union(*(expression_names(term) for term in tree[1]))


def evaluate(tree, values, algebra):
    """The expression over `values` in an algebra with and_, or_, xor, not_ and const."""
    kind = tree[0]
    if kind == "var":
        if tree[1] not in values:
            raise Failure(f"pin {tree[1]} of a function is not connected")
        return values[tree[1]]
    if kind == "const":
        return algebra.const(tree[1])
    if kind == "not":
        return algebra.not_(evaluate(tree[1], values, algebra))
    terms = [evaluate(term, values, algebra) for term in tree[1]]
    combine = {"and": algebra.and_, "or": algebra.or_, "xor": algebra.xor}[kind]
    result = terms[0]
    for term in terms[1:]:
        result = combine(result, term)
    return result


class Words:
    """Bit-parallel values of a given width, as plain integers."""

    def __init__(self, width):
        self.mask = (1 << width) - 1

    def const(self, value):
        return self.mask if value else 0

    def not_(self, a):
        return a ^ self.mask

    def and_(self, a, b):
        return a & b

    def or_(self, a, b):
        return a | b

    def xor(self, a, b):
        return a ^ b


# And-inverter graph with simulation and SAT

class Graph:
    """Literals are 2 * node + inverted; node 0 is constant false."""

    def __init__(self):
        self.nodes = [None]
        self.table = {}
        self.keys = {}
        self.values = [0]
        self.words = Words(SIGNATURE_BITS)
        self.patterns = {}
        self.pattern_count = 0
        self.pattern_values = [0]

    def input(self, key):
        if key not in self.keys:
            self.keys[key] = 2 * len(self.nodes)
            self.nodes.append(key)
        return self.keys[key]

    def const(self, value):
        return 1 if value else 0

    def not_(self, a):
        return a ^ 1

    def and_(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        node = self.table.get((a, b))
        if node is None:
            node = len(self.nodes)
            self.nodes.append((a, b))
            self.table[(a, b)] = node
        return 2 * node

    def or_(self, a, b):
        return self.and_(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.or_(self.and_(a, b ^ 1), self.and_(a ^ 1, b))

    def signature(self, lit):
        """Simulated value of a literal on random inputs, seeded by each input's name."""
        mask = self.words.mask
        for node in range(len(self.values), len(self.nodes)):
            entry = self.nodes[node]
            if isinstance(entry, str):
                seed = int.from_bytes(hashlib.sha256(entry.encode()).digest()[:8], "little")
                self.values.append(random.Random(seed).getrandbits(SIGNATURE_BITS))
            else:
                a, b = entry
                value_a = self.values[a >> 1] ^ (mask if a & 1 else 0)
                value_b = self.values[b >> 1] ^ (mask if b & 1 else 0)
                self.values.append(value_a & value_b)
        return self.values[lit >> 1] ^ (mask if lit & 1 else 0)


    def add_pattern(self, model):
        """A SAT counterexample as one more simulation pattern."""
        if self.pattern_count >= PATTERN_LIMIT:
            return
        true = set(value - 1 for value in model if value > 0)
        for node in self.keys.values():
            node >>= 1
            self.patterns[node] = self.patterns.get(node, 0) | ((node in true) << self.pattern_count)
        self.pattern_count += 1
        self.pattern_values = [0]

    def pattern(self, lit):
        """Value of a literal on the counterexamples seen so far."""
        mask = (1 << self.pattern_count) - 1
        for node in range(len(self.pattern_values), len(self.nodes)):
            entry = self.nodes[node]
            if isinstance(entry, str):
                self.pattern_values.append(self.patterns.get(node, 0))
            else:
                a, b = entry
                value_a = self.pattern_values[a >> 1] ^ (mask if a & 1 else 0)
                value_b = self.pattern_values[b >> 1] ^ (mask if b & 1 else 0)
                self.pattern_values.append(value_a & value_b)
        return self.pattern_values[lit >> 1] ^ (mask if lit & 1 else 0)

    def may_equal(self, a, b):
        return self.signature(a) == self.signature(b) and self.pattern(a) == self.pattern(b)


class Prover:
    """Incremental SAT over the graph; every call has a conflict budget."""

    def __init__(self, graph, budget):
        self.graph = graph
        self.budget = budget
        self.solver = Solver(name="cadical195")
        self.solver.add_clause([-1])
        self.encoded = {0}
        self.calls = 0
        self.undecided = 0
        self.seconds = 0.0

    @staticmethod
    def variable(lit):
        return -((lit >> 1) + 1) if lit & 1 else (lit >> 1) + 1

    def encode(self, lit):
        stack = [lit >> 1]
        while stack:
            node = stack.pop()
            if node in self.encoded:
                continue
            self.encoded.add(node)
            entry = self.graph.nodes[node]
            if isinstance(entry, str):
                continue
            a, b = entry
            out, va, vb = node + 1, self.variable(a), self.variable(b)
            self.solver.add_clause([-out, va])
            self.solver.add_clause([-out, vb])
            self.solver.add_clause([out, -va, -vb])
            stack.extend((a >> 1, b >> 1))

    def compare(self, a, b):
        """'equal', 'changed' or 'undecided', and whether SAT was needed."""
        if a == b:
            return "equal", False
        if a == b ^ 1:
            return "changed", False
        miter = self.graph.xor(a, b)
        self.encode(miter)
        self.calls += 1
        start = time.time()
        self.solver.conf_budget(self.budget)
        answer = self.solver.solve_limited(assumptions=[self.variable(miter)])
        self.seconds += time.time() - start
        if answer is None:
            self.undecided += 1
            return "undecided", True
        if answer is False:
            # proven equal: keep it for later calls
            self.solver.add_clause([-self.variable(a), self.variable(b)])
            self.solver.add_clause([self.variable(a), -self.variable(b)])
            return "equal", True
        self.graph.add_pattern(self.solver.get_model())
        return "changed", True


# One netlist over the graph

class Level:
    """A flat netlist whose nets are graph literals over the common cut.

    The cut's inputs are shared by name between netlists: ports, the state of each
    register (its stored value of D) and the outputs of each black box."""

    def __init__(self, label, design, library, macros, graph, constants, ignored):
        self.label = label
        self.design = design
        self.library = library
        self.graph = graph
        self.constants = constants
        self.kinds = {}
        self.ignored = []
        self.physical = 0
        for instance, master in design.instances.items():
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in ignored):
                self.kinds[instance] = "ignored"
                self.ignored.append(instance)
            elif instance not in design.pins and master in macros and master not in library:
                self.kinds[instance] = "physical"
                self.physical += 1
            elif master in library:
                kind = library[master].kind
                if kind == "unknown":
                    raise Failure(f"{label}: {instance}: cell {master} has no function that this script handles")
                self.kinds[instance] = kind
            elif master in macros and macros[master].kind.startswith("BLOCK"):
                self.kinds[instance] = "black box"
            else:
                raise Failure(f"{label}: {instance}: unknown cell {master}")
        self.macros = macros
        self.driver = {}
        for instance, pins in design.pins.items():
            for pin, net in pins.items():
                if self.direction(instance, pin) == "output":
                    if net in self.driver:
                        raise Failure(f"{label}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        for port, (direction, net) in design.ports.items():
            if direction == "INPUT":
                self.driver[net] = (None, port)
        self.lits = {}
        self.trees = {}

    def direction(self, instance, pin):
        master = self.design.instances[instance]
        if master in self.library:
            return self.library[master].pins.get(pin, "")
        macro = self.macros[master]
        return macro.pins.get(pin, macro.pins.get(pin.split("[")[0], "")).lower()

    def tree(self, master, attribute, pin=None):
        key = (master, attribute, pin)
        if key not in self.trees:
            cell = self.library[master]
            text = cell.functions[pin] if attribute == "function" else cell.ff_attributes.get(attribute)
            if text is None:
                raise Failure(f"cell {master} has no {attribute}")
            self.trees[key] = parse_expression(text)
        return self.trees[key]

    def polarity(self, master):
        """1 where the cell's first state variable holds the complement of D."""
        tree = self.tree(master, "next_state")
        names = expression_names(tree)
        if "D" not in names:
            raise Failure(f"register cell {master} has no D pin in its next state")
        words = Words(1)
        low = {name: 0 for name in names}
        if evaluate(tree, {**low, "D": 1}, words) == 1 and evaluate(tree, low, words) == 0:
            return 0
        if evaluate(tree, {**low, "D": 1}, words) == 0 and evaluate(tree, low, words) == 1:
            return 1
        raise Failure(f"register cell {master}: next state does not follow D with its other inputs low")

    def state_values(self, instance):
        master = self.design.instances[instance]
        state = self.graph.input(f"reg:{instance}") ^ self.polarity(master)
        first, second = self.library[master].ff
        return {first: state, second: state ^ 1}

    def next_state(self, instance, overrides=None):
        """The register's next stored value of D, as a literal."""
        master = self.design.instances[instance]
        tree = self.tree(master, "next_state")
        pins = {**self.design.pins.get(instance, {}), **(overrides or {})}
        values = {}
        for name in expression_names(tree):
            if name not in pins:
                raise Failure(f"{self.label}: {instance}: pin {name} is not connected")
            net = pins[name]
            values[name] = net if isinstance(net, int) else self.lit(net)
        return evaluate(tree, values, self.graph) ^ self.polarity(master)

    def lit(self, net):
        if net in self.lits:
            return self.lits[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.lits:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.lits[current] = self.graph.const(current == "1'b1")
                continue
            source = self.driver.get(current)
            if source is None:
                raise Failure(f"{self.label}: net {current} has no driver")
            instance, pin = source
            if instance is None:
                if pin in self.constants:
                    self.lits[current] = self.graph.const(self.constants[pin])
                else:
                    self.lits[current] = self.graph.input(f"port:{pin}")
                continue
            kind = self.kinds[instance]
            master = self.design.instances[instance]
            # A spare's output (a spare flop in a scan chain) is left free, so that it can
            # only make a sink differ, never equal
            if kind == "ignored":
                self.lits[current] = self.graph.input(f"ignored:{instance}/{pin}")
                continue
            if kind == "black box":
                self.lits[current] = self.graph.input(f"pin:{instance}/{pin}")
                continue
            if kind == "register":
                tree = self.tree(master, "function", pin)
                self.lits[current] = evaluate(tree, self.state_values(instance), self.graph)
                continue
            tree = self.tree(master, "function", pin)
            pins = self.design.pins[instance]
            names = expression_names(tree)
            unconnected = [name for name in names if name not in pins]
            if unconnected:
                raise Failure(f"{self.label}: {instance}: input {unconnected[0]} is not connected")
            missing = [pins[name] for name in names if pins[name] not in self.lits]
            if missing:
                if len(stack) > 2 * len(self.driver):
                    raise Failure(f"{self.label}: combinational loop through {instance}")
                stack.extend(missing)
                continue
            self.lits[current] = evaluate(tree, {name: self.lits[pins[name]] for name in names}, self.graph)
        return self.lits[net]

    def registers(self):
        return sorted(name for name, kind in self.kinds.items() if kind == "register")

    def sinks(self):
        """Sink name to a function giving its literal: registers' D, black-box inputs, output ports."""
        result = {}
        for instance in self.registers():
            result[f"{instance}/D"] = ("register", instance)
        for instance, kind in self.kinds.items():
            if kind != "black box":
                continue
            for pin, net in self.design.pins.get(instance, {}).items():
                if self.direction(instance, pin) == "input":
                    result[f"{instance}/{pin}"] = ("pin", net)
        for port, (direction, net) in self.design.ports.items():
            if direction == "OUTPUT":
                result[port] = ("port", net)
        return result

    def sink_lit(self, sink):
        kind, item = sink
        return self.next_state(item) if kind == "register" else self.lit(item)

    def origin(self, net):
        """How a net comes from its source: through how many buffers or inverters, from what."""
        depth = 0
        while True:
            source = self.driver.get(net)
            if source is None or source[0] is None:
                return depth, "port", source[1] if source else net
            instance, pin = source
            master = self.design.instances[instance]
            if self.kinds[instance] != "logic":
                return depth, self.kinds[instance], instance
            inputs = self.library[master].inputs()
            if len(inputs) != 1 or inputs[0] not in self.design.pins[instance]:
                return depth, "logic", instance
            depth += 1
            net = self.design.pins[instance][inputs[0]]


# Sinks

def compare_sinks(base, new, prover, unchecked):
    base_sinks = base.sinks()
    new_sinks = new.sinks()
    results = {}
    skipped = []
    new_registers = []
    removed = []
    missing = []
    for name in sorted(set(base_sinks) | set(new_sinks)):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in unchecked):
            skipped.append(name)
            continue
        if name not in base_sinks:
            if new_sinks[name][0] == "register":
                new_registers.append(new_sinks[name][1])
            else:
                missing.append(f"{name} (new netlist only)")
            continue
        if name not in new_sinks:
            if base_sinks[name][0] == "register":
                removed.append(base_sinks[name][1])
            else:
                missing.append(f"{name} (base only)")
            continue
        base_lit = base.sink_lit(base_sinks[name])
        new_lit = new.sink_lit(new_sinks[name])
        results[name] = prover.compare(base_lit, new_lit)
    return base_sinks, new_sinks, results, skipped, new_registers, removed, missing


# Cut points: nets of the new netlist proven equal or complementary to a base net

class Taps:
    """Base nets by literal and by signature, with the order in which to prefer them."""

    def __init__(self, base, prover, avoid):
        self.base = base
        self.prover = prover
        self.avoid = avoid
        self.by_lit = defaultdict(list)
        self.by_signature = defaultdict(set)
        self.proofs = Counter()
        mask = base.graph.words.mask
        for net, source in base.driver.items():
            if source[0] is not None and base.kinds[source[0]] == "ignored":
                continue
            try:
                lit = base.lit(net)
            except Failure:
                continue
            if lit in (0, 1):
                continue
            self.by_lit[lit].append(net)
        for lit in self.by_lit:
            signature = base.graph.signature(lit)
            key, phase = (signature ^ mask, 1) if signature & 1 else (signature, 0)
            self.by_signature[key].add(lit ^ phase)
        self.memo = {}

    def score(self, net):
        if net.startswith("new:"):
            return (False, False, 0, net)
        depth, kind, source = self.base.origin(net)
        avoided = any(fnmatch.fnmatchcase(source, pattern) for pattern in self.avoid)
        # Inputs are tapped after their hold buffers; other nets as near their source as possible
        reach = -depth if kind == "port" else depth
        return (avoided, kind == "port" and depth == 0, reach, net)

    def equivalents(self, lit):
        """Base literals proven equal to lit, and proven equal to its complement."""
        if lit in self.memo:
            return self.memo[lit]
        graph = self.base.graph
        mask = graph.words.mask
        equal, complement = set(), set()
        if lit in self.by_lit:
            equal.add(lit)
            self.proofs["structural"] += 1
        if lit ^ 1 in self.by_lit:
            complement.add(lit ^ 1)
            self.proofs["structural"] += 1
        # Nets off an avoided source are looked for even where the graph has a match
        found = [net for base_lit in equal | complement for net in self.by_lit[base_lit]]
        if lit not in (0, 1) and all(self.score(net)[0] for net in found):
            signature = graph.signature(lit)
            key, phase = (signature ^ mask, 1) if signature & 1 else (signature, 0)
            for candidate in sorted(self.by_signature.get(key, ())):
                for base_lit in (candidate, candidate ^ 1):
                    if base_lit not in self.by_lit or base_lit in equal | complement:
                        continue
                    relation = equal if graph.signature(base_lit) == signature else complement
                    target = base_lit if relation is equal else base_lit ^ 1
                    if not graph.may_equal(lit, target):
                        self.proofs["candidate refuted by a counterexample"] += 1
                        continue
                    answer, _ = self.prover.compare(lit, target)
                    self.proofs[f"candidate {answer}"] += 1
                    if answer == "undecided":
                        raise Failure(f"cut point proof undecided (budget {self.prover.budget} conflicts)")
                    if answer == "equal":
                        relation.add(base_lit)
        result = (sorted({net for base_lit in equal for net in self.by_lit[base_lit]}, key=self.score),
                  sorted({net for base_lit in complement for net in self.by_lit[base_lit]}, key=self.score))
        self.memo[lit] = result
        return result


# Resubstitution: a net of the new netlist as one spare cell over nets that the base carries

class Divisors:
    """Base nets near the change, and the templates of one spare cell over them.

    A template is tried on simulation signatures first and used only once SAT proves it.
    Anchors (the base's own nets at the changed sinks) may go to two pins of an AO22,
    AOI22 or OAI22, so that a sink can be patched as its old value with one term more."""

    PAIR_LIMIT = 400

    def __init__(self, base, library, taps, nets, extra, anchors):
        self.base = base
        self.library = library
        self.taps = taps
        self.graph = base.graph
        self.names = dict(extra)
        for net in sorted(nets, key=taps.score):
            try:
                lit = base.lit(net)
            except Failure:
                continue
            if lit not in (0, 1) and lit not in self.names and not taps.score(net)[0]:
                self.names[lit] = net
        self.anchors = [lit ^ phase for lit in anchors for phase in (0, 1)]
        self.choices = []
        for lit in self.names:
            for phase in (0, 1):
                if phase == 0 or lit ^ 1 not in self.names:
                    self.choices.append((lit ^ phase, phase, self.graph.signature(lit ^ phase)))
        self.by_signature = {}
        for choice in self.choices:
            self.by_signature.setdefault(choice[2], choice)
        self.proofs = Counter()

    def describe(self, lit):
        return self.names[lit] if lit in self.names else f"!{self.names[lit ^ 1]}"

    def cost(self, lit):
        return 0 if lit in self.names else 1

    def candidates(self, target):
        """(inverters, cell type, pins as literals) for target's signature."""
        mask = self.graph.words.mask
        graph = self.graph
        found = []
        inverse = target ^ mask

        def pairs(pool, test):
            pool = sorted(pool, key=lambda choice: choice[1])[:self.PAIR_LIMIT]
            for index, first in enumerate(pool):
                for second in pool[index:]:
                    if test(first[2], second[2]):
                        yield first, second

        covering = [c for c in self.choices if c[2] & inverse == inverse]
        for x, y in pairs(covering, lambda a, b: a & b == inverse):
            found.append((x[1] + y[1], "NAND2x1", {"A": x[0], "B": y[0]}))
        inside = [c for c in self.choices if c[2] & target == 0]
        for x, y in pairs(inside, lambda a, b: a | b == inverse):
            found.append((x[1] + y[1], "NOR2x1", {"A": x[0], "B": y[0]}))
        for x in self.choices:
            y = self.by_signature.get(target ^ x[2])
            if y is not None:
                found.append((x[1] + y[1], "XOR2x1", {"A": x[0], "B": y[0]}))
        for anchor in self.anchors:
            signature = graph.signature(anchor)
            inverted = self.cost(anchor)
            for kind, goal in (("AO22x1", target), ("AOI22x1", inverse)):
                if signature & goal == signature:
                    rest = goal & ~signature & mask
                    pool = [c for c in self.choices if c[2] & rest == rest]
                    for x, y in pairs(pool, lambda a, b: (a & b) | signature == goal):
                        found.append((inverted + x[1] + y[1], kind,
                                      {"A1": anchor, "A2": anchor, "B1": x[0], "B2": y[0]}))
            for kind, goal in (("AO22x1", target), ("OAI22x1", inverse)):
                if goal & signature == goal:
                    pool = [c for c in self.choices if c[2] & signature & ~goal == 0]
                    for x, y in pairs(pool, lambda a, b: (a | b) & signature == goal):
                        pins = ({"A1": anchor, "A2": x[0], "B1": anchor, "B2": y[0]} if kind == "AO22x1"
                                else {"A1": anchor, "A2": anchor, "B1": x[0], "B2": y[0]})
                        found.append((inverted + x[1] + y[1], kind, pins))
        return sorted(found, key=lambda item: (item[0], item[1], sorted(item[2].values())))

    def resubstitute(self, lit, prover, limit):
        """One proven cell for lit, or None; inverters on its inputs are counted against limit."""
        tries = 0
        for inverters, kind, pins in self.candidates(self.graph.signature(lit)):
            if inverters > limit:
                break
            kind = f"{kind}_ASAP7_75t_L"
            cell = self.library[kind]
            cell_lit = evaluate(parse_expression(cell.functions[cell.outputs()[0]]), pins, self.graph)
            if not self.graph.may_equal(lit, cell_lit):
                self.proofs["template refuted by a counterexample"] += 1
                continue
            tries += 1
            if tries > TEMPLATE_TRIES:
                self.proofs["templates left untried"] += 1
                break
            answer, _ = prover.compare(lit, cell_lit)
            self.proofs[f"template {answer}"] += 1
            if answer == "undecided":
                raise Failure(f"resubstitution proof undecided (budget {prover.budget} conflicts)")
            if answer == "equal":
                return kind, pins
        return None


def nearby_nets(base, starts, back, forward, limit):
    """Base nets up to `back` cells behind and `forward` cells ahead of the start nets."""
    loads = defaultdict(list)
    for instance, pins in base.design.pins.items():
        if base.kinds[instance] == "logic":
            for pin, net in pins.items():
                if base.direction(instance, pin) == "input":
                    loads[net].append(instance)
    found = set(starts)
    for steps, forward_step in ((back, False), (forward, True)):
        frontier = set(starts)
        for _ in range(steps):
            following = set()
            for net in frontier:
                if forward_step:
                    instances = loads.get(net, ())
                else:
                    source = base.driver.get(net)
                    instances = [source[0]] if source and source[0] and base.kinds[source[0]] == "logic" else []
                for instance in instances:
                    for pin, other in base.design.pins[instance].items():
                        is_output = base.direction(instance, pin) == "output"
                        if is_output == forward_step:
                            following.add(other)
            following -= found
            found |= following
            frontier = following
            if len(found) > limit:
                break
    return found


def find_cone(new, taps, roots, register_leaves, divisors=None, prover=None):
    """Cells of the new netlist behind the roots, down to nets that the base carries.

    register_leaves gives the literal of each new register's output net. With divisors,
    a net that one spare cell over them gives is cut there too."""
    cut = {}
    cells = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        lit = new.lit(net)
        if lit in (0, 1):
            continue
        if lit in register_leaves or lit ^ 1 in register_leaves:
            cut[net] = ([register_leaves[lit]], []) if lit in register_leaves else ([], [register_leaves[lit ^ 1]])
            continue
        equal, complement = taps.equivalents(lit)
        if equal or complement:
            cut[net] = (equal, complement)
            continue
        if divisors is not None:
            found = divisors.resubstitute(lit, prover, limit=1)
            if found is not None:
                cut[net] = ("resub", *found)
                continue
        instance, pin = new.driver.get(net, (None, None))
        if instance is None or new.kinds[instance] != "logic":
            raise Failure(f"new netlist net {net} has no counterpart in the base and no logic driver")
        cells.add(instance)
        master = new.design.instances[instance]
        for name in expression_names(new.tree(master, "function", pin)):
            stack.append(new.design.pins[instance][name])
    return cells, cut


def plain(name):
    return re.sub(r"\W+", "_", re.sub(r"\$_\w*_$", "", name)).strip("_")


def cone_size(new, cells, cut, root):
    reached = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in cut:
            continue
        source = new.driver.get(net)
        if source is None or source[0] not in cells or source[0] in reached:
            continue
        reached.add(source[0])
        stack.extend(new.design.pins[source[0]].values())
    return reached


# Mapping onto the spare types

class Mapper:
    """Cut-based covering of the cone's graph by the spare types, fewest cells first."""

    MAX_LEAVES = 4
    MAX_CUTS = 24

    def __init__(self, library, types):
        self.library = library
        self.types = types
        self.matches = defaultdict(list)
        for rank, name in enumerate(types):
            cell = library[name]
            if cell.functions[cell.outputs()[0]].strip() in cell.inputs():
                continue
            tree = parse_expression(cell.functions[cell.outputs()[0]])
            inputs = cell.inputs()
            for leaves in range(1, self.MAX_LEAVES + 1):
                width = 1 << leaves
                words = Words(width)
                patterns = [self.variable(index, leaves) for index in range(leaves)]
                choices = [(leaf, phase) for leaf in range(leaves) for phase in (0, 1)]
                for assignment in itertools.product(choices, repeat=len(inputs)):
                    if len({leaf for leaf, _ in assignment}) != leaves:
                        continue
                    values = {pin: patterns[leaf] ^ (words.mask if phase else 0)
                              for pin, (leaf, phase) in zip(inputs, assignment)}
                    table = evaluate(tree, values, words)
                    self.matches[(leaves, table)].append((rank, name, dict(zip(inputs, assignment))))

    @staticmethod
    def weight(name):
        return SCARCE_TYPES.get(name.split("_")[0], 1.0)

    @staticmethod
    def variable(index, leaves):
        width = 1 << leaves
        return sum(1 << row for row in range(width) if row >> index & 1)

    def cuts(self, graph):
        result = {}
        for node in range(1, len(graph.nodes)):
            entry = graph.nodes[node]
            if isinstance(entry, str):
                result[node] = [(node,)]
                continue
            a, b = entry[0] >> 1, entry[1] >> 1
            merged = {(node,)}
            for first in result[a]:
                for second in result[b]:
                    union = tuple(sorted(set(first) | set(second)))
                    if len(union) <= self.MAX_LEAVES:
                        merged.add(union)
            result[node] = sorted(merged, key=len)[:self.MAX_CUTS]
        return result

    @staticmethod
    def table(graph, node, cut):
        values = {}
        for index, leaf in enumerate(cut):
            values[leaf] = Mapper.variable(index, len(cut))
        mask = (1 << (1 << len(cut))) - 1

        def value(lit):
            n = lit >> 1
            if n not in values:
                if n == 0:
                    values[n] = 0
                else:
                    a, b = graph.nodes[n]
                    values[n] = value(a) & value(b)
            return values[n] ^ (mask if lit & 1 else 0)
        return value(2 * node)

    def cover(self, graph, leaf_cost):
        """Best cost of each node in each phase, and the choice that gives it."""
        cuts = self.cuts(graph)
        best = {}
        for node in range(1, len(graph.nodes)):
            entry = graph.nodes[node]
            if isinstance(entry, str):
                for phase in (0, 1):
                    best[(node, phase)] = (leaf_cost[(entry, phase)], ("leaf",))
                continue
            rank_of = {}
            for phase in (0, 1):
                best[(node, phase)] = (float("inf"), None)
                rank_of[phase] = len(self.types)
            for cut in cuts[node]:
                if cut == (node,):
                    continue
                table = self.table(graph, node, cut)
                support = [index for index in range(len(cut))
                           if self.depends(table, index, len(cut))]
                if len(support) != len(cut):
                    continue
                mask = (1 << (1 << len(cut))) - 1
                for phase in (0, 1):
                    for rank, name, assignment in self.matches.get((len(cut), table ^ (mask if phase else 0)), ()):
                        used = {(cut[leaf], leaf_phase) for leaf, leaf_phase in assignment.values()}
                        cost = self.weight(name) + sum(best[item][0] for item in used)
                        if (cost, rank) < (best[(node, phase)][0], rank_of[phase]):
                            best[(node, phase)] = (cost, ("cell", name, cut, assignment))
                            rank_of[phase] = rank
            for phase in (0, 1):
                if best[(node, phase ^ 1)][0] + 1 < best[(node, phase)][0]:
                    best[(node, phase)] = (best[(node, phase ^ 1)][0] + 1, ("invert",))
        return best

    @staticmethod
    def depends(table, index, leaves):
        width = 1 << leaves
        for row in range(width):
            if not row >> index & 1 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
                return True
        return False


def map_cone(new, library, cells, cut, roots, prefix, tap_order, divisors):
    """Spare cells for the roots: {root net: NET}, the cells, and the cut nets used."""
    graph = Graph()
    local = {}
    stack = list(roots)
    while stack:
        net = stack[-1]
        if net in local:
            stack.pop()
            continue
        if net in cut:
            local[net] = graph.input(net)
            stack.pop()
            continue
        lit = new.lit(net)
        if lit in (0, 1):
            local[net] = lit
            stack.pop()
            continue
        instance, pin = new.driver[net]
        master = new.design.instances[instance]
        tree = new.tree(master, "function", pin)
        pins = new.design.pins[instance]
        missing = [pins[name] for name in expression_names(tree) if pins[name] not in local]
        if missing:
            stack.extend(missing)
            continue
        local[net] = evaluate(tree, {name: local[pins[name]] for name in expression_names(tree)}, graph)
        stack.pop()

    # Leaves: each phase a base net, else an inverter
    sources = {}
    leaf_cost = {}
    for net, entry in cut.items():
        if entry[0] == "resub":
            inverters = sum(divisors.cost(lit) for lit in set(entry[2].values()))
            sources[(net, 0)], sources[(net, 1)] = entry, None
            leaf_cost[(net, 0)], leaf_cost[(net, 1)] = 1 + inverters, 2 + inverters
            continue
        equal, complement = entry
        equal = [choice for choice in equal if not tap_order(choice)[0]] or (equal if not complement else [])
        complement = [choice for choice in complement if not tap_order(choice)[0]] or (complement if not equal else [])
        for phase, choices in ((0, equal), (1, complement)):
            sources[(net, phase)] = choices[0] if choices else None
        for phase in (0, 1):
            leaf_cost[(net, phase)] = 0 if sources[(net, phase)] else 1

    types = [f"{name}_ASAP7_75t_L" for name in SPARE_TYPES]
    mapper = Mapper(library, types)
    best = mapper.cover(graph, leaf_cost)

    made = []
    nets = {}
    counter = itertools.count(1)

    def net_name(text):
        return text if text.startswith("new:") else f"base:{text}"

    def emit(kind, inputs):
        name = f"{prefix}_g{len(made) + 1}"
        output = f"new:{prefix}_n{next(counter)}"
        cell = library[kind]
        pins = dict(inputs)
        pins[cell.outputs()[0]] = output
        made.append({"name": name, "type": kind, "pins": pins})
        return output

    def divisor(lit):
        if ("divisor", lit) not in nets:
            if lit in divisors.names:
                nets[("divisor", lit)] = net_name(divisors.names[lit])
            else:
                nets[("divisor", lit)] = emit(types[SPARE_TYPES.index("INVx1")], {"A": divisor(lit ^ 1)})
        return nets[("divisor", lit)]

    def realize(node, phase):
        if (node, phase) in nets:
            return nets[(node, phase)]
        entry = graph.nodes[node]
        if isinstance(entry, str):
            source = sources[(entry, phase)]
            if isinstance(source, tuple):
                result = emit(source[1], {pin: divisor(lit) for pin, lit in source[2].items()})
            elif source is not None:
                result = net_name(source)
            else:
                result = emit(types[SPARE_TYPES.index("INVx1")], {"A": realize(node, phase ^ 1)})
        else:
            choice = best[(node, phase)][1]
            if choice is None:
                raise Failure(f"cone node {node} has no cover by the spare types")
            if choice[0] == "invert":
                result = emit(types[SPARE_TYPES.index("INVx1")], {"A": realize(node, phase ^ 1)})
            else:
                _, kind, leaves, assignment = choice
                inputs = {pin: realize(leaves[leaf], leaf_phase) for pin, (leaf, leaf_phase) in assignment.items()}
                result = emit(kind, inputs)
        nets[(node, phase)] = result
        return result

    outputs = {}
    for net in roots:
        lit = local[net]
        if lit in (0, 1):
            raise Failure(f"cone output {net} is constant, which needs a tie cell")
        outputs[net] = realize(lit >> 1, lit & 1)
    read = {net for cell in made for net in cell["pins"].values()} | set(outputs.values())
    used = sorted(net[5:] for net in read if net.startswith("base:"))
    return outputs, made, used


def read_patch(path):
    """Written functions of the changed sinks: {sink: (text, tree, {placeholder: net})}."""
    functions = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            sink, equals, body = line.partition(" = ")
            if not equals or not sink.strip() or not body.strip():
                raise Failure(f"{path}:{number}: expected 'SINK = FUNCTION'")
            names = {}

            def placeholder(match):
                name = match.group(0)
                if name in "01":
                    return name
                names.setdefault(name, f"v{len(names)}")
                return names[name]
            tree = parse_expression(re.sub(r"[^\s!&|^()']+", placeholder, body))
            if sink.strip() in functions:
                raise Failure(f"{path}:{number}: {sink.strip()} is given twice")
            functions[sink.strip()] = (body.strip(), tree, {value: key for key, value in names.items()})
    if not functions:
        raise Failure(f"{path}: no function")
    return functions


def map_patch(library, functions, prefix, register_nets):
    """Spare cells for functions written over base nets and the new registers' outputs:
    {sink: NET}, the cells, and the base nets read."""
    graph = Graph()
    roots = {}
    for sink, (_text, tree, names) in functions.items():
        roots[sink] = evaluate(tree, {key: graph.input(net) for key, net in names.items()}, graph)
    leaf_cost = {}
    for node in range(1, len(graph.nodes)):
        if isinstance(graph.nodes[node], str):
            leaf_cost[(graph.nodes[node], 0)], leaf_cost[(graph.nodes[node], 1)] = 0, 1
    types = [f"{name}_ASAP7_75t_L" for name in SPARE_TYPES]
    inverter = types[SPARE_TYPES.index("INVx1")]
    best = Mapper(library, types).cover(graph, leaf_cost)

    made = []
    nets = {}

    def emit(kind, inputs):
        output = f"new:{prefix}_n{len(made) + 1}"
        pins = dict(inputs)
        pins[library[kind].outputs()[0]] = output
        made.append({"name": f"{prefix}_g{len(made) + 1}", "type": kind, "pins": pins})
        return output

    def realize(node, phase):
        if (node, phase) in nets:
            return nets[(node, phase)]
        entry = graph.nodes[node]
        if isinstance(entry, str):
            source = entry if entry in register_nets else f"base:{entry}"
            result = source if phase == 0 else emit(inverter, {"A": realize(node, 0)})
        else:
            choice = best[(node, phase)][1]
            if choice is None:
                raise Failure(f"patch node {node} has no cover by the spare types")
            if choice[0] == "invert":
                result = emit(inverter, {"A": realize(node, phase ^ 1)})
            else:
                _, kind, leaves, assignment = choice
                result = emit(kind, {pin: realize(leaves[leaf], leaf_phase)
                                     for pin, (leaf, leaf_phase) in assignment.items()})
        nets[(node, phase)] = result
        return result

    outputs = {}
    for sink, lit in roots.items():
        if lit in (0, 1):
            raise Failure(f"the function of {sink} is constant, which needs a tie cell")
        outputs[sink] = realize(lit >> 1, lit & 1)
    read = {net for cell in made for net in cell["pins"].values()} | set(outputs.values())
    return outputs, made, sorted(net[5:] for net in read if net.startswith("base:"))


# The base with the mapped cells, proven against the new netlist

def patched_lits(base, library, made, register_outputs):
    lits = dict(register_outputs)
    pending = list(made)
    while pending:
        progress = []
        for cell in pending:
            kind = library[cell["type"]]
            inputs = {pin: net for pin, net in cell["pins"].items() if pin in kind.inputs()}
            values = {}
            for pin, net in inputs.items():
                if net.startswith("base:"):
                    values[pin] = base.lit(net[5:])
                elif net in lits:
                    values[pin] = lits[net]
            if len(values) < len(inputs):
                continue
            output = kind.outputs()[0]
            lits[cell["pins"][output]] = evaluate(parse_expression(kind.functions[output]), values, base.graph)
            progress.append(cell)
        if not progress:
            raise Failure("mapped cells form a loop or read a net that nothing drives")
        pending = [cell for cell in pending if cell not in progress]
    return lits


def net_lit(base, lits, net):
    return base.lit(net[5:]) if net.startswith("base:") else lits[net]


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="pin directions of macros and physical cells")
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=0|1, in both netlists")
    parser.add_argument("--ignore", nargs="*", default=["spare_*"], help="base instances left out")
    parser.add_argument("--unchecked", nargs="*", default=[], help="sinks not compared, as name patterns")
    parser.add_argument("--allow-removed", nargs="*", default=[], help="base registers the new netlist may lack")
    parser.add_argument("--avoid-tap", nargs="*", default=[], help="sources whose nets are tapped last")
    parser.add_argument("--resub-back", type=int, default=6, help="cells behind the old sinks")
    parser.add_argument("--resub-forward", type=int, default=3, help="cells ahead of the first cut")
    parser.add_argument("--resub-nets", type=int, default=3000)
    parser.add_argument("--budget", type=int, default=200000, help="conflicts per SAT call")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--patch", help="functions of the changed sinks written over base nets, "
                        "mapped in place of the cone found")
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    try:
        run(args, report)
    except (Failure, netlist.ParseError) as error:
        report.append(f"result: FAIL {error}")
        with open(args.report, "w") as out:
            out.write("\n".join(report) + "\n")
        sys.exit(f"eco_proof: {error}")
    report.append("result: PASS")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("    ")))


def run(args, report):
    clock = time.time()
    times = {}

    def lap(name):
        nonlocal clock
        times[name] = time.time() - clock
        clock = time.time()

    # Read
    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise Failure(f"constant {item}: expected PORT=0 or PORT=1")
        constants[port] = int(value)
    library = read_liberty(args.liberty)
    macros = netlist.read_lef(args.lef)
    cell_pins = {name: macro.pins for name, macro in macros.items()}
    cell_pins.update({name: cell.pins for name, cell in library.items()})
    graph = Graph()
    levels = {}
    for label, path in (("base", args.base), ("new", args.new)):
        modules = netlist.read_verilog([path])
        if args.top not in modules:
            raise Failure(f"{path}: no module {args.top}")
        for instance, master, _ in modules[args.top].instances:
            if master not in cell_pins and master not in modules:
                raise Failure(f"{label}: {instance}: unknown cell {master}")
        design = netlist.design_from_verilog(modules, args.top, cell_pins)
        levels[label] = Level(label, design, library, macros, graph, constants,
                              args.ignore if label == "base" else [])
    base, new = levels["base"], levels["new"]
    spare_library = [f"{name}_ASAP7_75t_L" for name in SPARE_TYPES + [SPARE_FLOP]]
    absent = [name for name in spare_library if name not in library]
    if absent:
        raise Failure(f"spare types missing from the Liberty files: {', '.join(absent)}")
    report.append(f"base: {args.base} ({len(base.design.instances)} instances, {len(base.ignored)} ignored spares, "
                  f"{base.physical} physical-only)")
    report.append(f"new: {args.new} ({len(new.design.instances)} instances)")
    report.append(f"constants: {', '.join(args.constant) or 'none'}")
    lap("read")

    # Sinks
    prover = Prover(graph, args.budget)
    base_sinks, new_sinks, results, skipped, new_registers, removed, missing = compare_sinks(
        base, new, prover, args.unchecked)
    lap("sinks")
    equal = sorted(name for name, (answer, _) in results.items() if answer == "equal")
    changed = sorted(name for name, (answer, _) in results.items() if answer == "changed")
    undecided = sorted(name for name, (answer, _) in results.items() if answer == "undecided")
    by_sat = sum(1 for answer, sat in results.values() if sat)
    report.append("")
    report.append("Sinks")
    report.append(f"  checked {len(results)}: equal {len(equal)}, changed {len(changed)}, undecided {len(undecided)}")
    report.append(f"  decided by SAT {by_sat} ({prover.seconds:.1f} s), by identical graph literals {len(results) - by_sat}")
    report.append(f"  not compared (--unchecked {' '.join(args.unchecked)}): {len(skipped)}")
    for name in skipped:
        report.append(f"    {name}")
    for name in changed:
        report.append(f"  changed {name}")
    for name in new_registers:
        report.append(f"  new register {name} ({new.design.instances[name]})")
    disallowed = [name for name in removed if not any(fnmatch.fnmatchcase(name, p) for p in args.allow_removed)]
    for name in removed:
        report.append(f"  base register missing in the new netlist: {name}"
                      f"{'' if name in disallowed else ' (allowed)'}")
    for name in missing:
        report.append(f"  missing sink: {name}")
    if undecided:
        for name in undecided:
            report.append(f"  undecided {name}")
        raise Failure(f"{len(undecided)} sink proofs undecided (budget {args.budget} conflicts)")
    if missing:
        raise Failure(f"{len(missing)} sinks present in one netlist only")
    if disallowed:
        raise Failure(f"{len(disallowed)} base registers missing in the new netlist")
    if not changed and not new_registers:
        raise Failure("no changed sink and no new register")

    # Roots of the cone: the new netlist's nets at the changed sinks
    roots = {}
    reconnect = []
    for name in changed:
        kind, item = new_sinks[name]
        base_kind, base_item = base_sinks[name]
        if kind == "register":
            d_net = new.design.pins[item]["D"]
            if prover.compare(new.next_state(item), new.lit(d_net))[0] != "equal":
                raise Failure(f"new register {item}: next state is not its D pin")
            if prover.compare(base.next_state(base_item), base.lit(base.design.pins[base_item]["D"]))[0] != "equal":
                raise Failure(f"base register {base_item}: next state is not its D pin")
            roots[name] = d_net
            reconnect.append((name, base_item, "D"))
        elif kind == "pin":
            instance, pin = name.rsplit("/", 1)
            roots[name] = item
            reconnect.append((name, instance, pin))
        else:
            roots[name] = item
            reconnect.append((name, None, name))
    for instance in new_registers:
        d_net = new.design.pins[instance]["D"]
        if prover.compare(new.next_state(instance), new.lit(d_net))[0] != "equal":
            raise Failure(f"new register {instance}: next state is not its D pin")
        roots[f"{instance}/D"] = d_net

    # New registers go on the spare flop, whose QN is the only output
    flop = f"{SPARE_FLOP}_ASAP7_75t_L"
    first, second = library[flop].ff
    register_leaves = {}
    register_outputs = {}
    for instance in new_registers:
        qn = f"new:{args.prefix}_{plain(instance)}_qn"
        state = graph.input(f"reg:{instance}") ^ base.polarity(flop)
        lit = evaluate(parse_expression(library[flop].functions["QN"]), {first: state, second: state ^ 1}, graph)
        register_leaves[lit] = qn
        register_outputs[qn] = lit

    # Cone, cut at proven equivalent base nets
    taps = Taps(base, prover, args.avoid_tap)
    cells, cut = find_cone(new, taps, list(roots.values()), register_leaves)

    # Again with one-cell resubstitutions over the base nets around the first cut and
    # behind the old sinks
    anchors = {name: base.design.pins[instance]["D"] for name, instance, pin in reconnect if instance
               and base.kinds[instance] == "register"}
    taps_found = {net for entry in cut.values() for net in entry[0] + entry[1] if not net.startswith("new:")}
    pool = (nearby_nets(base, set(anchors.values()), args.resub_back, 0, args.resub_nets)
            | nearby_nets(base, taps_found, 0, args.resub_forward, args.resub_nets))
    divisors = Divisors(base, library, taps, pool, register_leaves,
                        [base.lit(net) for net in anchors.values()])
    cells, cut = find_cone(new, taps, list(roots.values()), register_leaves, divisors, prover)
    lap("cone")
    report.append("")
    report.append("Cone (cells of the new netlist behind each changed sink, down to the cut)")
    for name, net in roots.items():
        reached = cone_size(new, cells, cut, net)
        report.append(f"  {name}: {len(reached)} cells")
        for instance in sorted(reached):
            pins = new.design.pins[instance]
            report.append(f"    {instance} {new.design.instances[instance]} "
                          + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    for net, entry in sorted(cut.items()):
        if entry[0] == "resub":
            pins = " ".join(f"{pin}={divisors.describe(lit)}" for pin, lit in entry[2].items())
            report.append(f"    cut {net}: {entry[1]} {pins}")
        else:
            report.append(f"    cut {net}: equal {' '.join(entry[0][:3]) or '-'}; "
                          f"complement {' '.join(entry[1][:3]) or '-'}")
    report.append(f"  all sinks together: {len(cells)} cells, {len(cut)} cut nets")
    report.append(f"  resubstitution pool: {len(divisors.names)} base nets ({len(pool)} near the change)")
    report.append("  cut point proofs: " + ", ".join(f"{key} {count}" for key, count in
                                                     sorted((taps.proofs + divisors.proofs).items())))

    # Mapping
    outputs, made, used = map_cone(new, library, cells, cut, list(roots.values()), args.prefix, taps.score,
                                   divisors)

    # Functions written over the base's nets take the place of the cone found, for every
    # changed sink at once. Each is proven below like the cone.
    if args.patch:
        functions = read_patch(args.patch)
        strays = sorted(set(functions) - set(roots))
        if strays:
            raise Failure(f"{args.patch} gives functions of sinks that did not change: {', '.join(strays)}")
        absent = sorted(set(roots) - set(functions))
        if absent:
            raise Failure(f"{args.patch} gives no function of {', '.join(absent)}")
        qn_names = {f"{instance}/QN": qn for instance, qn in zip(new_registers, register_outputs)}
        for sink, (_text, _tree, names) in functions.items():
            for net in names.values():
                if net not in qn_names and net not in base.design.nets:
                    raise Failure(f"{args.patch}: {sink} reads {net}, which is no net of the base")
        renamed = {sink: (text, tree, {key: qn_names.get(net, net) for key, net in names.items()})
                   for sink, (text, tree, names) in functions.items()}
        report.append("")
        report.append(f"Cone found: {len(made)} spare cells; functions of {args.patch} mapped in its place")
        for sink, (text, _tree, _names) in functions.items():
            report.append(f"  {sink} = {text}")
        by_sink, made, used = map_patch(library, renamed, args.prefix, set(qn_names.values()))
        outputs = {roots[sink]: net for sink, net in by_sink.items()}
    lap("mapping")

    registers = [{"name": re.sub(r"\$_\w*_$", "", instance), "type": flop,
                  "pins": {"D": outputs[new.design.pins[instance]["D"]], "QN": qn}}
                 for instance, qn in zip(new_registers, register_outputs)]

    # Proofs of the patch
    lits = patched_lits(base, library, made, register_outputs)
    proofs = []
    for name, instance, pin in reconnect:
        net = outputs[roots[name]]
        if instance is None:
            patched = net_lit(base, lits, net)
        elif base.kinds[instance] == "register":
            patched = base.next_state(instance, {pin: net_lit(base, lits, net)})
        else:
            patched = net_lit(base, lits, net)
        proofs.append((name, prover.compare(patched, new.sink_lit(new_sinks[name]))[0]))
    # The spare flop's SE stays on the scan enable, so its next state is D under the constants
    for instance, register in zip(new_registers, registers):
        spare_next = evaluate(parse_expression(library[flop].ff_attributes["next_state"]),
                              {"D": net_lit(base, lits, register["pins"]["D"]),
                               "SE": base.lit(base.design.ports["scan_en"][1]),
                               "SI": graph.input(f"pin:{instance}/SI")}, graph) ^ base.polarity(flop)
        proofs.append((f"{instance}/D", prover.compare(spare_next, new.next_state(instance))[0]))
    lap("proof")
    failed = [(name, answer) for name, answer in proofs if answer != "equal"]

    type_counts = Counter(cell["type"] for cell in made)
    type_counts.update(register["type"] for register in registers)
    report.append("")
    report.append("Mapped cells")
    for kind, count in sorted(type_counts.items()):
        report.append(f"  {count:3d} {kind}")
    report.append(f"  total {sum(type_counts.values())}")
    report.append("")
    report.append("Taps on base nets (origin: buffers or inverters from a source)")
    for net in used:
        depth, kind, source = base.origin(net)
        avoided = " (avoided source)" if taps.score(net)[0] else ""
        report.append(f"  {net}: {depth} from {kind} {source}{avoided}")
    report.append("")
    report.append("Proofs of the patched base against the new netlist")
    for name, answer in proofs:
        report.append(f"  {name}: {answer}")
    report.append(f"  other sinks: unchanged nets of the base, equal as proven above ({len(equal)})")
    report.append("")
    report.append(f"SAT calls {prover.calls}, undecided {prover.undecided}, budget {args.budget} conflicts per call")
    report.append("Run time: " + ", ".join(f"{name} {seconds:.1f} s" for name, seconds in times.items()))
    if failed:
        raise Failure(f"patched base differs from the new netlist at {', '.join(name for name, _ in failed)}")
    if prover.undecided:
        raise Failure(f"{prover.undecided} proofs undecided")

    result = {
        "base": args.base,
        "new": args.new,
        "sinks": {"checked": len(results), "equal": len(equal), "changed": changed,
                  "new_registers": [re.sub(r"\$_\w*_$", "", name) for name in new_registers]},
        "cells": made,
        "registers": registers,
        "sinks_to_reconnect": [{"instance": instance, "pin": pin, "net": outputs[roots[name]]}
                               for name, instance, pin in reconnect],
    }
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
