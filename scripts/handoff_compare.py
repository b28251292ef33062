#!/usr/bin/env python3
"""Compares the port slacks of the top's timing models with the top's sign-off, and checks
that every port of each model has its arcs against the clock."""

import argparse
import hashlib
import json
import os
import re
import sys


def signoff_slacks(facts_path):
    """{(port, side): worst slack in ps} of sign-off's path ends at and from ports."""
    slacks = {}
    with open(facts_path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            _, delay, role, at_port, slack_ns, end, start = fields
            side = "setup" if delay == "max" else "hold"
            port = end if at_port == "1" else start
            key = (port, side)
            slack = float(slack_ns) * 1000.0
            slacks[key] = min(slacks.get(key, slack), slack)
    return slacks


def model_slacks(path):
    slacks = {}
    verdict = None
    with open(path) as result:
        for line in result:
            words = line.split()
            if words[:1] == ["slack"]:
                _, port, _, side, value = words
                slacks[(port, side)] = float(value)
            elif words[:1] == ["verdict"]:
                verdict = words[1]
    if verdict != "PASS":
        raise ValueError(f"{path} has no passing verdict")
    return slacks


def untimed_ports(path):
    """Ports of the model's cell with no timing group, and the count of all ports."""
    text = open(path).read()
    cell = text.find("cell (")
    if cell < 0:
        raise ValueError(f"{path} holds no cell")
    ports = re.findall(r'^    pin\("([^"]+)"\)\s*\{(.*?)^    \}', text[cell:], re.S | re.M)
    if not ports:
        raise ValueError(f"{path}: no pins read")
    untimed = [name for name, body in ports if "timing()" not in body]
    return untimed, len(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="the top's sign-off report.json; without it only the arcs are checked")
    parser.add_argument("--layout", help="the DEF that the sign-off report must have judged, by its path there")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", action="append", required=True,
                        help="CORNER=TAG=LIBERTY=RESULT[,RESULT], as slow=SS=prf_top_slow.lib=inputs.result,outputs.result")
    parser.add_argument("--ports", nargs="+", required=True,
                        help="ports compared, each PORT or PORT:setup or PORT:hold, and PORT:hold@TT+FF "
                             "for some corners only")
    parser.add_argument("--untimed", default="^$", help="regular expression of the ports that may have no arcs")
    parser.add_argument("--tolerance-ps", type=float, default=0.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    problems = []
    if args.signoff:
        report = json.load(open(args.signoff))
        lines.append(f"sign-off {args.signoff}: {report['verdict']}")
        if report["verdict"] != "PASS":
            problems.append(f"the sign-off report says {report['verdict']}")
        if args.layout:
            judged = report.get("inputs", {}).get(args.layout)
            digest = hashlib.sha256(open(args.layout, "rb").read()).hexdigest()
            lines.append(f"{args.layout}: {'the layout that sign-off judged' if judged == digest else 'another layout'}")
            if judged != digest:
                problems.append(f"the sign-off report judged another {args.layout}")
        timing = os.path.join(os.path.dirname(args.signoff), "timing", args.mode)

    worst = 0.0
    table = []
    for entry in args.corner:
        corner, tag, liberty, results = entry.split("=")
        signoff = signoff_slacks(os.path.join(timing, tag, "sta.tsv")) if args.signoff else None
        model = {}
        for result in results.split(","):
            model.update(model_slacks(result))
        wanted = []
        for spec in args.ports:
            port, _, only = spec.partition(":")
            only, _, corners = only.partition("@")
            if corners and tag not in corners.split("+"):
                lines.append(f"{port} {only} at {tag}: not compared at this corner")
                continue
            wanted += [(port, side) for side in ("setup", "hold") if only in ("", side)]
        for port, side in wanted:
            if (port, side) not in model:
                problems.append(f"{port} {side} at {tag}: no model slack")
                continue
            slack = model[(port, side)]
            if signoff is None:
                table.append((port, side, tag, slack, None, None))
                continue
            if (port, side) not in signoff:
                problems.append(f"{port} {side} at {tag}: no sign-off slack")
                continue
            difference = slack - signoff[(port, side)]
            worst = max(worst, abs(difference))
            table.append((port, side, tag, slack, signoff[(port, side)], difference))
            if abs(difference) > args.tolerance_ps:
                problems.append(f"{port} {side} at {tag}: model {slack:.1f} ps, sign-off "
                                f"{signoff[(port, side)]:.1f} ps")

        untimed, count = untimed_ports(liberty)
        unlisted = [name for name in untimed if not re.fullmatch(args.untimed, name)]
        lines.append(f"{liberty}: {count} ports, {count - len(untimed)} with arcs, "
                     f"{len(untimed)} without ({len(unlisted)} not listed)")
        for name in unlisted:
            problems.append(f"{liberty}: port {name} has no arcs")

    lines.append(f"{'port':20s} {'check':6s} {'corner':6s} {'model':>9s} {'sign-off':>9s} {'diff':>6s}")
    for port, side, tag, slack, reference, difference in table:
        if reference is None:
            lines.append(f"{port:20s} {side:6s} {tag:6s} {slack:9.1f}")
        else:
            lines.append(f"{port:20s} {side:6s} {tag:6s} {slack:9.1f} {reference:9.1f} {difference:6.1f}")
    if args.signoff:
        lines.append(f"largest difference {worst:.1f} ps (limit {args.tolerance_ps:g} ps)")
    if not table:
        problems.append("no port was compared")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"verdict {'FAIL' if problems else 'PASS'}")

    with open(args.out + ".part", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(args.out + ".part", args.out)
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
