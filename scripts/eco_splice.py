#!/usr/bin/env python3
"""DEFs around the held-net route of an ECO.

hold: a scratch copy of the patched DEF in which every regular net but the changed ones
becomes a special net whose special wiring covers exactly its wires, vias and patches,
and the changed nets keep their pins and lose their wires.

splice: the patched DEF with the changed nets' statements taken from the routed scratch
DEF. Against the start DEF, every other net and the components must stay byte-equal.
"""

import argparse
import re
import sys

import netlist

_SECTION = re.compile(r"^(SPECIALNETS|NETS|COMPONENTS) (\d+) ;\n(.*?)^END \1\n", re.M | re.S)
_PATH_START = re.compile(r"\s(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s")


class DefText:
    """A DEF's text, with the statements of its COMPONENTS, SPECIALNETS and NETS sections by name."""

    def __init__(self, path):
        self.path = path
        with netlist.open_text(path) as text:
            self.text = text.read()
        self.sections = {}
        for match in _SECTION.finditer(self.text):
            statements = {}
            for statement in re.split(r"(?m)^(?=    - )", match[3]):
                if not statement.strip():
                    continue
                words = statement.split()
                if words[0] != "-" or not statement.rstrip().endswith(";"):
                    raise netlist.ParseError(f"{path}: {match[1]}: statement not understood: {statement.strip()[:80]}")
                statements[words[1]] = statement
            if len(statements) != int(match[2]):
                raise netlist.ParseError(f"{path}: {match[1]} counts {match[2]} but holds {len(statements)}")
            self.sections[match[1]] = (match.start(), match.end(), statements)
        for needed in ("COMPONENTS", "NETS"):
            if needed not in self.sections:
                raise netlist.ParseError(f"{path}: no {needed} section")

    def statements(self, section):
        return self.sections.get(section, (0, 0, {}))[2]

    def with_sections(self, replaced):
        """The text with whole sections replaced: {section: {statement name: text}}."""
        pieces, at = [], 0
        for start, end, name in sorted((start, end, name) for name, (start, end, _) in self.sections.items()):
            if name in replaced:
                statements = replaced[name]
                pieces += [self.text[at:start], f"{name} {len(statements)} ;\n", *statements.values(), f"END {name}\n"]
                at = end
        missing = set(replaced) - set(self.sections)
        if missing:
            raise netlist.ParseError(f"{self.path}: no {', '.join(sorted(missing))} section")
        return "".join(pieces) + self.text[at:]


