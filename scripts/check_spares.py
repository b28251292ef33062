#!/usr/bin/env python3
"""Spare-cell clusters of one level of the 1.0 GHz grade, from its final and floorplan DEFs."""

import argparse
import math
import os
import re
import sys

import netlist

SPARE_NAME = re.compile(r"^spare_([stc]\d\d)_(\w+)$")

# Roles of a full cluster and their masters; a channel cluster has no flops
ROLES = {
    "inv_0": "INVx1_ASAP7_75t_L",
    "inv_1": "INVx1_ASAP7_75t_L",
    "inv_2": "INVx1_ASAP7_75t_L",
    "inv_3": "INVx1_ASAP7_75t_L",
    "nand2_0": "NAND2x1_ASAP7_75t_L",
    "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nor2_0": "NOR2x1_ASAP7_75t_L",
    "nor2_1": "NOR2x1_ASAP7_75t_L",
    "aoi22_0": "AOI22x1_ASAP7_75t_L",
    "oai22_0": "OAI22x1_ASAP7_75t_L",
    "xor2_0": "XOR2x1_ASAP7_75t_L",
    "ao22_0": "AO22x1_ASAP7_75t_L",
    "buf_0": "BUFx2_ASAP7_75t_L",
    "repeater_0": "BUFx4_ASAP7_75t_L",
    "flop_0": "SDFHx1_ASAP7_75t_L",
    "flop_1": "SDFHx1_ASAP7_75t_L",
    "tielo_0": "TIELOx1_ASAP7_75t_L",
    "tiehi_0": "TIEHIx1_ASAP7_75t_L",
}
FLOP_ROLES = ("flop_0", "flop_1")
HIGH_ROLES = ("nand2_0", "nand2_1", "aoi22_0", "ao22_0")
TIE_ROLES = ("tielo_0", "tiehi_0")

LEVELS = {
    "slice": {"design": "prf_slice", "kinds": {"s": "slice"}},
    "top": {"design": "prf_top", "kinds": {"t": "top", "c": "channel"}},
}

# Clock gates of the top's own flops, and the slice's
TOP_GATES = {"top_clk": "u_clocks.u_top_gate.u_icg", "axi_clk": "u_clocks.u_axi_gate.u_icg"}
SLICE_GATE = re.compile(r"^u_clocks\.g_slice\[\d+\]\.u_gate\.u_icg$")

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STAGE = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")

SHOWN = 6


class InputError(Exception):
    pass


# DEF layout sections

class Component:
    def __init__(self, master):
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special = {}


SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "NAMESCASESENSITIVE", "HISTORY"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
WANTED_SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS"}


def def_words(line):
    words = line.split()
    for index, word in enumerate(words):
        if word.startswith("#"):
            return words[:index]
    return words


def def_statements(lines, path):
    """Statements of one section, each as its words, up to its END line."""
    words = []
    for number, line in lines:
        tokens = def_words(line)
        if not tokens:
            continue
        if not words and tokens[0] == "END":
            return
        if not words and tokens[0] != "-":
            raise InputError(f"{path}:{number}: statement without '-': {line.strip()[:80]}")
        words.extend(tokens)
        if tokens[-1] == ";":
            yield number, words[1:-1]
            words = []
    raise InputError(f"{path}: section has no END")


def skip_section(lines, keyword, path):
    last = "ENDEXT" if keyword == "BEGINEXT" else f"END {keyword}"
    for _, line in lines:
        if line.strip() == last:
            return
    raise InputError(f"{path}: section {keyword} has no {last}")


def point(words, index, path, number):
    if words[index] != "(" or words[index + 3] != ")":
        raise InputError(f"{path}:{number}: point not understood")
    return int(words[index + 1]), int(words[index + 2])


def read_component(component, words, path, number):
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"{path}:{number}: component {words[0]}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            component.status = key
            component.x, component.y = point(words, index, path, number)
            component.orient = words[index + 4]
            index += 5
        elif key == "UNPLACED":
            component.status = key
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 1
        elif key == "HALO":
            index += 5 if words[index] == "SOFT" else 4
        elif key == "ROUTEHALO":
            index += 3
        else:
            raise InputError(f"{path}:{number}: component {words[0]}: '+ {key}' not understood")


