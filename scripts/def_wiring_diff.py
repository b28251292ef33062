#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one design.

A net counts as rerouted when the set of its wire shapes differs on any layer, after
wires that lie on one track and touch or overlap are joined. Vias count on each layer
that they span, patches as boxes, and fill as one net named "fill". Regular and
special nets are compared alike.
"""

import argparse
import re
import sys
from collections import defaultdict

import netlist

_SECTION = re.compile(r"^(SPECIALNETS|NETS|FILLS|COMPONENTS|VIAS) \d+ ;$(.*?)^END \1$", re.M | re.S)
_PATH_START = re.compile(r"\s(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+)|NEW)\s")
_COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
_PLACE = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def tech_layers(tech_lef):
    """Routing and cut layers in order, and each library via's layers."""
    layers, vias = [], {}
    current = None
    with netlist.open_text(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2:
                layers.append(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                current = words[1]
                vias[current] = []
            elif current is not None and words[0] == "LAYER":
                vias[current].append(words[1])
            elif current is not None and words[:2] == ["END", current]:
                current = None
    return layers, vias


class Layout:
    """Wires, connections, uses and cell places of one DEF."""

    def __init__(self, path, tech_lef):
        with netlist.open_text(path) as text:
            text = text.read()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            raise netlist.ParseError(f"{path}: no UNITS line")
        self.path = path
        self.units = int(match[1])
        self.gcell = self._gcell(text)
        self.pitch = {layer: int(step) for _, step, layer in
                      re.findall(r"^TRACKS ([XY]) \S+ DO \S+ STEP (\d+) LAYER (\S+) ;", text, re.M)}
        order, self.via_layers = tech_layers(tech_lef)
        sections = defaultdict(str)
        for name, body in _SECTION.findall(text):
            sections[name] += body
        if not sections["NETS"]:
            raise netlist.ParseError(f"{path}: no NETS section")
        self.order = order
        for statement in sections["VIAS"].split(" ;")[:-1]:
            words = statement.split()
            named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            drawn = named.groups() if named else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
            if len(words) < 2 or not drawn:
                raise netlist.ParseError(f"{path}: via not understood: {statement.strip()[:80]}")
            self.via_layers[words[1]] = sorted(drawn, key=lambda layer: order.index(layer) if layer in order else -1)
        self.wires = {}
        self.connections = {}
        self.uses = {}
        self.special = set()
        for kind in ("SPECIALNETS", "NETS"):
            for statement in sections[kind].split(" ;")[:-1]:
                self._net(statement, kind == "SPECIALNETS")
        fill = defaultdict(set)
        for layer, boxes in re.findall(r"^\s*- LAYER (\S+)(.*?);", sections["FILLS"], re.M | re.S):
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", boxes):
                fill[layer].add(("fill",) + tuple(map(int, box)))
        if fill:
            self.wires["fill"] = {layer: frozenset(shapes) for layer, shapes in fill.items()}
        self.cells = {}
        for name, master, rest in _COMPONENT.findall(sections["COMPONENTS"]):
            place = _PLACE.search(rest)
            self.cells[netlist.plain_name(name)] = (master, tuple(place.groups()) if place else None)

    @staticmethod
    def _gcell(text):
        steps = dict(re.findall(r"^GCELLGRID ([XY]) \S+ DO \S+ STEP (\d+) ;", text, re.M))
        return int(steps.get("X", 0)), int(steps.get("Y", 0))

    def _net(self, statement, special):
        head, *paths = _PATH_START.split(statement)
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            raise netlist.ParseError(f"{self.path}: net statement not understood: {head.strip()[:80]}")
        name = netlist.plain_name(words[1])
        pins = set()
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]):
            pins.add((netlist.plain_name(instance), netlist.plain_name(pin)))
        self.connections[name] = frozenset(pins)
        use = re.search(r"\+ USE (\S+)", statement)
        self.uses[name] = use[1] if use else "SIGNAL"
        if special:
            self.special.add(name)
        rule = " ".join(re.findall(r"\+ NONDEFAULTRULE (\S+)", statement))
        shapes = defaultdict(set)
        for path in paths:
            self._path(name, path.split(), rule, shapes)
        if shapes:
            self.wires[name] = {layer: frozenset(join(items)) for layer, items in shapes.items()}

    def _path(self, net, words, rule, shapes):
        layer = words[0]
        index = 1
        width = ""
        if index < len(words) and words[index].lstrip("-").isdigit():
            width = words[index]
            index += 1
        kind = f"wire{width} {rule}".strip()
        point = None
        virtual = False
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif word in ("MASK", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                kind = f"wire{width}"
                index += 1
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                shapes[layer].add(("patch", point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close][:2]
                last = point
                point = tuple(last[axis] if value == "*" else int(value) for axis, value in enumerate(values))
                if last is not None and not virtual:
                    shapes[layer].add((kind, *min(last, point), *max(last, point)))
                virtual = False
                index = close + 1
            elif word in self.via_layers:
                spanned = self.via_layers[word]
                for name in self._span(spanned):
                    shapes[name].add((word, *point, *point))
                metals = [spanned[0], spanned[-1]]
                layer = metals[1] if layer == metals[0] else metals[0]
                index += 1
            else:
                raise netlist.ParseError(f"{self.path}: net {net}: wiring word '{word}' not understood")

    def _span(self, spanned):
        if spanned[0] in self.order and spanned[-1] in self.order:
            return self.order[self.order.index(spanned[0]):self.order.index(spanned[-1]) + 1]
        return spanned


def join(shapes):
    """Wires of one kind on one track that touch or overlap become one."""
    tracks = defaultdict(list)
    whole = set()
    for shape in shapes:
        kind, x1, y1, x2, y2 = shape
        if x1 == x2:
            tracks[(kind, "x", x1)].append((y1, y2))
        elif y1 == y2:
            tracks[(kind, "y", y1)].append((x1, x2))
        else:
            whole.add(shape)
    for (kind, axis, at), spans in tracks.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
                continue
            whole.add(_track_shape(kind, axis, at, start, end))
            start, end = low, high
        whole.add(_track_shape(kind, axis, at, start, end))
    return whole


def _track_shape(kind, axis, at, start, end):
    return (kind, at, start, at, end) if axis == "x" else (kind, start, at, end, at)


def differing(before, after):
    """Names of the nets whose joined shapes differ on any layer."""
    names = set()
    for name in before.wires.keys() | after.wires.keys():
        if before.wires.get(name, {}) != after.wires.get(name, {}):
            names.add(name)
    return sorted(names)


def changed_shapes(before, after, name):
    """Each layer's shapes of a net that only one side has."""
    old, new = before.wires.get(name, {}), after.wires.get(name, {})
    return {layer: old.get(layer, frozenset()) ^ new.get(layer, frozenset())
            for layer in old.keys() | new.keys() if old.get(layer) != new.get(layer)}


def summary(before, after, names):
    layers = defaultdict(int)
    for name in names:
        for layer in changed_shapes(before, after, name):
            layers[layer] += 1
    lines = [f"nets whose wiring differs: {len(names)}"]
    for layer in sorted(layers, key=lambda layer: before.order.index(layer) if layer in before.order else 99):
        lines.append(f"  {layer:6s} {layers[layer]:6d} nets")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--changed", help="file of the nets that the ECO changed, to count the others apart")
    parser.add_argument("--out", help="file for the summary and the names")
    parser.add_argument("--max", type=int, help="fail when more nets than this differ")
    args = parser.parse_args()

    before = Layout(args.before, args.tech_lef)
    after = Layout(args.after, args.tech_lef)
    names = differing(before, after)
    lines = summary(before, after, names)
    beyond = []
    if args.changed:
        with open(args.changed) as listed:
            changed = {netlist.plain_name(line.strip()) for line in listed if line.strip()}
        beyond = [name for name in names if name not in changed]
        lines.append(f"beyond the changed nets: {len(beyond)}")
        lines += [f"  beyond {name}" for name in beyond[:20]]
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines + [f"net {name}" for name in names]) + "\n")
    if args.max is not None and len(names) > args.max:
        sys.exit(f"def_wiring_diff: {len(names)} nets rerouted, more than {args.max}")


if __name__ == "__main__":
    try:
        main()
    except netlist.ParseError as error:
        sys.exit(f"def_wiring_diff: {error}")
