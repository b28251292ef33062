#!/usr/bin/env python3
"""Why each net rerouted by an ECO was rerouted: a class for every net whose wiring differs."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import def_wiring_diff as wiring
import netlist

CLASSES = [
    ("connections", "its pins changed (new, removed or reconnected)"),
    ("cells", "a cell on it was added, moved or resized"),
    ("taken up", "taken up at a fault: named there, or on a cell within the reach of one"),
    ("re-planned", "the incremental global route changed its guides"),
    ("neighbours", "changed shapes share a gcell with, or lie within the tracks of, a requested net's new wires"),
    ("fault windows", "changed shapes lie within the window of a fault"),
    ("clock", "a clock net, none of the above"),
    ("others", "none of the above"),
]


def read_faults(path):
    """Fault boxes (dbu) and the nets that a router's fault report names."""
    boxes, nets = [], set()
    with open(path) as report:
        for line in report:
            match = re.search(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)", line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))
            elif "srcs:" in line:
                nets.update(netlist.plain_name(name) for name in re.findall(r"net:(\S+)", line))
            elif line.strip() and not line.startswith("violation type:"):
                raise netlist.ParseError(f"{path}: line not understood: {line.strip()[:80]}")
    return boxes, nets


def read_guides(path):
    guides = defaultdict(set)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 6:
                raise netlist.ParseError(f"{path}: guide line not understood: {line.strip()[:80]}")
            guides[netlist.plain_name(words[0])].add(tuple(words[1:]))
    return guides


def shape_box(shape):
    _, x1, y1, x2, y2 = shape
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def box_distance(one, other):
    return max(0, one[0] - other[2], other[0] - one[2], one[1] - other[3], other[1] - one[3])


