#!/usr/bin/env python3
"""Placed instances of each level's final DEF by kind, fill left out, and of the whole block."""

import argparse
import fnmatch
import re
import sys

import netlist

KINDS = [("fill", ["FILLER*"]), ("taps", ["TAPCELL*"]), ("SRAMs", ["fakeregfile_*"]),
         ("blocks", ["prf_slice"])]


def count(path):
    counts = {kind: 0 for kind, _ in KINDS}
    counts["cells"] = 0
    counts["spares"] = 0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with netlist.open_text(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    master = match.group(2)
                    kind = next((k for k, masks in KINDS if any(fnmatch.fnmatchcase(master, m) for m in masks)), "cells")
                    counts[kind] += 1
                    if kind == "cells" and match.group(1).startswith("spare_"):
                        counts["spares"] += 1
    if not inside:
        raise netlist.ParseError(f"{path}: no COMPONENTS section")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="the partition's DEF")
    parser.add_argument("--top", required=True, help="the top's DEF")
    args = parser.parse_args()
    block = count(args.block)
    top = count(args.top)
    placed = lambda c: c["cells"] + c["taps"] + c["SRAMs"]
    for name, counts in (("prf_slice", block), ("prf_top", top)):
        spares = f" of them {counts['spares']:,} spare cells," if counts["spares"] else ""
        print(f"{name}: {placed(counts):,} placed ({counts['cells']:,} cells,{spares} {counts['taps']:,} taps, "
              f"{counts['SRAMs']} SRAMs), {counts['fill']:,} fill left out")
    if top["blocks"] == 0:
        sys.exit("count_instances: the top places no partition")
    total = top["blocks"] * placed(block) + placed(top)
    spares = top["blocks"] * block["spares"] + top["spares"]
    print(f"block: {total:,} placed ({top['blocks']} x {placed(block):,} + {placed(top):,})"
          + (f", of them {spares:,} spare cells" if spares else ""))


if __name__ == "__main__":
    try:
        main()
    except netlist.ParseError as error:
        sys.exit(f"count_instances: {error}")
