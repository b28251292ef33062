#!/usr/bin/env python3
"""Figures of two builds side by side, per level, from their sign-off reports, own
checks and final DEFs: the table of the grades' comparison in the run records."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "capture", "shift")


def fail(message):
    print(f"compare_grades: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("verdict") is None or "figures" not in report:
        fail(f"{path} has no verdict or figures")
    return report


def figure(report, key, scale=1.0):
    if key not in report["figures"]:
        fail(f"{report['name']}: no figure {key}")
    return report["figures"][key] * scale


def match_line(path, pattern, what):
    text = Path(path).read_text() if Path(path).is_file() else fail(f"{path} is missing")
    found = re.search(pattern, text, re.M)
    if not found:
        fail(f"{path}: no {what}")
    return found


def flat_timing(checks, mode):
    path = Path(checks) / "flat" / f"{mode}.result"
    setup = float(match_line(path, rf"^{mode} setup slow worst slack (-?[0-9.]+) ps", "setup").group(1))
    hold = float(match_line(path, rf"^{mode} hold fast worst slack (-?[0-9.]+) ps", "hold").group(1))
    return setup, hold


def shift_drop(checks, level):
    path = Path(checks) / "ir" / f"{level}.result"
    drops = [float(match.group(1)) for match in
             re.finditer(r"worst drop [0-9.]+ mV, ([0-9.]+)%", path.read_text())] if path.is_file() else []
    if len(drops) != 2:
        fail(f"{path}: expected a VDD and a VSS drop")
    return max(drops)


def hold_share(checks, level):
    path = Path(checks) / "cells" / f"hold_{level}.log"
    return float(match_line(path, r"hold buffer share ([0-9.]+)% of cell area", "hold buffer share").group(1))


def vt_shares(def_path):
    """Shares of LVT and SLVT among the placed logic cells (taps, fill and macros left out)."""
    counts = {"L": 0, "SL": 0, "R": 0}
    in_components = False
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
        if not match:
            continue
        master = match.group(1)
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if vt:
            counts[vt.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"{def_path}: no ASAP7 logic cells")
    return 100.0 * counts["L"] / total, 100.0 * counts["SL"] / total, total


def spare_count(def_path):
    """Spare cells among the placed instances (names spare_*)."""
    text = Path(def_path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{def_path}: no COMPONENTS section")
    return len(re.findall(r"^\s*-\s+spare_\S+\s", components.group(1), re.M))


def chain_lengths(checks, level):
    path = Path(checks) / "chains" / f"{level}.chains"
    lengths = [int(match.group(1)) for match in
               re.finditer(r"^chain \d+ \S+ \S+ (\d+)$", path.read_text(), re.M)] if path.is_file() else []
    if not lengths:
        fail(f"{path}: no chain lengths")
    return min(lengths), max(lengths)


def level_rows(report, checks, level, def_path):
    rows = []
    for mode in MODES:
        rows.append((f"setup at SS, {mode} (ps)", figure(report, f"setup_slack_{mode}_SS_ns", 1000), 1))
    for mode in MODES:
        rows.append((f"hold at FF, {mode} (ps)", figure(report, f"hold_slack_{mode}_FF_ns", 1000), 1))
    rows.append(("power at the workload (mW)", figure(report, "power_mw"), 2))
    rows.append(("of it SRAMs (mW)", figure(report, "macro_power_mw"), 2))
    rows.append(("leakage at the workload (uW)", figure(report, "leakage_power_mw", 1000), 2))
    rows.append(("drop at the workload (%)", figure(report, "ir_drop_pct"), 2))
    rows.append(("drop in shift (%, own check)", shift_drop(checks, level), 3))
    rows.append(("cell area (um2)", figure(report, "cell_area_um2"), 1))
    rows.append(("utilization (%)", figure(report, "utilisation_pct"), 1))
    rows.append(("synthesized cells", figure(report, "synth_cells"), 0))
    spares = spare_count(def_path)
    rows.append(("placed cells, spare cells apart", figure(report, "placed_cells") - spares, 0))
    rows.append(("spare cells", spares, 0))
    lvt, slvt, logic = vt_shares(def_path)
    rows.append(("LVT share of logic cells (%)", lvt, 1))
    rows.append(("SLVT share of logic cells (%)", slvt, 2))
    rows.append(("hold buffers, share of cell area (%)", hold_share(checks, level), 2))
    rows.append(("wirelength (um)", figure(report, "wire_length_um"), 0))
    rows.append(("clock latency (ps)", figure(report, "clock_latency_ns", 1000), 1))
    rows.append(("clock skew (ps)", figure(report, "clock_skew_ns", 1000), 1))
    shortest, longest = chain_lengths(checks, level)
    rows.append(("shortest scan chain (flops)", shortest, 0))
    rows.append(("longest scan chain (flops)", longest, 0))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for build in ("base", "grade"):
        parser.add_argument(f"--{build}-name", required=True)
        parser.add_argument(f"--{build}-slice-report", required=True)
        parser.add_argument(f"--{build}-top-report", required=True)
        parser.add_argument(f"--{build}-slice-def", required=True)
        parser.add_argument(f"--{build}-top-def", required=True)
        parser.add_argument(f"--{build}-checks", required=True, help="the own checks' folder")
    args = parser.parse_args()

    columns = []
    flats = []
    for build in ("base", "grade"):
        get = lambda key: getattr(args, f"{build}_{key}")
        slice_rows = level_rows(read_report(get("slice_report")), get("checks"), "prf_slice", get("slice_def"))
        top_rows = level_rows(read_report(get("top_report")), get("checks"), "prf_top", get("top_def"))
        columns.append((slice_rows, top_rows))
        flats.append([flat_timing(get("checks"), mode) for mode in MODES])

    names = [args.base_name, args.grade_name]
    print(f"figure | slice {names[0]} | slice {names[1]} | top {names[0]} | top {names[1]}")
    for index, (label, _, digits) in enumerate(columns[0][0]):
        values = [columns[0][0][index][1], columns[1][0][index][1], columns[0][1][index][1], columns[1][1][index][1]]
        print(label + " | " + " | ".join(f"{value:,.{digits}f}" for value in values))
    print(f"flat figure | {names[0]} | {names[1]}")
    for index, mode in enumerate(MODES):
        print(f"flat setup at SS, {mode} (ps) | {flats[0][index][0]:.1f} | {flats[1][index][0]:.1f}")
        print(f"flat hold at FF, {mode} (ps) | {flats[0][index][1]:.1f} | {flats[1][index][1]:.1f}")


if __name__ == "__main__":
    main()