class Index:
    """Boxes by layer in square bins, for distance queries."""

    def __init__(self, size):
        self.size = size
        self.bins = defaultdict(list)

    def _cells(self, layer, box, grow=0):
        for x in range(int((box[0] - grow) // self.size), int((box[2] + grow) // self.size) + 1):
            for y in range(int((box[1] - grow) // self.size), int((box[3] + grow) // self.size) + 1):
                yield layer, x, y

    def add(self, layer, box):
        for key in self._cells(layer, box):
            self.bins[key].append(box)

    def nearest(self, layer, box, limit):
        best = math.inf
        for key in self._cells(layer, box, limit):
            for other in self.bins.get(key, ()):
                best = min(best, box_distance(box, other))
        return best


def cell_boxes(layout, macros):
    boxes = {}
    for name, (master, place) in layout.cells.items():
        macro = macros.get(master)
        if place is None or macro is None or macro.kind.startswith("BLOCK"):
            continue
        x, y, orient = int(place[0]), int(place[1]), place[2]
        width, height = macro.width * layout.units, macro.height * layout.units
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def gcells(layout, box):
    step_x, step_y = layout.gcell
    return {(x, y) for x in range(int(box[0] // step_x), int(box[2] // step_x) + 1)
            for y in range(int(box[1] // step_y), int(box[3] // step_y) + 1)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--step", action="append", default=[], metavar="LABEL=DEF",
                        help="DEF after each step of the ECO, in order; the last is the ECO's result")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--named", action="append", default=[], metavar="LABEL=REPORT",
                        help="a fault report whose named nets were taken up before step LABEL")
    parser.add_argument("--around", action="append", default=[], metavar="LABEL=REPORT",
                        help="a fault report around whose faults every net of the cells within --reach "
                             "was taken up before step LABEL")
    parser.add_argument("--guides", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="each net's guides before the edits and after the incremental global route")
    parser.add_argument("--reach", type=float, default=1.0, help="um around a fault whose cells' nets were taken up")
    parser.add_argument("--tracks", type=int, default=2, help="tracks from a requested net's new wire")
    parser.add_argument("--window", type=int, default=25, help="tracks from a fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    steps = []
    for item in args.step:
        label, _, path = item.partition("=")
        if not path:
            parser.error(f"--step {item}: LABEL=DEF expected")
        steps.append((label, wiring.Layout(path, args.tech_lef)))
    if not steps:
        parser.error("at least one --step is needed")
    start = wiring.Layout(args.start, args.tech_lef)
    final = steps[-1][1]
    macros = netlist.read_lef(args.lef)
    units = final.units
    pitch = final.pitch

    changed = wiring.differing(start, final)
    shapes = {name: wiring.changed_shapes(start, final, name) for name in changed}

    # The step that first changed each net, and the nets each step changed
    first = {}
    per_step = Counter()
    previous = start
    for label, layout in steps:
        for name in wiring.differing(previous, layout):
            per_step[label] += 1
            if name in shapes and name not in first and layout.wires.get(name, {}) != start.wires.get(name, {}):
                first[name] = label
        previous = layout
    for name in changed:
        first.setdefault(name, steps[-1][0])

    # Requested nets: pins or cells changed, or taken up at a fault by the ECO's own rounds
    moved_cells = {name for name, cell in final.cells.items() if start.cells.get(name) != cell}
    moved_cells |= start.cells.keys() - final.cells.keys()
    labels = [label for label, _ in steps]
    boxes_of = {}
    fault_boxes = []
    for item in args.named + args.around:
        label, _, path = item.partition("=")
        if label not in labels or not path:
            parser.error(f"{item}: LABEL=REPORT with a step's label expected")
        boxes, nets = read_faults(path)
        boxes_of[item] = ([tuple(round(value * units) for value in box) for box in boxes], nets)
        fault_boxes += boxes_of[item][0]
    reach = args.reach * units
    places = cell_boxes(final, macros)
    taken_up = {}
    for item in args.named + args.around:
        label = item.partition("=")[0]
        boxes, nets = boxes_of[item]
        found = set(nets) if item in args.named else set()
        if item in args.around:
            near = {cell for cell, box in places.items() if any(box_distance(box, fault) <= reach for fault in boxes)}
            found |= {name for name, pins in final.connections.items()
                      if name not in final.special and any(cell in near for cell, _ in pins)}
        for name in found:
            taken_up.setdefault(name, labels.index(label))

    classes = {}
    for name in changed:
        pins_before, pins_after = start.connections.get(name), final.connections.get(name)
        if pins_before != pins_after:
            classes[name] = "connections"
        elif any(cell in moved_cells for cell, _ in pins_after):
            classes[name] = "cells"
        elif name in taken_up and labels.index(first[name]) >= taken_up[name]:
            classes[name] = "taken up"
    requested = set(classes)
    replanned = set()
    if args.guides:
        before, after = (read_guides(path) for path in args.guides)
        replanned = {name for name in before.keys() | after.keys() if before.get(name) != after.get(name)}
    for name in changed:
        if name not in classes and name in replanned:
            classes[name] = "re-planned"

    # Neighbours: distance of each other net's changed shapes from the requested nets' new wires
    index = Index(max(final.gcell))
    requested_gcells = set()
    for name in requested:
        for layer, items in final.wires.get(name, {}).items():
            for shape in items:
                box = shape_box(shape)
                index.add(layer, box)
                index.add("any", box)
                requested_gcells |= gcells(final, box)
    faults = Index(max(final.gcell))
    for box in fault_boxes:
        for layer in pitch:
            faults.add(layer, box)
    distances = {}
    for name in changed:
        if name in classes:
            continue
        nearest, window, shared, anywhere = math.inf, math.inf, False, math.inf
        for layer, items in shapes[name].items():
            for shape in items:
                box = shape_box(shape)
                shared = shared or bool(gcells(final, box) & requested_gcells)
                anywhere = min(anywhere, index.nearest("any", box, 30 * units) / units)
                if layer in pitch:
                    nearest = min(nearest, index.nearest(layer, box, 20 * pitch[layer]) / pitch[layer])
                    window = min(window, faults.nearest(layer, box, args.window * pitch[layer]) / pitch[layer])
        distances[name] = anywhere
        if shared or nearest <= args.tracks:
            classes[name] = "neighbours"
        elif window <= args.window:
            classes[name] = "fault windows"
        elif final.uses.get(name, start.uses.get(name)) == "CLOCK":
            classes[name] = "clock"
        else:
            classes[name] = "others"

    # Tables
    width = max(12, *(len(label) + 2 for label in labels))
    lines = [f"start {args.start}", f"result {steps[-1][0]}", f"nets whose wiring differs: {len(changed)}",
             f"requested: {len(requested)} nets; guides re-planned: {len(replanned)} nets; fault boxes: {len(fault_boxes)}, "
             f"nets taken up at them: {len(taken_up)} (around a fault: the nets of cells within {args.reach:g} um)",
             f"neighbours: a shared gcell, or within {args.tracks} tracks; fault windows: within {args.window} tracks",
             "", "Nets by class and by the step that first changed them", ""]
    header = f"{'class':16s}{'nets':>7s}{'patches':>9s}" + "".join(f"{label:>{width}s}" for label in labels)
    lines += [header, "-" * len(header)]
    for key, _ in CLASSES:
        members = [name for name in changed if classes[name] == key]
        patches = sum(all(shape[0] == "patch" for items in shapes[name].values() for shape in items) for name in members)
        counts = Counter(first[name] for name in members)
        lines.append(f"{key:16s}{len(members):7d}{patches:9d}" + "".join(f"{counts[label]:{width}d}" for label in labels))
    total = Counter(first.values())
    patches = sum(all(shape[0] == "patch" for items in shapes[name].values() for shape in items) for name in changed)
    lines += ["-" * len(header),
              f"{'all':16s}{len(changed):7d}{patches:9d}" + "".join(f"{total[label]:{width}d}" for label in labels),
              f"{'changed in step':32s}" + "".join(f"{per_step[label]:{width}d}" for label in labels), ""]
    lines += ["Classes, each net in the first that fits:"] + [f"  {key}: {text}" for key, text in CLASSES]
    lines += ["", "Nets outside the requested ones, by the distance of their changed shapes from the nearest new",
              "wire of a requested net on any layer (um; 30 or more also for none within 30), and their class", ""]
    bands = [(0, 0.5), (0.5, 1), (1, 2), (2, 5), (5, 10), (10, 20), (20, 30), (30, math.inf)]
    keys = [key for key, _ in CLASSES[3:]]
    lines.append(f"{'um':>14s}" + "".join(f"{key:>15s}" for key in keys))
    for low, high in bands:
        counts = Counter(classes[name] for name, value in distances.items() if low <= value < high or value >= low == 30)
        span = f"{low:g} to {high:g}" if high != math.inf else f"{low:g} or more"
        lines.append(f"{span:>14s}" + "".join(f"{counts[key]:15d}" for key in keys))
    lines += ["", "Nets by class"]
    for name in changed:
        lines.append(f"net {name} {classes[name].replace(' ', '_')} {first[name]}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Nets by class")]))


if __name__ == "__main__":
    try:
        main()
    except netlist.ParseError as error:
        sys.exit(f"eco_reroute_causes: {error}")
