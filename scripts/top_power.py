#!/usr/bin/env python3
"""The top's own power at the workload: the block's sign-off power less its slices' own."""

import argparse
import json
import sys


def power(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    value = figures.get("power_mw")
    if not isinstance(value, (int, float)):
        raise ValueError(f"{path} has no power_mw figure")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--limit-mw", type=float, required=True)
    args = parser.parse_args()
    try:
        block = power(args.top)
        slice_power = power(args.slice)
    except (OSError, ValueError) as error:
        print(f"top power check: FAIL ({error})")
        return 1
    own = block - args.slices * slice_power
    verdict = "PASS" if own <= args.limit_mw else "FAIL"
    print(f"block {block:.3f} mW, {args.slices} slices of {slice_power:.3f} mW, "
          f"top's own {own:.3f} mW, limit {args.limit_mw:.3f} mW")
    print(f"top power check: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
