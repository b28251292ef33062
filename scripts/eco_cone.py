#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist, as edits of a routed one.

Both netlists are simulated on the same random values at their registers, macros and
input ports (matched by instance and port name), with the cells' Liberty functions. A
register, macro input or output port whose next value differs, and every register that
only the new netlist has, is changed. Its cone is copied from the new netlist down to
nets that the routed netlist already carries: register and macro outputs, ports, and
any net of the same value on every sample. The edits come out as Tcl for the ECO stage.
"""

import argparse
import fnmatch
import gzip
import hashlib
import math
import random
import re
import sys
from collections import defaultdict

import netlist

SAMPLES = 4096
MASK = (1 << SAMPLES) - 1

# A reused net must switch on at least this share of the samples, both ways, since a
# rarely true function can't be told from another one by random values
REUSE_DENSITY = 0.02

SCAN_PINS = {"SE", "SI"}


# Liberty functions

def read_functions(paths, wanted):
    """Output pin functions of the cells in `wanted`, as {cell: {pin: text}}."""
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Expression:
    """A Liberty function as a Python expression over sample words."""

    TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            if text[position:].strip() == "":
                break
            match = self.TOKEN.match(text, position)
            if match is None:
                raise netlist.ParseError(f"function '{text}' not understood at {position}")
            self.tokens.append(next((k, v) for k, v in match.groupdict().items() if v is not None))
            position = match.end()
        self.index = 0
        self.inputs = set()
        self.code = self.parse_or()
        if self.index != len(self.tokens):
            raise netlist.ParseError(f"function '{text}' has trailing text")
        self.evaluate = eval(f"lambda v, M: {self.code}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek()[1] in ("+", "|"):
            self.index += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek()[1] == "^":
            self.index += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            kind, value = self.peek()
            if value in ("*", "&"):
                self.index += 1
                terms.append(self.parse_unary())
            elif kind in ("name", "const") or value in ("!", "("):
                terms.append(self.parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        kind, value = self.peek()
        if value == "!":
            self.index += 1
            code = f"(M ^ {self.parse_unary()})"
        elif value == "(":
            self.index += 1
            code = self.parse_or()
            if self.peek()[1] != ")":
                raise netlist.ParseError(f"function '{self.text}': missing ')'")
            self.index += 1
        elif kind == "name":
            self.index += 1
            self.inputs.add(value)
            code = f"v['{value}']"
        elif kind == "const":
            self.index += 1
            code = "M" if value == "1" else "0"
        else:
            raise netlist.ParseError(f"function '{self.text}': unexpected '{value}'")
        while self.peek()[1] == "'":
            self.index += 1
            code = f"(M ^ {code})"
        return code


# One netlist, simulated

def sample(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(SAMPLES)


class Level:
    def __init__(self, design, macros, functions, held):
        self.design = design
        self.macros = macros
        self.functions = functions
        self.held = held
        self.driver = {}
        self.undriven = set()
        for instance, pins in design.pins.items():
            master = design.instances[instance]
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
        for port, (direction, net) in design.ports.items():
            if direction == "INPUT":
                self.driver[net] = (None, port)
        self.values = {}
        self.expressions = {}

    def direction(self, master, pin):
        macro = self.macros.get(master)
        if macro is None:
            raise netlist.ParseError(f"{self.design.name}: cell {master} is in no LEF given")
        base = pin.split("[")[0]
        return macro.pins.get(pin, macro.pins.get(base, ""))

    def is_logic(self, master):
        """A cell that the simulation looks through: every output has a function of its inputs."""
        outputs = self.functions.get(master)
        if not outputs:
            return False
        return all(not ({"IQ", "IQN"} & self.expression(master, pin).inputs) for pin in outputs)

    def expression(self, master, pin):
        key = (master, pin)
        if key not in self.expressions:
            self.expressions[key] = Expression(self.functions[master][pin])
        return self.expressions[key]

    def is_register(self, instance):
        master = self.design.instances[instance]
        return master in self.functions and not self.is_logic(master)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.undriven.add(current)
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = source
            if instance is None:
                self.values[current] = 0 if pin in self.held else sample(f"port {pin}")
                stack.pop()
                continue
            master = self.design.instances[instance]
            if not self.is_logic(master):
                # registers by instance name, so that every output pin of one flop is one state
                key = f"state {instance}" if master in self.functions else f"pin {instance}/{pin}"
                word = sample(key)
                function = self.functions.get(master, {}).get(pin, "")
                if function.strip() in ("IQN",):
                    word ^= MASK
                self.values[current] = word
                stack.pop()
                continue
            expression = self.expression(master, pin)
            pins = self.design.pins[instance]
            missing = [pins[name] for name in expression.inputs if pins.get(name) not in self.values
                       and pins.get(name) is not None]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] if name in pins else 0 for name in expression.inputs}
            self.values[current] = expression.evaluate(inputs, MASK)
            stack.pop()
        return self.values[net]

    def sinks(self):
        """Inputs of registers and macros, and output ports, each with its net."""
        result = {}
        for instance, pins in self.design.pins.items():
            master = self.design.instances[instance]
            if self.is_logic(master):
                continue
            for pin, net in pins.items():
                if pin not in SCAN_PINS and self.direction(master, pin) == "INPUT":
                    result[(instance, pin)] = net
        for port, (direction, net) in self.design.ports.items():
            if direction == "OUTPUT":
                result[(None, port)] = net
        return result

    def cone(self, net):
        """The logic cells behind a net, down to registers, macros and ports."""
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or source[0] is None:
                continue
            instance = source[0]
            if not self.is_logic(self.design.instances[instance]):
                continue
            cells.add(instance)
            stack.extend(self.design.pins[instance].values())
        return cells


def density(word):
    return bin(word).count("1") / SAMPLES


def read_locations(path):
    """Placed origins of a DEF's components, in DEF units."""
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with netlist.open_text(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[netlist.plain_name(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return locations


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", required=True, help="the routed design")
    parser.add_argument("--new", required=True, help="the new netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="input ports held at 0 (scan enable)")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout adds or rewires (scan outputs), not compared")
    parser.add_argument("--prefix", required=True, help="names of the new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    macros = netlist.read_lef(args.lef)
    base_design = netlist.read_def(args.base_def)
    new_modules = netlist.read_verilog([args.new])
    new_design = netlist.design_from_verilog(new_modules, args.top,
                                             {name: macro.pins for name, macro in macros.items()})
    masters = set(base_design.instances.values()) | set(new_design.instances.values())
    functions = read_functions(args.liberty, masters)
    base = Level(base_design, macros, functions, set(args.held))
    new = Level(new_design, macros, functions, set(args.held))
    locations = read_locations(args.base_def)
    report = []

    # Changed sinks
    base_sinks = base.sinks()
    new_sinks = new.sinks()
    changed = []
    for key, net in sorted(new_sinks.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if key[0] is None and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted):
            continue
        if key not in base_sinks:
            if key[0] is not None and key[0] not in base_design.instances:
                continue
            raise netlist.ParseError(f"{key[0]}/{key[1]}: pin of the new netlist missing in the routed one")
        if new.value(net) != base.value(base_sinks[key]):
            changed.append(key)
    new_registers = sorted(name for name in new_design.instances
                           if name not in base_design.instances and new.is_register(name))
    others = sorted(name for name in new_design.instances
                    if name not in base_design.instances and not new.is_logic(new_design.instances[name])
                    and not new.is_register(name))
    if others:
        raise netlist.ParseError(f"new macros or cells without a function: {', '.join(others)}")
    gone = sorted(name for name in base_design.instances
                  if name not in new_design.instances and base.is_register(name))
    if gone:
        raise netlist.ParseError(f"registers that the new netlist lacks: {', '.join(gone)}")
    report.append(f"sinks compared: {len(new_sinks)} ({SAMPLES} samples)")
    report.append(f"changed sinks: {len(changed)}")
    for instance, pin in changed:
        report.append(f"  changed {instance or 'port'}/{pin}")
    report.append(f"new registers: {len(new_registers)}")
    for name in new_registers:
        report.append(f"  new register {name} ({new_design.instances[name]})")
    if not changed and not new_registers:
        raise netlist.ParseError("the new netlist changes no register, macro input or output")

    # Nets of the routed design by value, for reuse
    by_value = defaultdict(list)
    for net in base_design.nets:
        source = base.driver.get(net)
        if source is None:
            continue
        word = base.value(net)
        if REUSE_DENSITY <= density(word) <= 1 - REUSE_DENSITY:
            by_value[word].append(net)

    def reference(instance):
        if instance in locations:
            return locations[instance]
        points = [locations[name] for name, _ in changed if name in locations]
        return tuple(sum(axis) / len(points) for axis in zip(*points))

    def nearest(nets, point):
        def distance(net):
            source = base.driver[net]
            where = locations.get(source[0]) if source[0] is not None else None
            if where is None:
                return math.inf
            return abs(where[0] - point[0]) + abs(where[1] - point[1])
        return min(sorted(nets), key=distance)

    lines = [f"# Generated by scripts/eco_cone.py from {args.new} and {args.base_def}; do not edit"]
    cells = []
    copies = {}
    reused = {}
    made = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    register_nets = {}
    for name in new_registers:
        register_nets[name] = {}
        for pin, net in new_design.pins[name].items():
            if new.direction(new_design.instances[name], pin) == "OUTPUT":
                made_net = f"{args.prefix}_{name}_{pin}".replace(".", "_").replace("[", "_").replace("]", "").replace("$", "_")
                register_nets[name][pin] = made_net
                made[net] = made_net

    def resolve(net, point):
        """The routed design's net for a net of the new netlist, copying its driver if needed."""
        if net in made:
            return made[net]
        if net in ("1'b0", "1'b1"):
            raise netlist.ParseError(f"constant {net} in a changed cone: tie cells are not handled")
        word = new.value(net)
        candidates = by_value.get(word)
        if candidates:
            choice = nearest(candidates, point)
            reused[net] = choice
            made[net] = choice
            return choice
        source = new.driver.get(net)
        if source is None or source[0] is None:
            raise netlist.ParseError(f"net {net} of the new netlist has no counterpart in the routed design")
        instance, pin = source
        master = new_design.instances[instance]
        if not new.is_logic(master):
            raise netlist.ParseError(f"{instance}/{pin} ({master}) has no counterpart in the routed design")
        output = new_name("net")
        made[net] = output
        if instance in copies:
            copies[instance][4][pin] = output
            return output
        cell = (new_name("cell"), master, instance, {}, {pin: output})
        copies[instance] = cell
        cells.append(cell)
        for input_pin, input_net in new_design.pins[instance].items():
            if new.direction(master, input_pin) == "INPUT":
                cell[3][input_pin] = resolve(input_net, point)
        return output

    # Cones of the changed sinks, and the old cones that may die
    rewired = []
    dead_candidates = set()
    for instance, pin in changed:
        point = reference(instance)
        target = resolve(new_sinks[(instance, pin)], point)
        rewired.append((instance, pin, target))
        dead_candidates |= base.cone(base_sinks[(instance, pin)])
    flops = []
    for name in new_registers:
        point = reference(name)
        inputs = {}
        master = new_design.instances[name]
        for pin, net in new_design.pins[name].items():
            if new.direction(master, pin) == "INPUT" and pin != "CLK":
                inputs[pin] = resolve(net, point)
        clock = new_design.pins[name].get("CLK")
        sharing = sorted(other for other, pins in new_design.pins.items()
                         if other in base_design.instances and pins.get("CLK") == clock and new.is_register(other))
        if clock is None or not sharing:
            raise netlist.ParseError(f"new register {name}: no register of the routed design shares its clock")
        preferred = [other for other, _ in changed if other in sharing]
        flops.append((name, master, inputs, register_nets[name], (preferred or sharing)[0]))

    for net in sorted(made.values()):
        if net.startswith(args.prefix + "_"):
            lines.append(f"eco_net {tcl_word(net)}")
    for cell, master, source, connections, outputs in cells:
        lines.append(f"eco_cell {tcl_word(cell)} {master} ;# {source}")
        for pin, net in sorted({**connections, **outputs}.items()):
            lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(net)}")
    for name, master, inputs, outputs, reference in flops:
        lines.append(f"eco_flop {tcl_word(name)} {master} {tcl_word(reference)}")
        for pin, net in sorted({**inputs, **outputs}.items()):
            lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}")
    for instance, pin, net in rewired:
        if instance is None:
            raise netlist.ParseError(f"output port {pin} changed: ports are not rewired by this script")
        lines.append(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(net)}")
    lines.append("eco_sweep {" + " ".join(tcl_word(name) for name in sorted(dead_candidates)) + "}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    report.append(f"cells copied from the new netlist: {len(cells)}")
    by_master = defaultdict(int)
    for cell in cells:
        by_master[cell[1]] += 1
    for master in sorted(by_master):
        report.append(f"  {by_master[master]:4d} {master}")
    report.append(f"nets of the routed design reused: {len(reused)}")
    for net in sorted(reused):
        report.append(f"  {net} -> {reused[net]}")
    report.append(f"cells of the old cones that may die: {len(dead_candidates)}")
    if base.undriven or new.undriven:
        report.append(f"undriven nets read as 0: {len(base.undriven)} routed, {len(new.undriven)} new")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("    ")))


if __name__ == "__main__":
    try:
        main()
    except netlist.ParseError as error:
        sys.exit(f"eco_cone: {error}")
