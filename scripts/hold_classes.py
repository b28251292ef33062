#!/usr/bin/env python3
"""Worst hold slack at FF by class of path, flat timing against the top's own timing."""

import argparse
import sys


def parse(path, view):
    """Classes, listed names, means and problems of one result file."""
    result = {"classes": {}, "listed": None, "means": {}, "verdict": None}
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return result, [f"{view}: can't read {path} ({error.strerror})"]

    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{number}"
        if not fields:
            continue
        kind = fields[0]
        if kind == "view" and len(fields) >= 3:
            if fields[1] != view:
                problems.append(f"{where}: a {fields[1]} result given as the {view} one")
        elif kind == "pins" and len(fields) == 5:
            pass
        elif kind == "mean" and len(fields) == 3:
            try:
                result["means"][fields[1]] = float(fields[2])
            except ValueError:
                problems.append(f"{where}: can't parse '{line}'")
        elif kind == "classes" and len(fields) >= 2:
            result["listed"] = fields[1:]
        elif kind == "class" and len(fields) == 6:
            name = fields[1]
            try:
                slack = float(fields[2])
                endpoints = int(fields[3])
            except ValueError:
                problems.append(f"{where}: can't parse '{line}'")
                continue
            if name in result["classes"]:
                problems.append(f"{where}: class {name} given twice")
                continue
            result["classes"][name] = {"slack": slack, "endpoints": endpoints,
                                       "start": fields[4], "end": fields[5]}
        elif kind == "FAIL":
            problems.append(f"{view}: {line[5:]}")
        elif kind == "verdict" and len(fields) == 2 and fields[1] in ("PASS", "FAIL"):
            result["verdict"] = fields[1]
        else:
            problems.append(f"{where}: can't parse '{line}'")

    if result["verdict"] is None:
        problems.append(f"{view}: no verdict line in {path}")
    elif result["verdict"] == "FAIL" and not any(p.startswith(f"{view}: ") for p in problems):
        problems.append(f"{view}: verdict FAIL in {path}")
    if result["listed"] is None:
        problems.append(f"{view}: no classes line in {path}")
    return result, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="result of the flat session")
    parser.add_argument("--top", required=True, help="result of the top's session on the slices' views")
    parser.add_argument("--limit-ps", type=float, default=5.0,
                        help="largest difference of a class's worst slack (ps)")
    parser.add_argument("--out", help="file that gets the table and verdict as well")
    args = parser.parse_args()

    flat, problems = parse(args.flat, "flat")
    top, top_problems = parse(args.top, "top")
    problems += top_problems

    names = list(flat["listed"] or [])
    names += [name for name in top["listed"] or [] if name not in names]
    for name in list(flat["classes"]) + list(top["classes"]):
        if name not in names:
            names.append(name)
    if flat["listed"] is not None and top["listed"] is not None and flat["listed"] != top["listed"]:
        problems.append("the flat and the top result list different classes")

    lines = [f"{'class':<20} {'flat ps':>9} {'top ps':>9} {'diff ps':>9}  endpoints flat/top"]
    for name in names:
        one, other = flat["classes"].get(name), top["classes"].get(name)
        flat_text = f"{one['slack']:.2f}" if one else "-"
        top_text = f"{other['slack']:.2f}" if other else "-"
        counts = f"{one['endpoints'] if one else '-'}/{other['endpoints'] if other else '-'}"
        if one and other:
            difference = one["slack"] - other["slack"]
            lines.append(f"{name:<20} {flat_text:>9} {top_text:>9} {difference:>+9.2f}  {counts}")
            if abs(difference) > args.limit_ps:
                problems.append(f"{name}: flat {one['slack']:.2f} ps against top {other['slack']:.2f} ps, "
                                f"{difference:+.2f} ps, over {args.limit_ps:g} ps "
                                f"(flat worst {one['start']} to {one['end']}, "
                                f"top worst {other['start']} to {other['end']})")
        else:
            lines.append(f"{name:<20} {flat_text:>9} {top_text:>9} {'-':>9}  {counts}")
            missing = " and ".join(view for view, entry in (("flat", one), ("top", other)) if not entry)
            problems.append(f"{name}: missing in the {missing} result")

    for clock in sorted(set(flat["means"]) | set(top["means"])):
        values = [f"{side[clock]:.2f}" if clock in side else "-" for side in (flat["means"], top["means"])]
        lines.append(f"mean clock arrival {clock}: flat {values[0]} ps, top {values[1]} ps")

    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"hold by class: {'FAIL' if problems else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