PIN_KEYS = {"SPECIAL", "PORT", "LAYER", "POLYGON", "VIA", "NETEXPR", "SUPPLYSENSITIVITY",
            "GROUNDSENSITIVITY", "MUSTJOIN", "MASK", "SPACING", "DESIGNRULEWIDTH"}


def read_pin(words, path, number):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "positions": []}
    index = 1
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = netlist.plain_name(words[index])
        elif key == "DIRECTION":
            pin["direction"] = words[index]
        elif key == "USE":
            pin["use"] = words[index]
        elif key in ("PLACED", "FIXED", "COVER"):
            pin["positions"].append(point(words, index, path, number))
        elif key not in PIN_KEYS and not key.startswith("ANTENNA"):
            raise InputError(f"{path}:{number}: pin {words[0]}: '+ {key}' not understood")
    if pin["net"] is None or pin["direction"] is None:
        raise InputError(f"{path}:{number}: pin {words[0]} has no NET or DIRECTION")
    return pin


def read_special(words, path, number):
    connections = set()
    index = 1
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise InputError(f"{path}:{number}: special net {words[0]}: unexpected '{words[index]}'")
        end = words.index(")", index)
        if end - index < 3:
            raise InputError(f"{path}:{number}: special net {words[0]}: connection not understood")
        connections.add((netlist.plain_name(words[index + 1]), netlist.plain_name(words[index + 2])))
        index = end + 1
    return connections


def read_layout(path, sections=WANTED_SECTIONS):
    layout = Layout()
    found = set()
    with netlist.open_text(path) as text:
        lines = enumerate(text, 1)
        for number, line in lines:
            words = def_words(line)
            if not words:
                continue
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            if keyword in SECTIONS and keyword not in sections:
                skip_section(lines, keyword, path)
                continue
            if keyword in sections:
                found.add(keyword)
                body = def_statements(lines, path)
                if keyword == "COMPONENTS":
                    for where, statement in body:
                        component = Component(statement[1])
                        read_component(component, statement, path, where)
                        layout.components[netlist.plain_name(statement[0])] = component
                elif keyword == "PINS":
                    for where, statement in body:
                        layout.pins[netlist.plain_name(statement[0])] = read_pin(statement, path, where)
                elif keyword == "SPECIALNETS":
                    for where, statement in body:
                        layout.special[netlist.plain_name(statement[0])] = read_special(statement, path, where)
                continue
            if keyword not in SIMPLE_STATEMENTS:
                raise InputError(f"{path}:{number}: '{keyword}' not understood")
            if words[-1] != ";":
                raise InputError(f"{path}:{number}: {keyword} statement over several lines")
            if keyword == "DESIGN":
                layout.design = words[1]
            elif keyword == "UNITS":
                layout.units = int(words[3])
            elif keyword == "ROW":
                layout.rows.append(read_row(words, path, number))
        else:
            raise InputError(f"{path}: no END DESIGN")
    missing = sections - found
    if missing:
        raise InputError(f"{path}: no {' or '.join(sorted(missing))} section")
    if layout.design is None or layout.units is None:
        raise InputError(f"{path}: no DESIGN or UNITS line")
    return layout


