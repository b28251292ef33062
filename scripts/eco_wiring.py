#!/usr/bin/env python3
"""Signal wiring of two DEFs of one design, net by net: the nets whose wires differ, and on which layers."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import netlist


def read_wiring(path):
    """Each net's wire elements (a layer and the rest of its ROUTED or NEW statement)."""
    nets = {}
    inside = False
    statement = []
    with netlist.open_text(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                words = " ".join(statement).split()
                statement = []
                if not words or words[0] != "-":
                    raise netlist.ParseError(f"{path}: net statement not understood: {' '.join(words)[:80]}")
                name = netlist.plain_name(words[1])
                elements = Counter()
                current = None
                for word in words[2:]:
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        if current:
                            elements[" ".join(current)] += 1
                        current = []
                    elif word in ("+", ";") and current is not None:
                        if current:
                            elements[" ".join(current)] += 1
                        current = None
                    elif current is not None:
                        current.append(word)
                if current:
                    elements[" ".join(current)] += 1
                nets[name] = elements
    if not inside:
        raise netlist.ParseError(f"{path}: no NETS section")
    return nets


def layer_of(element):
    return element.split()[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_wiring(args.before)
    after = read_wiring(args.after)
    changed = []
    layers = defaultdict(set)
    for name in sorted(set(before) | set(after)):
        old = before.get(name, Counter())
        new = after.get(name, Counter())
        if old == new:
            continue
        changed.append(name)
        for element in (old - new) + (new - old):
            layers[layer_of(element)].add(name)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    lines = [f"nets in both: {len(set(before) & set(after))}, only before: {len(removed)}, only after: {len(added)}",
             f"nets whose wiring differs: {len(changed)}"]
    for layer in sorted(layers, key=lambda name: (len(name), name)):
        lines.append(f"  {layer:6s} {len(layers[layer]):6d} nets")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
        for name in changed:
            out.write(f"net {name}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except netlist.ParseError as error:
        sys.exit(f"eco_wiring: {error}")
