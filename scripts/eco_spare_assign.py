#!/usr/bin/env python3
"""Places a functional patch on the spare cells of a routed layout, by measured distance."""

import argparse
import fnmatch
import gzip
import json
import re
import sys
from collections import defaultdict

import eco_wiring
import netlist

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}


class AssignError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cone", required=True, help="the cone step's JSON")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed base's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="input capacitances (SS)")
    parser.add_argument("--wire-cap", type=float, required=True, help="fF per um of signal wire")
    parser.add_argument("--flop-gate", required=True, help="clock gate whose leaves a new register may take")
    parser.add_argument("--tap-budget", type=float, required=True, help="most fF that one tap may add")
    parser.add_argument("--watched", nargs="*", default=[],
                        help="patterns of drivers on a critical path: a tap there is reported apart")
    parser.add_argument("--avoid", nargs="*", default=[], help="patterns of spares not to use")
    parser.add_argument("--prefix", required=True, help="names of new nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True, help="list of the nets whose pins change")
    parser.add_argument("--used", required=True, help="list of the spares put to use")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# Places of the base

def read_places(path, macros):
    """Centre of every component in um, from the DEF's COMPONENTS section."""
    places = {}
    units = None
    inside = False
    statement = ""
    with netlist.open_text(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                    index = max(words.index(key) for key in ("PLACED", "FIXED", "FIRM") if key in words)
                    x, y = float(words[index + 2]), float(words[index + 3])
                    macro = macros.get(words[2])
                    if macro is None:
                        raise AssignError(f"{words[2]} of {words[1]} is in no LEF")
                    orient = words[index + 5]
                    width, height = (macro.height, macro.width) if orient in ("E", "W", "FE", "FW") else (macro.width, macro.height)
                    places[netlist.plain_name(words[1])] = (x / units + width / 2, y / units + height / 2)
    if units is None or not places:
        raise AssignError(f"{path}: no units or no placed components")
    return places, units


def read_wire_points(path, units):
    """Corner points of each net's routed wires, in um."""
    points = defaultdict(list)
    for net, elements in eco_wiring.read_wiring(path).items():
        for element in elements:
            # A path's points, where '*' repeats the previous coordinate; a RECT holds
            # offsets from the last point, not a point
            words = element.replace("(", " ( ").replace(")", " ) ").split()
            x = y = None
            index = 0
            while index < len(words):
                if words[index] == "RECT":
                    index = words.index(")", index) + 1
                    continue
                if words[index] == "(":
                    x = x if words[index + 1] == "*" else float(words[index + 1])
                    y = y if words[index + 2] == "*" else float(words[index + 2])
                    points[net].append((x / units, y / units))
                    index = words.index(")", index) + 1
                    continue
                index += 1
    return points


def read_input_caps(paths, cells):
    """Input pin capacitance (fF, the larger of rise and fall) of the named cells."""
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            pin = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found[1] if found[1] in cells else None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found[1]
                    continue
                found = re.match(r"\s*(?:rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)", line)
                if found and pin is not None:
                    key = (cell, pin)
                    caps[key] = max(caps.get(key, 0.0), float(found[1]))
    missing = sorted(cell for cell in cells if not any(key[0] == cell for key in caps))
    if missing:
        raise AssignError(f"no input capacitance for {', '.join(missing)} in the Liberty files")
    return caps


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Clock of a spare flop: follow the clock pin's net up through the tree's buffers to a gate

def clock_gate_of(design, instance, pin="CLK"):
    net = design.pins[instance][pin]
    for _ in range(64):
        drivers = [(name, port) for name, port in design.nets.get(net, [])
                   if name is not None and port in OUTPUT_PINS]
        if len(drivers) != 1:
            return None
        name, _port = drivers[0]
        master = design.instances[name]
        if master.startswith("ICG"):
            return name
        if "A" not in design.pins[name]:
            return None
        net = design.pins[name]["A"]
    return None


# The patch

class Patch:
    def __init__(self, path):
        with open(path) as text:
            cone = json.load(text)
        for key in ("cells", "registers", "sinks_to_reconnect"):
            if key not in cone:
                raise AssignError(f"{path}: no '{key}'")
        if not cone["cells"] and not cone["registers"]:
            raise AssignError(f"{path}: the cone holds no cell")
        self.cells = cone["cells"] + [dict(register, register=True) for register in cone["registers"]]
        self.sinks = cone["sinks_to_reconnect"]
        for cell in self.cells:
            for pin, net in cell["pins"].items():
                if not re.match(r"(base|new):\S+$", net):
                    raise AssignError(f"cell {cell['name']} pin {pin}: net '{net}' is neither base: nor new:")


def main():
    args = parse_arguments()
    try:
        run(args)
    except (AssignError, netlist.ParseError, OSError, KeyError, ValueError) as error:
        print(f"eco_spare_assign: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


def run(args):
    patch = Patch(args.cone)
    macros = netlist.read_lef(args.lef)
    design = netlist.read_def(args.def_path)
    places, units = read_places(args.def_path, macros)
    wires = read_wire_points(args.def_path, units)
    types = {cell["type"] for cell in patch.cells}
    caps = read_input_caps(args.liberty, types)

    # Spares by type, the flops only where the named gate clocks them
    free = defaultdict(list)
    for name, master in sorted(design.instances.items()):
        if not name.startswith("spare_") or master not in types:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.avoid):
            continue
        if master.startswith("SDF") and clock_gate_of(design, name) != args.flop_gate:
            continue
        free[master].append(name)
    for cell_type in types:
        need = sum(cell["type"] == cell_type for cell in patch.cells)
        if len(free[cell_type]) < need:
            raise AssignError(f"{need} cells of {cell_type} needed, {len(free[cell_type])} spares of it")

    def net_points(net):
        kind, name = net.split(":", 1)
        if kind != "base":
            return []
        if name not in design.nets:
            raise AssignError(f"base net {name} is not in the DEF")
        found = [places[instance] for instance, _pin in design.nets[name] if instance in places]
        return found + wires.get(name, [])

    base_points = {}
    for cell in patch.cells:
        for net in cell["pins"].values():
            if net.startswith("base:") and net not in base_points:
                base_points[net] = net_points(net)
                if not base_points[net]:
                    raise AssignError(f"{net} has no placed pin or wire")
    sink_points = defaultdict(list)
    for sink in patch.sinks:
        if sink["instance"] not in places:
            raise AssignError(f"sink {sink['instance']} is not placed")
        sink_points[sink["net"]].append(places[sink["instance"]])

    # Cost of a cell on a spare: the distance to the nearest point of each base net it
    # taps, and to the cells and sinks that share its new nets
    assigned = {}

    def cost(cell, spare):
        here = places[spare]
        total = 0.0
        for net in cell["pins"].values():
            if net.startswith("base:"):
                total += min(distance(here, point) for point in base_points[net])
                continue
            others = [places[assigned[other["name"]]] for other in patch.cells
                      if other is not cell and other["name"] in assigned and net in other["pins"].values()]
            others += sink_points.get(net, [])
            if others:
                total += min(distance(here, point) for point in others)
        return total

    # Greedy in order of the most base connections, then moves and swaps until no gain
    order = sorted(patch.cells, key=lambda cell: -sum(net.startswith("base:") for net in cell["pins"].values()))
    for cell in order:
        taken = set(assigned.values())
        choices = [spare for spare in free[cell["type"]] if spare not in taken]
        assigned[cell["name"]] = min(choices, key=lambda spare: (cost(cell, spare), spare))
    for _round in range(50):
        better = False
        for cell in order:
            taken = set(assigned.values())
            current = assigned[cell["name"]]
            for spare in free[cell["type"]]:
                if spare == current:
                    continue
                other = next((one for one in order if assigned[one["name"]] == spare), None)
                before = cost(cell, current) + (cost(other, spare) if other else 0.0)
                assigned[cell["name"]] = spare
                if other:
                    assigned[other["name"]] = current
                after = cost(cell, spare) + (cost(other, current) if other else 0.0)
                if after < before - 1e-6:
                    better = True
                    current = spare
                else:
                    assigned[cell["name"]] = current
                    if other:
                        assigned[other["name"]] = spare
        if not better:
            break

    write_outputs(args, patch, design, places, assigned, base_points, sink_points, caps)


def write_outputs(args, patch, design, places, assigned, base_points, sink_points, caps):
    def real_net(net, cell=None):
        kind, name = net.split(":", 1)
        if kind == "base":
            return name
        # A register's output keeps the net of the spare flop's scan output
        for register in patch.cells:
            if register.get("register") and register["pins"].get("QN") == net:
                return design.pins[assigned[register["name"]]]["QN"]
        return name if name.startswith(f"{args.prefix}_") else f"{args.prefix}_{name}"

    changed = set()
    lines = ["# Generated by scripts/eco_spare_assign.py from the cone step's JSON; not edited by hand", ""]
    new_nets = sorted({real_net(net) for cell in patch.cells for net in cell["pins"].values()
                       if net.startswith("new:")} | {real_net(sink["net"]) for sink in patch.sinks})
    existing = set(design.nets)
    lines.append("# New nets")
    for net in new_nets:
        if net not in existing:
            lines.append(f"eco_net {{{net}}}")
    lines.append("")

    taps = []
    lines.append("# Spare cells")
    for cell in patch.cells:
        spare = assigned[cell["name"]]
        lines.append(f"# {cell['name']} ({cell['type']})")
        for pin, net in sorted(cell["pins"].items()):
            if cell.get("register") and pin == "QN":
                continue
            if pin not in design.pins[spare] and pin not in OUTPUT_PINS:
                raise AssignError(f"{spare} has no pin {pin}")
            old = design.pins[spare].get(pin)
            if old:
                changed.add(old)
            name = real_net(net)
            changed.add(name)
            lines.append(f"eco_connect {{{spare}}} {pin} {{{name}}}")
            if net.startswith("base:"):
                reach = min(distance(places[spare], point) for point in base_points[net])
                load = reach * args.wire_cap + caps.get((cell["type"], pin), 0.0)
                taps.append((name, spare, pin, reach, load))
        lines.append("")

    lines.append("# Sinks of the changed logic")
    for sink in patch.sinks:
        old = design.pins.get(sink["instance"], {}).get(sink["pin"])
        if old is None:
            raise AssignError(f"sink {sink['instance']}/{sink['pin']} has no net in the base")
        changed.update({old, real_net(sink["net"])})
        lines.append(f"eco_connect {{{sink['instance']}}} {sink['pin']} {{{real_net(sink['net'])}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as out:
        out.write("\n".join(sorted(changed)) + "\n")
    with open(args.used, "w") as out:
        out.write("\n".join(sorted(set(assigned.values()))) + "\n")

    # Report: each cell's spare, each tap's wire and load against the budget
    over = [tap for tap in taps if tap[4] > args.tap_budget]
    with open(args.report, "w") as out:
        out.write(f"cells {len(patch.cells)}, spares used {len(set(assigned.values()))}, "
                  f"nets changed {len(changed)}, new nets {len([n for n in new_nets if n not in existing])}\n\n")
        out.write("cell                      type                    spare\n")
        for cell in patch.cells:
            out.write(f"{cell['name']:25s} {cell['type']:23s} {assigned[cell['name']]}\n")
        out.write("\ntap                                   spare pin                  reach um  load fF  watched\n")
        for name, spare, pin, reach, load in sorted(taps, key=lambda tap: -tap[4]):
            drivers = [instance for instance, port in design.nets.get(name, []) if port in OUTPUT_PINS and instance]
            watched = "yes" if any(re.fullmatch(pattern, driver) for pattern in args.watched for driver in drivers) else ""
            out.write(f"{name:37s} {spare + '/' + pin:26s} {reach:8.1f} {load:8.2f}  {watched}\n")
        out.write(f"\ntap budget {args.tap_budget:.2f} fF: {len(over)} over\n")
    if over:
        raise AssignError(f"{len(over)} taps over the budget of {args.tap_budget} fF: "
                          + ", ".join(f"{tap[0]} ({tap[4]:.1f} fF)" for tap in over))


if __name__ == "__main__":
    sys.exit(main())