def read_row(words, path, number):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]] ;
    row = {"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
           "nx": 1, "ny": 1, "sx": 0, "sy": 0}
    rest = words[6:-1]
    if rest[:1] == ["DO"]:
        row["nx"], row["ny"] = int(rest[1]), int(rest[3])
        if rest[4:5] == ["STEP"]:
            row["sx"], row["sy"] = int(rest[5]), int(rest[6])
            rest = rest[7:]
        else:
            rest = rest[4:]
    if rest:
        raise InputError(f"{path}:{number}: ROW {words[1]}: '{' '.join(rest)}' not understood")
    if row["orient"] not in ("N", "S", "FN", "FS"):
        raise InputError(f"{path}:{number}: ROW {words[1]}: orientation {row['orient']} not handled")
    return row


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with netlist.open_text(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    name = words[1]
                elif name is not None and words[:1] == ["SIZE"]:
                    sites[name] = (float(words[1]), float(words[3]))
                elif name is not None and words[:2] == ["END", name]:
                    name = None
    return sites


# Connectivity

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros

    def direction(self, instance, pin):
        if instance is None:
            return self.design.ports[pin][0]
        return self.macros[self.design.instances[instance]].pins.get(pin, "INOUT")

    def drivers(self, net):
        return [(i, p) for i, p in self.design.nets.get(net, [])
                if (i is None and self.direction(i, p) == "INPUT")
                or (i is not None and self.direction(i, p) == "OUTPUT")]

    def loads(self, net, besides=None):
        return [(i, p) for i, p in self.design.nets.get(net, [])
                if (i, p) != besides
                and not ((i is None and self.direction(i, p) == "INPUT")
                         or (i is not None and self.direction(i, p) == "OUTPUT"))]

    def net(self, instance, pin):
        return self.design.pins.get(instance, {}).get(pin)

    def one_way(self, instance, pattern):
        """The input and output pins of a buffer or inverter, else None."""
        master = self.design.instances.get(instance)
        if master is None or not pattern.match(master):
            return None
        pins = self.macros[master].pins
        inputs = [p for p, d in pins.items() if d == "INPUT"]
        outputs = [p for p, d in pins.items() if d == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0]

    def root(self, net, pattern):
        """Driver reached going back from a net through the cells matched, or why there is none."""
        for _ in range(200):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance is None:
                return (None, pin), None
            through = self.one_way(instance, pattern)
            if through is None:
                return (instance, pin), None
            net = self.net(instance, through[0])
            if net is None:
                return None, f"{instance}.{through[0]} is unconnected"
        return None, f"no root within 200 stages of {net}"

    def forward(self, net):
        """Nets reached from a net through buffers and inverters, with the inversions passed."""
        reached = {(net, 0)}
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for instance, pin in self.loads(current):
                through = self.one_way(instance, STAGE) if instance is not None else None
                if through is None or through[0] != pin:
                    continue
                out = self.net(instance, through[1])
                step = (out, inverted ^ bool(INVERTER.match(self.design.instances[instance])))
                if out is not None and step not in reached:
                    reached.add(step)
                    pending.append(step)
        return reached


def spot(instance, pin):
    return f"port {pin}" if instance is None else f"{instance}.{pin}"


def summary(items, limit=SHOWN):
    items = list(items)
    shown = "; ".join(items[:limit])
    if len(items) > limit:
        shown += f"; and {len(items) - limit} more"
    return shown


# Geometry

def extent(layout, macros, name, units):
    component = layout.components[name]
    macro = macros[component.master]
    width, height = round(macro.width * units), round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def row_cover(row_sites, centres, radius):
    """Sites of one row outside the radius of every centre, and the row's worst site.

    row_sites is (first site centre x, step, count, centre y)."""
    first, step, count, y = row_sites
    vees = sorted((cx, abs(y - cy)) for cx, cy in centres)

    # Covered stretches as site index ranges
    spans = []
    for cx, dy in vees:
        reach = radius - dy
        if reach < 0:
            continue
        low = max(0, math.ceil((cx - reach - first) / step))
        high = min(count - 1, math.floor((cx + reach - first) / step))
        if low <= high:
            spans.append((low, high))
    spans.sort()
    gaps = []
    covered = 0
    next_free = 0
    for low, high in spans:
        if low > next_free:
            gaps.append((next_free, low - 1))
        if high >= next_free:
            covered += high - max(low, next_free) + 1
            next_free = high + 1
    if next_free <= count - 1:
        gaps.append((next_free, count - 1))

    # Worst site: the lower envelope of the distance cones peaks at a row end or where
    # the cones of two neighbouring centres meet. A cone whose apex lies on or above
    # another cone never reaches the envelope.
    apexes = sorted(set(vees))
    envelope = [(cx, dy) for cx, dy in apexes
                if not any((c2, d2) != (cx, dy) and d2 + abs(cx - c2) <= dy for c2, d2 in apexes)]
    candidates = {0, count - 1}
    for (left, left_dy), (right, right_dy) in zip(envelope, envelope[1:]):
        meet = (left + right + right_dy - left_dy) / 2
        index = (meet - first) / step
        for near in (math.floor(index), math.ceil(index)):
            candidates.add(min(count - 1, max(0, near)))
    worst = None
    for index in candidates:
        x = first + index * step
        distance = min(abs(x - cx) + dy for cx, dy in envelope)
        if worst is None or distance > worst[0]:
            worst = (distance, x)
    return count - covered, gaps, worst


# Checks

class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}  {detail}")
        if not ok:
            self.failed = True


