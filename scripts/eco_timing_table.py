#!/usr/bin/env python3
"""Setup and hold of a patch's taps and cells before routing, against the start, with limits."""

import argparse
import re
import sys


def read_result(path):
    rows = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 7 or words[0] not in ("tap", "spare") or words[3] != "setup" or words[5] != "hold":
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
            rows[(words[0], words[1])] = (words[2], slack(words[4]), slack(words[6]))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def slack(word):
    return None if word == "untimed" else float(word)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--before", required=True, help="the start's result")
    parser.add_argument("--after", required=True, help="the patched database's result")
    parser.add_argument("--setup-min", type=float, required=True, help="ps at SS through a new cell")
    parser.add_argument("--hold-min", type=float, required=True, help="ps at FF through a new cell")
    parser.add_argument("--tap-loss", type=float, required=True,
                        help="most ps of setup that a tap may cost on a watched path")
    parser.add_argument("--watched", nargs="*", default=[], help="patterns of drivers on a watched path")
    args = parser.parse_args()
    try:
        before, after = read_result(args.before), read_result(args.after)
    except (OSError, ValueError) as error:
        print(f"eco_timing_table: FAIL: {error}")
        return 1

    misses = []
    print("* on a watched path")
    print(f"{args.mode}: setup at SS and hold at FF in ps, estimated wires")
    print(f"{'':6s} {'net or cell':26s} {'driver or cell type':44s} {'setup':>8s} {'was':>8s} {'hold':>8s} {'was':>8s}")
    for (kind, name), (driver, setup, hold) in sorted(after.items()):
        _driver, was_setup, was_hold = before.get((kind, name), (None, None, None))
        watched = kind == "tap" and any(re.fullmatch(pattern, driver) for pattern in args.watched)
        show = lambda value: "untimed" if value is None else f"{value:.1f}"
        print(f"{kind:6s} {name:26s} {driver + (' *' if watched else ''):44s} {show(setup):>8s} {show(was_setup):>8s} "
              f"{show(hold):>8s} {show(was_hold):>8s}")
        if kind == "tap":
            if (kind, name) not in before:
                misses.append(f"tap {name} is not in the start's result")
                continue
            if watched and setup is not None and was_setup is not None and was_setup - setup > args.tap_loss:
                misses.append(f"tap {name} costs {was_setup - setup:.1f} ps of setup on a watched path (limit {args.tap_loss})")
            if setup is not None and setup < args.setup_min and (was_setup is None or was_setup >= args.setup_min):
                misses.append(f"tap {name}: setup {setup:.1f} ps")
            if hold is not None and hold < args.hold_min and (was_hold is None or hold < was_hold):
                misses.append(f"tap {name}: hold {hold:.1f} ps")
        else:
            if setup is not None and setup < args.setup_min:
                misses.append(f"{name}: setup {setup:.1f} ps, limit {args.setup_min}")
            if hold is not None and hold < args.hold_min:
                misses.append(f"{name}: hold {hold:.1f} ps, limit {args.hold_min}")
    if not any(kind == "spare" for kind, _name in after):
        misses.append("no spare cell in the patched result")
    for miss in misses:
        print(f"miss: {miss}")
    print(f"{args.mode}: {'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
