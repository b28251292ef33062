#!/usr/bin/env python3
"""Writes a netlist that holds one instance of a block, each pin on a port of its own name."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def block_ports(path, module):
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = DECLARATION.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*(wire|endmodule|[A-Za-z_][A-Za-z0-9_]*\s+[\\A-Za-z_])", line):
                break
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--socket", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.module)
    if not ports:
        sys.exit(f"no port declarations of module {args.module} in {args.netlist}")
    names = [name for _, _, name in ports]
    with open(args.out, "w") as out:
        out.write(f"module {args.socket} ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {args.module} u_block (\n    {connections});\nendmodule\n")
    print(f"socket {args.socket}: {len(names)} ports of {args.module}")


if __name__ == "__main__":
    main()