def parse_radii(values):
    radii = {}
    for value in values or []:
        region, _, number = value.partition("=")
        try:
            radii[region] = float(number)
        except ValueError:
            raise InputError(f"--radius {value}: expected REGION=UM")
    return radii


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="final", required=True, help="DEF of the level to check")
    parser.add_argument("--floorplan", required=True, help="the level's floorplan DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell, SRAM and (top) slice LEFs")
    parser.add_argument("--radius", action="append", help="REGION=UM, for slice, top and channel")
    parser.add_argument("--axi-reach", type=float, help="um from the AXI pins' centroid to an axi_clk cluster")
    parser.add_argument("--share-limit", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--master", action="append", default=[], help="ROLE=CELL in place of the table's")
    parser.add_argument("--used", help="file naming the spares that a change has put to use, one a line")
    args = parser.parse_args()
    try:
        return check(args)
    except (InputError, netlist.ParseError, OSError) as error:
        print(f"FAIL  input  {error}")
        return 1


def check(args):
    level = LEVELS[args.level]
    radii = parse_radii(args.radius)
    missing = [region for region in level["kinds"].values() if region not in radii]
    if missing:
        raise InputError(f"no --radius for {', '.join(missing)}")
    if args.level == "top" and args.axi_reach is None:
        raise InputError("no --axi-reach for the top")
    roles = dict(ROLES)
    for value in args.master:
        role, _, master = value.partition("=")
        if role not in roles or not master:
            raise InputError(f"--master {value}: no such role")
        roles[role] = master
    for path in [args.final, args.floorplan, *args.lef]:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")

    macros = netlist.read_lef(args.lef)
    sites = read_sites(args.lef)
    layout = read_layout(args.final)
    plan = read_layout(args.floorplan, {"COMPONENTS"})
    design = netlist.read_def(args.final)
    for name, found in (("final", layout.design), ("floorplan", plan.design)):
        if found != level["design"]:
            raise InputError(f"{name} DEF is of {found}, not {level['design']}")
    if set(design.pins) - set(layout.components):
        strays = sorted(set(design.pins) - set(layout.components))
        raise InputError(f"NETS connect {len(strays)} instances not in COMPONENTS: {summary(strays, 3)}")
    unknown = sorted({c.master for c in layout.components.values() if c.master not in macros})
    if unknown:
        raise InputError(f"no LEF for {summary(unknown, 4)}")
    units = layout.units
    nets = Netlist(design, macros)
    report = Report()
    print(f"{args.level}: {args.final} against {args.floorplan}")

    spares = {n: c for n, c in layout.components.items() if n.startswith("spare_")}
    if not spares:
        raise InputError(f"no spare instance (spare_*) in {args.final}")
    used = set()
    if args.used:
        with open(args.used) as listing:
            used = {line.strip() for line in listing if line.strip()}
        if not used:
            raise InputError(f"{args.used} names no spare")
        strangers = sorted(used - set(spares))
        if strangers:
            raise InputError(f"{args.used} names cells that are not spares: {summary(strangers, 3)}")

    # Names, masters and complete clusters
    clusters = {}
    problems = []
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name} does not follow spare_<cluster>_<role>")
            continue
        cluster, role = match.groups()
        if cluster[0] not in level["kinds"]:
            problems.append(f"{name}: cluster {cluster} does not belong to the {args.level}")
            continue
        if role not in roles or (cluster[0] == "c" and role in FLOP_ROLES):
            problems.append(f"{name}: role {role} is not one of a {cluster[0]} cluster")
            continue
        if spares[name].master != roles[role]:
            problems.append(f"{name} is {spares[name].master}, not {roles[role]}")
        if spares[name].status not in ("PLACED", "FIXED"):
            problems.append(f"{name} is {spares[name].status}")
            continue
        clusters.setdefault(cluster, {})[role] = name
    complete = {}
    for cluster, members in sorted(clusters.items()):
        wanted = [r for r in roles if not (cluster[0] == "c" and r in FLOP_ROLES)]
        absent = [r for r in wanted if r not in members]
        if absent:
            problems.append(f"cluster {cluster} lacks {', '.join(absent)}")
        else:
            complete[cluster] = members
    centres = {}
    for cluster, members in clusters.items():
        boxes = [extent(layout, macros, name, units) for name in members.values()]
        centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    regions, edge = region_rows(args.level, layout, macros, units)
    for cluster, (x, y) in sorted(centres.items()):
        if cluster[0] == "t" and y < edge or cluster[0] == "c" and y >= edge:
            where = "below" if y < edge else "above"
            problems.append(f"cluster {cluster} is centred {where} the slices' top edge ({y / units:.2f} um)")
    kinds = ", ".join(f"{sum(1 for c in complete if c[0] == k)} {k}" for k in level["kinds"])
    report.item("clusters", not problems,
                summary(problems) if problems else f"{len(complete)} complete clusters ({kinds}), {len(spares)} instances")

    # Tie nets of each cluster
    tie_net = {}
    tie_owner = {}
    problems = []
    for cluster, members in sorted(clusters.items()):
        for role in TIE_ROLES:
            if role not in members:
                continue
            tie = members[role]
            outputs = [p for p, d in macros[spares[tie].master].pins.items() if d == "OUTPUT"]
            net = nets.net(tie, outputs[0]) if len(outputs) == 1 else None
            if net is None:
                problems.append(f"{tie} drives no net")
                continue
            tie_net[(cluster, role)] = net
            tie_owner[net] = (cluster, role)
    supplies = set(layout.special) | {p["net"] for p in layout.pins.values() if p["use"] in ("POWER", "GROUND")}
    on_supply = {(i, p): net for net, pins in layout.special.items() for i, p in pins if i not in ("*", "PIN")}

    def placement_of_input(instance, pin):
        """Why an input is not where it belongs, or None; the net it is on otherwise."""
        if (instance, pin) in on_supply:
            return f"{instance}.{pin} is on supply net {on_supply[(instance, pin)]}", None
        net = nets.net(instance, pin)
        if net is None:
            return f"{instance}.{pin} is unconnected", None
        if net in supplies:
            return f"{instance}.{pin} is on supply net {net}", None
        return None, net

    tied = 0
    off_ties = 0
    for cluster, members in sorted(clusters.items()):
        for role, instance in sorted(members.items()):
            if role in TIE_ROLES:
                continue
            pins = macros[spares[instance].master].pins
            # A used spare's inputs may leave the ties, but one left on none of them is
            # not in use
            if instance in used:
                inputs = [p for p, d in pins.items() if d == "INPUT" and (role not in FLOP_ROLES or p == "D")]
                moved = 0
                for pin in sorted(inputs):
                    why, net = placement_of_input(instance, pin)
                    if why:
                        problems.append(why)
                    elif net not in tie_owner:
                        moved += 1
                if moved == 0:
                    problems.append(f"{instance} is listed as used, but every input is on a tie net")
                off_ties += moved
                continue
            for pin in sorted(p for p, d in pins.items() if d == "INPUT"):
                if role in FLOP_ROLES and pin != "D":
                    continue
                wanted_role = "tiehi_0" if role in HIGH_ROLES else "tielo_0"
                wanted = tie_net.get((cluster, wanted_role))
                why, net = placement_of_input(instance, pin)
                if why is None and net != wanted:
                    owner = tie_owner.get(net)
                    if owner is None:
                        why = f"{instance}.{pin} is on {net}, not on the {cluster} {wanted_role[:-2]} net"
                    else:
                        why = f"{instance}.{pin} is on the {owner[1][:-2]} net of cluster {owner[0]} ({net})"
                if why:
                    problems.append(why)
                else:
                    tied += 1
    for (cluster, role), net in sorted(tie_net.items()):
        strangers = [spot(i, p) for i, p in nets.design.nets[net]
                     if i is None or not i.startswith(f"spare_{cluster}_") or (i, p) in nets.drivers(net)
                     and i != clusters[cluster][role]]
        if strangers:
            problems.append(f"the {cluster} {role[:-2]} net {net} also connects {summary(strangers, 3)}")
    in_use = f", {off_ties} inputs of used spares off the ties" if used else ""
    report.item("ties", not problems,
                summary(problems) if problems else f"{tied} spare inputs on their own cluster's tie nets{in_use}")

    # Scan enable and chain inputs of the flops
    problems = []
    # The scan enable may pass pairs of inverters that the timing repair put in
    scan_enable = set()
    inverted_enable = set()
    if "scan_en" in design.ports:
        for net, inverted in nets.forward(design.ports["scan_en"][1]):
            (inverted_enable if inverted else scan_enable).add(net)
    if not scan_enable:
        problems.append("no port scan_en")
    flops = [(cluster, members[role]) for cluster, members in sorted(clusters.items())
             for role in FLOP_ROLES if role in members]
    for cluster, flop in flops:
        why, net = placement_of_input(flop, "SE")
        if why is None and net not in scan_enable:
            inverted = ", the scan enable inverted" if net in inverted_enable else ""
            why = f"{flop}.SE is on {net}{inverted}, not on the scan enable"
        if why:
            problems.append(why)
        why, net = placement_of_input(flop, "SI")
        if why is None:
            root, trouble = nets.root(net, STAGE)
            if trouble:
                why = f"{flop}.SI: {trouble}"
            elif not chain_source(nets, *root):
                why = f"{flop}.SI is on {net} from {spot(*root)}, not from a chain"
        if why:
            problems.append(why)
    report.item("scan", not problems,
                summary(problems) if problems else f"{len(flops)} spare flops with SE on the scan enable and SI on a chain")

    # Open outputs, and each flop's output on its chain
    problems = []
    opened = 0
    for cluster, members in sorted(clusters.items()):
        for role, instance in sorted(members.items()):
            if role in TIE_ROLES:
                continue
            pins = macros[spares[instance].master].pins
            for pin in sorted(p for p, d in pins.items() if d == "OUTPUT"):
                net = nets.net(instance, pin)
                if (instance, pin) in on_supply:
                    problems.append(f"{instance}.{pin} is on supply net {on_supply[(instance, pin)]}")
                    continue
                if role in FLOP_ROLES:
                    trouble = chain_loads(nets, net, (instance, pin), logic=instance in used)
                    if trouble:
                        problems.append(f"{instance}.{pin}: {trouble}")
                    continue
                if instance in used:
                    if net is None or not [1 for i, p in nets.design.nets[net] if (i, p) != (instance, pin)]:
                        problems.append(f"{instance} is listed as used, but its {pin} drives nothing")
                    continue
                if net is None:
                    opened += 1
                    continue
                others = nets.design.nets[net]
                others = [spot(i, p) for i, p in others if (i, p) != (instance, pin)]
                if others:
                    problems.append(f"{instance}.{pin} is on {net}, which also connects {summary(others, 3)}")
                else:
                    opened += 1
    driving = f", {len(used)} used spares driving their nets" if used else ""
    report.item("outputs", not problems,
                summary(problems) if problems else
                f"{opened} spare outputs open, {len(flops)} flop outputs on their chains{driving}")

    # Clock of each flop
    problems = []
    clocks_seen = {}
    axi_centre = None
    if args.level == "top":
        axi = [p["positions"] for name, p in layout.pins.items() if name.startswith("axi_")]
        if not axi or any(len(positions) != 1 for positions in axi):
            raise InputError("AXI pins missing or not placed once each")
        axi_centre = (sum(p[0][0] for p in axi) / len(axi), sum(p[0][1] for p in axi) / len(axi))
    for cluster, members in sorted(clusters.items()):
        roots = []
        if args.level == "top" and cluster[0] == "t":
            reach = manhattan(centres[cluster], axi_centre) / units
            expected = "axi_clk" if reach <= args.axi_reach else "top_clk"
            wanted = (TOP_GATES[expected], "GCLK")
            reason = f" ({cluster} is {reach:.1f} um from the AXI pins' centroid)"
        else:
            expected = "clk"
            wanted = (None, "clk")
            reason = ""
        for role in FLOP_ROLES:
            if role not in members:
                continue
            flop = members[role]
            why, net = placement_of_input(flop, "CLK")
            if why is None:
                root, trouble = nets.root(net, STAGE)
                if trouble:
                    why = f"{flop}.CLK: {trouble}"
                elif root != wanted:
                    named = spot(*root)
                    if root[0] is not None and SLICE_GATE.match(root[0]):
                        named += " (a slice's gate)"
                    why = f"{flop}.CLK is on {named}, not on {expected} ({spot(*wanted)}){reason}"
                roots.append(root)
            if why:
                problems.append(why)
        if len(set(roots)) > 1:
            problems.append(f"the flops of {cluster} are on different clocks")
        if roots:
            clocks_seen[expected] = clocks_seen.get(expected, 0) + 1
    counted = ", ".join(f"{n} cluster{'s' if n != 1 else ''} on {c}" for c, n in sorted(clocks_seen.items()))
    if axi_centre is not None:
        counted += (f"; AXI pins' centroid at ({axi_centre[0] / units:.1f}, {axi_centre[1] / units:.1f}) um,"
                    f" reach {args.axi_reach:g} um")
    report.item("flop_clocks", not problems, summary(problems) if problems else counted)

    # Coverage of every site by a complete cluster of its region
    for kind, region in level["kinds"].items():
        radius = radii[region] * units
        region_centres = [centres[c] for c in complete if c[0] == kind]
        rows = regions[region]
        item = f"coverage_{region}"
        if not rows:
            raise InputError(f"no rows in the {region} area")
        if not region_centres:
            report.item(item, False, f"no complete {kind} cluster for the {region} area")
            continue
        total = 0
        uncovered = 0
        holes = []
        worst = None
        for row in rows:
            if row["site"] not in sites:
                raise InputError(f"row {row['name']}: site {row['site']} is in no LEF given")
            width, height = (round(v * units) for v in sites[row["site"]])
            for line in range(row["ny"]):
                y = row["y"] + line * row["sy"] + height / 2
                step = row["sx"] or width
                first = row["x"] + width / 2
                lost, gaps, far = row_cover((first, step, row["nx"], y), region_centres, radius)
                total += row["nx"]
                uncovered += lost
                for low, high in gaps:
                    holes.append(f"{row['name']} x {(first + low * step) / units:.2f}-{(first + high * step) / units:.2f}")
                if worst is None or far[0] > worst[0]:
                    worst = (far[0], far[1], y, row["name"])
        where = f"({worst[1] / units:.2f}, {worst[2] / units:.2f}) um in {worst[3]}"
        detail = (f"{len(region_centres)} clusters, {total:,} sites, worst {worst[0] / units:.2f} um"
                  f" of {radii[region]:g} um at {where}")
        if uncovered:
            detail = f"{uncovered:,} of {total:,} sites beyond {radii[region]:g} um ({summary(holes, 4)}); " + detail
        report.item(item, uncovered == 0, detail)

    # The spares in use, and the coverage left by the clusters that no change has touched
    if used:
        by_cluster = {}
        for name in sorted(used):
            by_cluster.setdefault(SPARE_NAME.match(name).group(1), []).append(name)
        report.item("used", True, f"{len(used)} spares in {len(by_cluster)} clusters: " + "; ".join(
            f"{cluster} {', '.join(SPARE_NAME.match(n).group(2) for n in names)}" for cluster, names in sorted(by_cluster.items())))
        for kind, region in level["kinds"].items():
            untouched = [centres[c] for c in complete if c[0] == kind and c not in by_cluster]
            radius = radii[region] * units
            total = uncovered = 0
            for row in regions[region]:
                width, height = (round(v * units) for v in sites[row["site"]])
                for line in range(row["ny"]):
                    y = row["y"] + line * row["sy"] + height / 2
                    lost, _gaps, _far = row_cover((row["x"] + width / 2, row["sx"] or width, row["nx"], y),
                                                  untouched, radius) if untouched else (row["nx"], [], (0, 0))
                    total += row["nx"]
                    uncovered += lost
            print(f"note  coverage_left_{region}  {len(untouched)} untouched complete clusters reach "
                  f"{total - uncovered:,} of {total:,} sites within {radii[region]:g} um "
                  f"({100 * (total - uncovered) / total:.1f}%)")

    # Share of the standard-cell area
    cell_area = 0.0
    spare_area = 0.0
    for name, component in layout.components.items():
        macro = macros[component.master]
        if not macro.kind.startswith("CORE") or macro.kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if PHYSICAL_ONLY.match(component.master):
            continue
        cell_area += macro.area
        if name in spares:
            spare_area += macro.area
    if cell_area == 0:
        raise InputError("no standard cells")
    share = 100 * spare_area / cell_area
    report.item("share", share <= args.share_limit,
                f"{spare_area:.2f} um2 of spares in {cell_area:.2f} um2 of standard cells: {share:.2f}%"
                f" (limit {args.share_limit:g}%)")

    # Same spares as the floorplan, where it placed them
    planned = {n: c for n, c in plan.components.items() if n.startswith("spare_")}
    lost = sorted(set(planned) - set(spares))
    added = sorted(set(spares) - set(planned))
    problems = []
    if not planned:
        problems.append(f"no spare in {args.floorplan}")
    if lost:
        problems.append(f"{len(lost)} of the floorplan's spares are gone: {summary(lost, 4)}")
    if added:
        problems.append(f"{len(added)} spares not in the floorplan: {summary(added, 4)}")
    planned_clusters = {SPARE_NAME.match(n).group(1) for n in planned if SPARE_NAME.match(n)}
    report.item("count", not problems,
                summary(problems) if problems else
                f"{len(clusters)} clusters, {len(spares)} instances, as in the floorplan"
                f" ({len(planned_clusters)} clusters, {len(planned)} instances)")
    problems = []
    common = sorted(set(planned) & set(spares))
    if not common:
        problems.append("no spare in both DEFs")
    for name in common:
        before, after = planned[name], spares[name]
        if before.status != "FIXED":
            problems.append(f"{name} is {before.status} in the floorplan")
        if after.status != "FIXED":
            problems.append(f"{name} is {after.status}")
        if before.master != after.master:
            problems.append(f"{name} changed from {before.master} to {after.master}")
        if (before.x, before.y, before.orient) != (after.x, after.y, after.orient):
            problems.append(f"{name} moved from ({before.x} {before.y}) {before.orient}"
                            f" to ({after.x} {after.y}) {after.orient}")
    report.item("placement", not problems,
                summary(problems) if problems else
                f"{len(common)} spares FIXED where the floorplan put them")

    return 1 if report.failed else 0