def layer_widths(tech_lef):
    widths, layer = {}, None
    with netlist.open_text(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and layer is not None and words[1:2] == [layer]:
                layer = None
            elif layer is not None and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
    return widths


def special_wiring(name, statement, widths, units):
    """Special wiring for a regular net's wiring: paths and the patches' boxes. Special paths
    end flush, so each wire's end extension of half its width is drawn out explicitly."""
    head, *paths = _PATH_START.split(statement.rstrip().rstrip(";"))
    lines, boxes = [], []
    for path in paths:
        words = path.split()
        layer, index, point = words[0], 1, None
        if words[1:2] and words[1].isdigit():
            raise netlist.ParseError(f"net {name}: wiring with a width is not regular wiring")
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) != 2:
                    raise netlist.ParseError(f"net {name}: point with an extension is not handled: {' '.join(values)}")
                last = point
                point = tuple(last[axis] if value == "*" else int(value) for axis, value in enumerate(values))
                if last is not None:
                    lines.append(_segment(layer, last, point, widths[layer] * units // 1000))
                index = close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                boxes += _boxes(layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                index += 7
            elif word in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "+"):
                raise netlist.ParseError(f"net {name}: wiring word '{word}' is not handled")
            else:
                lines.append(f"{layer} 0 ( {point[0]} {point[1]} ) {word}")
                index += 1
    return head, lines, boxes


def _segment(layer, one, other, width):
    (x1, y1), (x2, y2) = sorted([one, other])
    half = width // 2
    if y1 == y2:
        return f"{layer} {width} ( {x1 - half} {y1} ) ( {x2 + half} {y2} )"
    if x1 == x2:
        return f"{layer} {width} ( {x1} {y1 - half} ) ( {x2} {y2 + half} )"
    raise netlist.ParseError(f"diagonal wire on {layer} from {one} to {other}")


def _boxes(layer, x1, y1, x2, y2):
    """A special box needs an even width or height: an odd one by odd is drawn as two
    boxes one unit shorter, which overlap and cover it exactly."""
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [f"{layer} ( {x1} {y1} ) ( {x2} {y2} )"]
    return [f"{layer} ( {x1} {y1} ) ( {x2} {y2 - 1} )", f"{layer} ( {x1} {y1 + 1} ) ( {x2} {y2} )"]


def read_names(path):
    with open(path) as names:
        found = [line.strip() for line in names if line.strip() and not line.startswith("#")]
    if not found:
        raise netlist.ParseError(f"{path}: no net names")
    return found


def hold(args):
    design = DefText(args.edited)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design.text, re.M)[1])
    widths = layer_widths(args.tech_lef)
    changed = set(read_names(args.changed))
    nets = design.statements("NETS")
    names = {netlist.plain_name(name): name for name in nets}
    unknown = changed - names.keys()
    if unknown:
        raise netlist.ParseError(f"{args.edited}: changed nets not found: {', '.join(sorted(unknown)[:5])}")
    regular, special = {}, dict(design.statements("SPECIALNETS"))
    for name, statement in nets.items():
        head, wiring, boxes = special_wiring(name, statement, widths, units)
        if netlist.plain_name(name) in changed:
            regular[name] = head.rstrip() + " ;\n"
        else:
            body = "".join(f"\n      {'+ ROUTED' if index == 0 else 'NEW'} {line}" for index, line in enumerate(wiring))
            body += "".join(f"\n      + ROUTED + RECT {box}" for box in boxes)
            special[name] = head.rstrip() + body + " ;\n"
    with open(args.out, "w") as out:
        out.write(design.with_sections({"SPECIALNETS": special, "NETS": regular}))
    print(f"held as special nets: {len(nets) - len(changed)}; to route: {len(changed)}")


def splice(args):
    patched = DefText(args.edited)
    routed = DefText(args.routed)
    start = DefText(args.start)
    changed = set(read_names(args.changed))
    nets = dict(patched.statements("NETS"))
    routed_nets = routed.statements("NETS")
    for name in nets:
        if netlist.plain_name(name) in changed:
            if name not in routed_nets:
                raise netlist.ParseError(f"{args.routed}: changed net {name} missing")
            nets[name] = routed_nets[name]
    text = patched.with_sections({"NETS": nets})
    with open(args.out, "w") as out:
        out.write(text)

    # Every net outside the list, the special nets and the components as in the start
    result = DefText(args.out)
    faults = []
    for section in ("COMPONENTS", "SPECIALNETS", "NETS"):
        before, after = start.statements(section), result.statements(section)
        for name in before.keys() | after.keys():
            if section == "NETS" and netlist.plain_name(name) in changed:
                continue
            if before.get(name) != after.get(name):
                faults.append(f"{section} {name}")
    for name in changed:
        if name not in {netlist.plain_name(key) for key in routed_nets}:
            faults.append(f"NETS {name} not routed")
    if faults:
        raise netlist.ParseError(f"{args.out}: {len(faults)} statements differ from the start outside the changed nets, "
                                 f"first {', '.join(sorted(faults)[:5])}")
    print(f"spliced {len(changed)} nets; every other net, special net and component equals the start's")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--edited", required=True, help="patched DEF")
    held.add_argument("--changed", required=True, help="file of changed net names")
    held.add_argument("--tech-lef", required=True)
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--edited", required=True, help="patched DEF")
    spliced.add_argument("--routed", required=True, help="routed scratch DEF")
    spliced.add_argument("--start", required=True, help="DEF before the ECO")
    spliced.add_argument("--changed", required=True)
    spliced.add_argument("--out", required=True)
    args = parser.parse_args()
    (hold if args.command == "hold" else splice)(args)


if __name__ == "__main__":
    try:
        main()
    except (netlist.ParseError, OSError) as error:
        sys.exit(f"eco_splice: {error}")
