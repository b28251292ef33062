#!/usr/bin/env python3
"""Copy of a slice timing model for the top's tree builder, whose clock tree path tables
give the mean insertion of the slice's registers in place of the latest and earliest.

The slice's models give max_clock_tree_path and min_clock_tree_path at its clk pin: the
latest and earliest register. A tree that balances the pin by the latest brings the
slice's registers ahead of the top's on average. This writes a run-time copy of a model
(never committed, never handed off) whose max table is the mean late arrival and whose
min table is the mean early arrival of the slice's registers, measured on the routed slice
by scripts/slice_clock_means.tcl at the same input transitions. Every other line of the
model is copied unchanged.

  tree_views.py --lib MODEL --means MEANS --corner slow --out COPY [--bias-ps PS] [--print-index]

--bias-ps adds the same time to both tables, so that the tree builder takes the slice for
that much slower and brings its clk pin that much earlier.

It stops on a model without both tables at the clk pin, on a table whose index is not the
measured transitions, on a means file with a line it cannot read, and on tables of another
size.
"""
import argparse
import re
import sys


def fail(message):
    print(f"tree_views: {message}", file=sys.stderr)
    sys.exit(1)


def read_means(path, corner):
    means = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            try:
                slew = float(fields[1])
                late = float(fields[3])
                early = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: a figure is not a number")
            if fields[0] != corner:
                fail(f"{path}:{number}: corner {fields[0]}, expected {corner}")
            means[slew] = (late, early)
    if not means:
        fail(f"{path}: no means")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--means")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--bias-ps", type=float, default=0.0)
    parser.add_argument("--print-index", action="store_true",
                        help="print the index of the clock tree tables' template and stop")
    args = parser.parse_args()

    text = open(args.lib).read()
    lines = text.split("\n")

    # The clk pin's group, and in it the two clock tree path timing groups
    pin_start = None
    for number, line in enumerate(lines):
        if re.match(r"\s*pin\s*\(\s*\"?%s\"?\s*\)" % re.escape(args.pin), line):
            pin_start = number
            break
    if pin_start is None:
        fail(f"{args.lib}: no pin {args.pin}")
    found = {}
    number = pin_start
    depth = 0
    while number < len(lines):
        depth += lines[number].count("{") - lines[number].count("}")
        match = re.match(r"\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;", lines[number])
        if match:
            found[match.group(1)] = number
        number += 1
        if depth <= 0 and number > pin_start + 1:
            break
    if set(found) != {"min", "max"}:
        fail(f"{args.lib}: pin {args.pin} lacks a clock tree path table ({sorted(found)} found)")

    # Tables of each: cell_rise(TEMPLATE) { values("...") } and cell_fall alike
    templates = {}
    tables = []
    for kind, start in found.items():
        number = start
        while number < len(lines) and len([t for t in tables if t[0] == kind]) < 2:
            match = re.match(r"\s*cell_(rise|fall)\s*\(\s*(\w+)\s*\)", lines[number])
            if match:
                values_line = number + 1
                if "values" not in lines[values_line] or "index_" in lines[values_line]:
                    fail(f"{args.lib}:{values_line + 1}: expected one values line after cell_{match.group(1)}")
                tables.append((kind, match.group(1), match.group(2), values_line))
            if re.match(r"\s*timing_type", lines[number]) and number != start:
                break
            number += 1
    if len(tables) != 4:
        fail(f"{args.lib}: expected rise and fall tables of both paths, found {len(tables)}")

    for _, _, template, _ in tables:
        match = re.search(r"lu_table_template\s*\(\s*%s\s*\)\s*\{([^}]*)\}" % re.escape(template), text)
        if not match:
            fail(f"{args.lib}: no template {template}")
        body = match.group(1)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        if not variable or variable.group(1) != "input_net_transition" or not index or "index_2" in body:
            fail(f"{args.lib}: template {template} is not a table of input transition alone")
        templates[template] = [float(value) for value in index.group(1).split(",")]
    indices = {tuple(index) for index in templates.values()}
    if len(indices) != 1:
        fail(f"{args.lib}: the clock tree tables use different indices")
    index = list(indices.pop())
    if args.print_index:
        print(" ".join(f"{value:g}" for value in index))
        return
    if not args.means or not args.out:
        fail("--means and --out are needed")

    means = read_means(args.means, args.corner)
    missing = [value for value in index if not any(abs(value - slew) < 1e-6 for slew in means)]
    if missing or len(means) != len(index):
        fail(f"{args.means}: transitions {sorted(means)} are not the table's index {index}")
    ordered = [means[min(means, key=lambda slew: abs(slew - value))] for value in index]

    for kind, edge, template, values_line in tables:
        old = lines[values_line]
        old_values = re.search(r"values\s*\(\s*\"([^\"]*)\"", old)
        if not old_values or len(old_values.group(1).split(",")) != len(index):
            fail(f"{args.lib}:{values_line + 1}: table of another size")
        column = 0 if kind == "max" else 1
        new_values = ",".join(f"{pair[column] + args.bias_ps:.2f}" for pair in ordered)
        lines[values_line] = old[:old_values.start(1)] + new_values + old[old_values.end(1):]
        print(f"{args.corner} {kind}_clock_tree_path {edge}: {old_values.group(1)} -> {new_values}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