def chain_source(nets, instance, pin):
    """Whether a driver starts or continues a scan chain."""
    if instance is None:
        return pin.startswith("scan_in")
    master = nets.macros[nets.design.instances[instance]]
    if master.kind.startswith("BLOCK"):
        return pin.startswith("scan_out")
    return "SI" in master.pins


def chain_loads(nets, net, driver, logic=False):
    """Why a flop's output is not on a chain, or None. With logic, it may also drive gates."""
    if net is None:
        return "drives no chain"
    if len(nets.drivers(net)) > 1:
        return f"shares net {net} with {summary([spot(*d) for d in nets.drivers(net) if d != driver], 3)}"
    pending = [net]
    seen = set()
    reached = 0
    while pending:
        current = pending.pop()
        seen.add(current)
        for instance, pin in nets.loads(current, driver):
            if instance is None:
                if pin.startswith("scan_out"):
                    reached += 1
                    continue
                return f"reaches port {pin}"
            master = nets.macros[nets.design.instances[instance]]
            if master.kind.startswith("BLOCK") and pin.startswith("scan_in"):
                reached += 1
                continue
            if pin == "SI" and "SE" in master.pins:
                reached += 1
                continue
            through = nets.one_way(instance, STAGE)
            if through is not None and through[0] == pin:
                out = nets.net(instance, through[1])
                if out is None:
                    return f"reaches {instance}, whose output is open"
                if out not in seen:
                    pending.append(out)
                continue
            if logic:
                continue
            return f"reaches {instance}.{pin}, not a scan input"
    if not reached:
        return f"drives no chain (net {net})"
    return None


def region_rows(level, layout, macros, units):
    """Rows of each region, and the top edge of the northernmost slice at the top."""
    if level == "slice":
        return {"slice": layout.rows}, None
    slices = [n for n, c in layout.components.items() if c.master == "prf_slice"]
    if not slices:
        raise InputError("no prf_slice instance in the top")
    edge = max(extent(layout, macros, n, units)[3] for n in slices)
    return {"top": [r for r in layout.rows if r["y"] >= edge],
            "channel": [r for r in layout.rows if r["y"] < edge]}, edge


if __name__ == "__main__":
    sys.exit(main())
