#!/usr/bin/env python3
"""Power of one level by group and by unit, from the workload's activity on its final netlist."""

import argparse
import fnmatch
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path or '(none given)'} is missing")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Bench log

def bench_window(log_path):
    """Workload start and end (ns) of a bench run that passed."""
    need(log_path, "simulation log")
    figures = {}
    verdicts = []
    with open(log_path, errors="replace") as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = words[2]
            elif words and words[0] == "BENCH":
                verdicts.append(line.strip())
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in verdicts):
        fail(f"{log_path}: the bench did not pass ({verdicts[-1] if verdicts else 'no BENCH line'})")
    for figure in ("workload_start_ns", "workload_end_ns"):
        if figure not in figures:
            fail(f"{log_path}: no FIGURE {figure}")
    start = number(figures["workload_start_ns"], log_path)
    end = number(figures["workload_end_ns"], log_path)
    if end <= start:
        fail(f"{log_path}: workload ends at {end} ns, before its start at {start} ns")
    return start, end


# SAIF

_SAIF_TOKEN = re.compile(r'\s*(?:(\()|(\))|("(?:[^"\\]|\\.)*")|((?:[^\s()"\\]|\\.)+))')
_TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def saif_tree(path):
    """The file as nested lists of atoms."""
    need(path, "activity file")
    if os.path.getsize(path) == 0:
        fail(f"activity file {path} is empty")
    with open(path, errors="replace") as handle:
        text = handle.read()
    stack = [[]]
    position = 0
    length = len(text)
    while position < length:
        match = _SAIF_TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            fail(f"activity file {path}:{line}: can't parse '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(1):
            stack.append([])
        elif match.group(2):
            if len(stack) == 1:
                line = text.count("\n", 0, position) + 1
                fail(f"activity file {path}:{line}: ')' closes no group")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(match.group(3) or match.group(4))
    if len(stack) != 1:
        fail(f"activity file {path} ends inside {len(stack) - 1} open groups (truncated)")
    roots = stack[0]
    if len(roots) != 1 or not isinstance(roots[0], list) or not roots[0] or roots[0][0] != "SAIFILE":
        fail(f"activity file {path} is not one SAIFILE group")
    return roots[0]


def saif_name(atom):
    return atom.replace("\\", "")


def saif_header(tree, path):
    header = {}
    for item in tree[1:]:
        if isinstance(item, list) and item and item[0] in ("TIMESCALE", "DURATION", "DIVIDER", "SAIFVERSION"):
            header[item[0]] = item[1:]
    if "TIMESCALE" not in header or "DURATION" not in header:
        fail(f"activity file {path} has no TIMESCALE or DURATION")
    scale = header["TIMESCALE"]
    if len(scale) == 1:
        match = re.fullmatch(r"([0-9.]+)\s*([a-z]+)", scale[0])
        scale = [match.group(1), match.group(2)] if match else scale
    if len(scale) != 2 or scale[1] not in _TIME_UNITS:
        fail(f"activity file {path}: TIMESCALE {' '.join(scale)} not understood")
    tick_ns = number(scale[0], path) * _TIME_UNITS[scale[1]]
    if len(header["DURATION"]) != 1:
        fail(f"activity file {path}: DURATION not understood")
    return tick_ns, number(header["DURATION"][0], path)


def saif_scope(tree, path):
    """Path and group of the first instance that holds nets, following the single chain."""
    scope = []
    group = tree
    while True:
        if any(isinstance(i, list) and i and i[0] == "NET" for i in group):
            return scope, group
        instances = [i for i in group if isinstance(i, list) and i and i[0] == "INSTANCE"]
        if len(instances) != 1:
            fail(f"activity file {path} has no scope with nets below {'/'.join(scope) or 'its root'}")
        names = [a for a in instances[0][1:] if isinstance(a, str)]
        if not names:
            fail(f"activity file {path}: an INSTANCE without a name below {'/'.join(scope) or 'its root'}")
        scope.append(saif_name(names[-1]))
        group = instances[0]


def saif_nets(group, path):
    nets = {}
    for item in group:
        if not (isinstance(item, list) and item and item[0] == "NET"):
            continue
        for entry in item[1:]:
            if not isinstance(entry, list) or not entry or not isinstance(entry[0], str):
                fail(f"activity file {path}: a NET entry not understood")
            fields = {}
            for field in entry[1:]:
                if not (isinstance(field, list) and len(field) == 2 and all(isinstance(f, str) for f in field)):
                    fail(f"activity file {path}: net {saif_name(entry[0])}: field {field} not understood")
                if field[0] not in ("T0", "T1", "TX", "TZ", "TC", "IG", "TB"):
                    fail(f"activity file {path}: net {saif_name(entry[0])}: unknown field {field[0]}")
                fields[field[0]] = number(field[1], path)
            for key in ("T0", "T1", "TC"):
                if key not in fields:
                    fail(f"activity file {path}: net {saif_name(entry[0])} has no {key}")
            nets[saif_name(entry[0])] = fields
    return nets


def command_window(args):
    start, end = bench_window(args.log)
    tick_ns, _ = saif_header(saif_tree(args.saif), args.saif)
    print(f"{round(start / tick_ns)} {round(end / tick_ns)}")


def command_activity(args):
    start, end = bench_window(args.log)
    window_ns = end - start
    tree = saif_tree(args.saif)
    tick_ns, duration = saif_header(tree, args.saif)
    scope, group = saif_scope(tree, args.saif)
    expected = args.scope.split(".")
    if scope != expected:
        fail(f"activity scope {'.'.join(scope)} in {args.saif} does not match the netlist's instance {args.scope}")

    # The run stops at the last event before the window's end, so the file may end up to
    # one period early; no net changes in that gap.
    need(args.status, "simulation status")
    with open(args.status) as handle:
        status = handle.read()
    match = re.search(args.time_limit_status, status, re.MULTILINE)
    if match is None:
        fail(f"{args.status}: the windowed run did not end at its time limit ({status.strip() or 'empty'})")
    stopped_ns = int(match.group(1)) * tick_ns
    duration_ns = duration * tick_ns
    if not (end - args.period_ns < stopped_ns <= end and window_ns - args.period_ns < duration_ns <= window_ns):
        fail(f"activity file {args.saif} covers {duration_ns:.3f} ns up to {stopped_ns:.3f} ns, "
             f"not the workload from {start} to {end} ns")

    nets = saif_nets(group, args.saif)
    if not nets:
        fail(f"activity file {args.saif} holds no nets at {args.scope}")
    unknown = []
    unknown_time = sum(f.get("TX", 0.0) + f.get("TZ", 0.0) for f in nets.values())
    share = 100.0 * unknown_time / (duration * len(nets))
    with open(args.out + ".part", "w") as out:
        out.write(f"# scope {args.scope}\n# window_ns {start} {end}\n# unknown_percent {share:.3f}\n")
        for name, fields in sorted(nets.items()):
            known = fields["T0"] + fields["T1"]
            if known <= 0:
                unknown.append(name)
                continue
            density = fields["TC"] / window_ns
            duty = fields["T1"] / known
            out.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    os.replace(args.out + ".part", args.out)
    print(f"activity: {len(nets)} nets at {args.scope}, {start} to {end} ns; {len(unknown)} unknown "
          f"throughout and left to the power engine; X or Z {share:.3f}% of net time")


# Session outputs

def read_table(path, columns, what):
    need(path, what)
    rows = []
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) not in columns:
                fail(f"{path}:{number_}: can't parse '{line[:80]}'")
            rows.append(fields)
    return rows


def read_power(path, what):
    power = {}
    for fields in read_table(path, (4,), what):
        values = [number(f, path) for f in fields[1:]]
        power[fields[0]] = values
    return power


def read_session(folder):
    session = {"clock_sources": []}
    for fields in read_table(os.path.join(folder, "session.txt"), range(1, 40), "session summary"):
        key = fields[0]
        if key == "clock_source" and len(fields) == 4:
            session["clock_sources"].append(fields[1:])
        elif key in ("parasitics_missing", "activity_nets") and len(fields) == 3 or key == "pins" and len(fields) == 4:
            session[key] = [int(f) for f in fields[1:]]
        elif key == "design_power" and len(fields) == 25:
            session[key] = [number(f, "design_power") for f in fields[1:]]
        elif key == "finished" and len(fields) == 1:
            session[key] = True
        else:
            fail(f"session summary: can't parse '{' '.join(fields)}'")
    for key in ("parasitics_missing", "activity_nets", "pins", "design_power", "finished"):
        if key not in session:
            fail(f"session summary in {folder} has no {key} line")
    return session


def liberty_voltage(path):
    need(path, "Liberty")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.search(r"\bnom_voltage\s*:\s*([0-9.eE+-]+)", line)
            if match:
                return float(match.group(1))
    fail(f"{path} gives no nom_voltage")


# Grouping

GROUPS = ["clock network", "register data", "combinational logic", "hold buffers", "SRAMs", "ports"]


class Tally:
    def __init__(self):
        self.values = defaultdict(lambda: [0.0, 0.0, 0.0])
        self.cells = defaultdict(float)

    def add(self, key, internal=0.0, switching=0.0, leakage=0.0, cells=0.0):
        row = self.values[key]
        row[0] += internal
        row[1] += switching
        row[2] += leakage
        self.cells[key] += cells

    def total(self, key):
        return sum(self.values[key])

    def grand(self):
        return sum(sum(v) for v in self.values.values())


def hold_cells(instances, lists, logs, pattern, message):
    listed = set()
    for path in lists:
        need(path, "hold cell list")
        with open(path) as handle:
            listed.update(line.strip().replace("\\", "") for line in handle if line.strip())
    inserted = 0
    for path in logs:
        need(path, "hold repair log")
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.search(message, line)
                if match:
                    inserted += int(match.group(1))
    missing = sorted(listed - set(instances))
    if missing:
        fail(f"{len(missing)} listed hold cells are not in the netlist, first {missing[0]}")
    named = {i for i in instances if fnmatch.fnmatchcase(i, pattern)}
    cells = listed | named
    # A later repair may take out a hold buffer, never add one under its name
    if logs and len(cells) > inserted:
        fail(f"{len(cells)} hold cells listed or named '{pattern}', but the repair logs count {inserted}")
    text = f"{len(cells)} cells, {len(listed)} listed and {len(named - listed)} more named '{pattern}'"
    if logs:
        text += f"; the repair logs count {inserted}"
        if len(cells) < inserted:
            text += f", {inserted - len(cells)} taken out since"
    return cells, text


def parse_units(specs):
    units = []
    for spec in specs:
        if "=" not in spec:
            fail(f"unit '{spec}' is not LABEL=REGEX")
        label, pattern = spec.split("=", 1)
        units.append((label, re.compile(pattern)))
    return units


def unit_by_name(name, units):
    for label, pattern in units:
        if pattern.search(name):
            return label
    return None


def command_report(args):
    folder = args.session
    session = read_session(folder)
    kinds = {}
    cells = {}
    for fields in read_table(os.path.join(folder, "instances.tsv"), (3,), "instance list"):
        kinds[fields[0]] = fields[2]
        cells[fields[0]] = fields[1]
    pins = read_table(os.path.join(folder, "pins.tsv"), (4,), "pin list")
    ports = read_table(os.path.join(folder, "ports.tsv"), (6,), "port list")
    real = read_power(os.path.join(folder, "power_real.tsv"), "power with the real activity")
    unloaded = read_power(os.path.join(folder, "power_unloaded.tsv"), "power without output loads")
    clock_pins = read_power(os.path.join(folder, "power_clock_pins.tsv"), "registers' clock pin power")
    window = {}
    with open(need(args.activity, "activity table")) as handle:
        for line in handle:
            if line.startswith("# "):
                words = line[2:].split()
                window[words[0]] = words[1:]
    if any(key not in window for key in ("window_ns", "scope", "unknown_percent")):
        fail(f"activity table {args.activity} lacks its scope, window or unknown share")

    # Activity must cover the netlist: what is missing is never taken as still
    total_pins, annotated, clock_agreed = session["pins"]
    if total_pins == 0:
        fail("the session found no pins")
    annotated_percent = 100.0 * annotated / total_pins
    if annotated_percent < args.min_annotated:
        fail(f"activity annotates {annotated} of {total_pins} pins ({annotated_percent:.2f}%), "
             f"under {args.min_annotated:g}%")
    missing, loaded = session["parasitics_missing"]
    if loaded:
        fail(f"{loaded} drivers with loads have no parasitics")

    for name, kind in kinds.items():
        if kind != "physical" and name not in real:
            fail(f"no power for instance {name}")
    for name in real:
        if name not in kinds:
            fail(f"power for an unknown instance {name}")
    registers = {n for n, k in kinds.items() if k == "register"}
    if set(clock_pins) != registers:
        fail("the clock pin run does not cover exactly the registers")

    volts = liberty_voltage(args.liberty)
    hold, hold_text = hold_cells([n for n, k in kinds.items() if k != "physical"], args.hold_list,
                                 args.hold_log, args.hold_pattern, args.hold_message)

    # Connectivity
    loads = defaultdict(list)
    outputs_of = defaultdict(list)
    for instance, pin, direction, net in pins:
        if instance not in kinds:
            fail(f"pin {instance}/{pin} of an unknown instance")
        if direction in ("output", "inout"):
            outputs_of[instance].append(net)
        if direction in ("input", "inout"):
            loads[net].append((instance, pin))
    input_ports = {}
    for name, direction, capacitance, density, duty, origin in ports:
        if direction == "output":
            loads[name].append((None, name))
        elif direction == "input":
            input_ports[name] = (number(capacitance, "ports"), number(density, "ports"), origin)
        else:
            fail(f"port {name} has direction {direction}")

    # Clock network: every cell reached from a clock port through cells that are not
    # registers, SRAMs or blocks
    clock_ports = {source for _, source, _ in session["clock_sources"] if source in input_ports}
    if not clock_ports:
        fail("no clock is defined on an input port")
    periods = {float(period) for _, _, period in session["clock_sources"]}
    clock_cells = set()
    queue = deque(clock_ports)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for instance, _ in loads[net]:
            if instance is None or kinds[instance] in ("register", "memory", "block") or instance in clock_cells:
                continue
            clock_cells.add(instance)
            for out in outputs_of[instance]:
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    overlap = clock_cells & hold
    if overlap:
        fail(f"{len(overlap)} hold cells sit in the clock network, first {sorted(overlap)[0]}")

    # SRAM estimates at full rate, from the sign-off limits
    need(args.limits, "sign-off limits")
    with open(args.limits, "rb") as handle:
        estimates = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    for name, kind in kinds.items():
        if kind == "memory" and cells[name] not in estimates:
            fail(f"SRAM {name} ({cells[name]}) has no power estimate in {args.limits}")

    # Groups and units
    units = parse_units(args.unit)
    groups = Tally()
    by_unit = Tally()
    clock_parts = Tally()
    port_share = {}
    for name, values in unloaded.items():
        share = real[name][1] - values[1]
        if share < -1e-12:
            fail(f"{name}: switching rises when the output loads are taken off")
        port_share[name] = max(share, 0.0)

    endpoint_unit = {}
    unnamed_registers = []
    for name, kind in kinds.items():
        if kind in ("register", "memory", "clock_gate", "logic", "buffer", "inverter"):
            unit = unit_by_name(name, units)
            if unit is not None:
                endpoint_unit[name] = unit
            elif kind in ("register", "memory"):
                unnamed_registers.append(name)
        elif kind == "block":
            endpoint_unit[name] = args.block_input_unit
    if unnamed_registers:
        fail(f"{len(unnamed_registers)} registers or SRAMs are in no unit, first {unnamed_registers[0]}")

    # A cell with a generated name goes to the units of the first named cells (registers,
    # SRAMs, clock gates, spares), blocks or output ports in its fan-out cone, in equal
    # shares when there are several.
    memo = {}
    on_path = set()

    def cone(start):
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in memo:
                continue
            if not expanded:
                if instance in on_path:
                    continue
                on_path.add(instance)
                stack.append((instance, True))
                for net in outputs_of[instance]:
                    for load, _ in loads[net]:
                        if load is not None and load not in endpoint_unit and load not in memo \
                                and load not in on_path:
                            stack.append((load, False))
                continue
            reached = set()
            for net in outputs_of[instance]:
                for load, _ in loads[net]:
                    if load is None:
                        reached.add(args.output_unit)
                    elif load in endpoint_unit:
                        reached.add(endpoint_unit[load])
                    else:
                        reached |= memo.get(load, frozenset())
            memo[instance] = frozenset(reached)
            on_path.discard(instance)
        return memo[start]

    def add_unit(name, internal, switching, leakage):
        unit = endpoint_unit.get(name)
        targets = [unit] if unit is not None else sorted(cone(name))
        if not targets:
            targets = ["no load"]
        for target in targets:
            part = 1.0 / len(targets)
            by_unit.add(target, internal * part, switching * part, leakage * part, part)

    for name, kind in kinds.items():
        if kind == "physical":
            continue
        internal, switching, leakage = real[name]
        share = port_share.get(name, 0.0)
        switching -= share
        if share:
            groups.add("ports", 0.0, share, 0.0)
            by_unit.add("ports", 0.0, share, 0.0)
        if kind == "memory":
            estimate = float(estimates[cells[name]]) * 1e-3
            groups.add("SRAMs", internal + estimate, switching, leakage, 1)
            by_unit.add("SRAMs", internal + estimate, switching, leakage, 1)
        elif kind == "block":
            groups.add("block output nets", internal, switching, leakage, 1)
            by_unit.add("block output nets", internal, switching, leakage, 1)
        elif name in clock_cells:
            groups.add("clock network", internal, switching, leakage, 1)
            clock_parts.add(f"  {kind.replace('_', ' ')}s", internal, 0.0, leakage, 1)
            clock_parts.add("  clock nets", 0.0, switching, 0.0)
            add_unit(name, internal, switching, leakage)
        elif kind == "register":
            clock_part = clock_pins[name][0]
            groups.add("clock network", clock_part, 0.0, 0.0)
            clock_parts.add("  register clock pins", clock_part, 0.0, 0.0)
            groups.add("register data", internal - clock_part, switching, leakage, 1)
            add_unit(name, internal, switching, leakage)
        elif name in hold:
            groups.add("hold buffers", internal, switching, leakage, 1)
            add_unit(name, internal, switching, leakage)
        else:
            groups.add("combinational logic", internal, switching, leakage, 1)
            add_unit(name, internal, switching, leakage)

    # Input ports' nets: no instance drives them, so their switching is computed here
    unannotated_ports = sorted(p for p, (_, _, origin) in input_ports.items() if origin not in ("user", "clock"))
    if unannotated_ports:
        fail(f"{len(unannotated_ports)} input ports have no activity, first {unannotated_ports[0]}")
    input_net_power = 0.0
    clock_net_power = 0.0
    for name, (capacitance, density, _) in input_ports.items():
        power = 0.5 * capacitance * volts * volts * density
        if name in clock_ports:
            groups.add("clock network", 0.0, power, 0.0)
            clock_parts.add("  clock nets", 0.0, power, 0.0)
            clock_net_power += power
        else:
            groups.add("ports", 0.0, power, 0.0)
            input_net_power += power
        by_unit.add("ports", 0.0, power, 0.0)
    output_load_power = sum(port_share.values())

    # Blocks: each at its own report's figure less its ports, which the top's nets replace
    block_count = sum(1 for k in kinds.values() if k == "block")
    block = None
    if block_count:
        need(args.block_breakdown, "block breakdown")
        with open(args.block_breakdown) as handle:
            block = json.load(handle)
        core = block["total_mw"] - block["boundary_mw"]
        groups.add("blocks", core * 1e-3 * block_count, 0.0, 0.0, block_count)
        by_unit.add("blocks", core * 1e-3 * block_count, 0.0, 0.0, block_count)

    total = groups.grand()
    if abs(total - by_unit.grand()) > 1e-9 * max(1.0, total):
        fail(f"groups ({groups.grand()}) and units ({by_unit.grand()}) do not add up to the same power")

    # Sign-off's figures for the same layout
    need(args.signoff, "sign-off report")
    with open(args.signoff) as handle:
        figures = json.load(handle).get("figures", {})
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for key in keys:
        if key not in figures:
            fail(f"{args.signoff} has no figure {key}")
    design = [v * 1e3 for v in session["design_power"]]
    sram_estimates = sum(float(estimates[cells[n]]) for n, k in kinds.items() if k == "memory")
    block_mw = (block["total_mw"] - block["boundary_mw"]) * block_count if block else 0.0
    ours = {
        "internal_power_mw": design[0],
        "switching_power_mw": design[1],
        "leakage_power_mw": design[2],
        "clock_power_mw": design[15],
        "sequential_power_mw": design[7],
        "combinational_power_mw": design[11],
        "macro_power_mw": design[19] + sram_estimates + block_mw,
        "power_mw": total * 1e3,
    }

    # Report
    start, end = window["window_ns"]
    lines = []
    lines.append(f"Power breakdown of {args.name} at TT, {volts:g} V, clock period {', '.join(f'{p:g}' for p in sorted(periods))} ns")
    lines.append("")
    lines.append(f"Netlist       {args.netlist}")
    lines.append(f"Parasitics    {args.spef} ({missing} drivers without parasitics, none of them with loads)")
    lines.append(f"Activity      {args.saif}, scope {window['scope'][0]}")
    lines.append(f"Window        {start} to {end} ns ({float(end) - float(start):g} ns), the bench's workload start and end; "
                 f"nets are X or Z for {window['unknown_percent'][0]}% of the time, whose changes are not counted")
    lines.append(f"Annotated     {annotated} of {total_pins} pins ({annotated_percent:.2f}%); {clock_agreed} of them "
                 f"keep the clock's own activity, which the file's matches within 1%")
    left = read_table(os.path.join(folder, "unannotated.txt"), (1,), "unannotated pins")
    if left:
        first = left[0][0].split()
        lines.append(f"Not annotated {len(left)} pins with the power engine's own activity, first {first[0]} "
                     f"({first[1]}, {float(first[2]):.4g} per s; {folder}/unannotated.txt)")
    lines.append(f"Nets          {session['activity_nets'][1]} of {session['activity_nets'][0]} nets of the activity file "
                 f"found in the netlist")
    lines.append(f"Hold buffers  {hold_text}")
    memories = defaultdict(int)
    for n, k in kinds.items():
        if k == "memory":
            memories[cells[n]] += 1
    for cell, count in sorted(memories.items()):
        lines.append(f"SRAMs         {count} x {cell} at {float(estimates[cell]):g} mW each, the estimate in {args.limits} "
                     f"(internal column), plus their output nets")
    clock_kinds = defaultdict(int)
    for n in clock_cells:
        clock_kinds[kinds[n]] += 1
    lines.append("Clock network " + ", ".join(f"{c} {k.replace('_', ' ')}s" for k, c in sorted(clock_kinds.items()))
                 + f" from {', '.join(sorted(clock_ports))}")
    lines.append("Clock pins    the registers' clock pin power is what remains of their internal power in a "
                 "second run with their data pins and outputs held still")
    if block:
        lines.append(f"Blocks        {block_count} x {block['name']} at {block['total_mw']:.3f} mW less its input nets and "
                     f"output loads ({block['boundary_mw']:.3f} mW), from {args.block_breakdown}")
    lines.append("")

    def table(title, tally, order):
        rows = [f"{title:<50} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}",
                f"{'':<50} {'':>8} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>7}"]
        for key in order:
            internal, switching, leakage = (v * 1e3 for v in tally.values[key])
            row_total = internal + switching + leakage
            count = tally.cells[key]
            count_text = f"{count:.0f}" if abs(count - round(count)) < 1e-6 else f"{count:.1f}"
            rows.append(f"{key:<50} {count_text:>8} {internal:9.3f} {switching:9.3f} {leakage:9.5f} "
                        f"{row_total:9.3f} {100.0 * row_total / (total * 1e3):7.2f}")
        sums = [sum(tally.values[k][i] for k in order) * 1e3 for i in range(3)]
        rows.append(f"{'total':<50} {'':>8} {sums[0]:9.3f} {sums[1]:9.3f} {sums[2]:9.5f} {sum(sums):9.3f} {100.0:7.2f}")
        return rows

    group_order = [g for g in GROUPS if g in groups.values] + [g for g in ("block output nets", "blocks") if g in groups.values]
    lines += table("By group", groups, group_order)
    lines.append("")
    lines += table("Clock network", clock_parts, sorted(clock_parts.values))[2:-1]
    lines.append("")
    unit_order = [label for label, _ in units if label in by_unit.values]
    unit_order += [u for u in (args.block_input_unit, args.output_unit, "no load", "SRAMs", "ports",
                               "block output nets", "blocks") if u in by_unit.values and u not in unit_order]
    lines += table("By unit", by_unit, unit_order)
    lines.append("")
    lines.append(f"Input port nets {(input_net_power + clock_net_power) * 1e3:.3f} mW, of which the clock's "
                 f"{clock_net_power * 1e3:.3f} mW (no instance drives them, so sign-off's total has no such term); "
                 f"output port loads {output_load_power * 1e3:.3f} mW")
    lines.append("")
    lines.append(f"Against sign-off ({args.signoff})")
    lines.append("Ours in sign-off's terms: the power engine's own groups, the SRAM estimates and any blocks in macro")
    lines.append(f"{'figure':<24} {'sign-off':>10} {'ours':>10} {'difference':>11}")
    over = []
    for key in keys:
        theirs = figures[key]
        mine = ours[key]
        difference = 100.0 * (mine - theirs) / theirs if theirs else float("nan")
        lines.append(f"{key:<24} {theirs:10.4f} {mine:10.4f} {difference:+10.2f}%")
    difference = 100.0 * (ours["power_mw"] - figures["power_mw"]) / figures["power_mw"]
    lines.append("")
    lines.append(f"total {ours['power_mw']:.3f} mW against sign-off's power_mw {figures['power_mw']:.3f} mW: {difference:+.2f}%")
    if abs(difference) > 5.0:
        lines.append(f"difference over 5%: {difference:+.2f}% ({ours['power_mw']:.3f} against {figures['power_mw']:.3f} mW)")

    text = "\n".join(lines) + "\n"
    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "breakdown.json"), "w") as handle:
        json.dump({"name": args.name, "total_mw": total * 1e3,
                   "boundary_mw": (input_net_power + clock_net_power + output_load_power) * 1e3,
                   "groups_mw": {k: groups.total(k) * 1e3 for k in group_order},
                   "units_mw": {k: by_unit.total(k) * 1e3 for k in unit_order},
                   "annotated_percent": annotated_percent, "window_ns": [float(start), float(end)],
                   "signoff_power_mw": figures["power_mw"], "difference_percent": difference}, handle, indent=1)
    with open(os.path.join(args.out_dir, "breakdown.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verdict", help="file that takes a FAIL line when the step fails")
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="the workload window in the simulator's ticks")
    window.add_argument("--log", required=True)
    window.add_argument("--saif", required=True)

    activity = commands.add_parser("activity", help="the windowed activity file as a table of nets")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--scope", required=True)
    activity.add_argument("--log", required=True, help="log of the full run, with the window")
    activity.add_argument("--status", required=True, help="status of the windowed run")
    activity.add_argument("--time-limit-status", required=True)
    activity.add_argument("--period-ns", type=float, required=True)
    activity.add_argument("--out", required=True)

    report = commands.add_parser("report", help="the breakdown from a power session")
    report.add_argument("--name", required=True)
    report.add_argument("--session", required=True)
    report.add_argument("--activity", required=True)
    report.add_argument("--saif", required=True)
    report.add_argument("--netlist", required=True)
    report.add_argument("--spef", required=True)
    report.add_argument("--liberty", required=True)
    report.add_argument("--limits", required=True)
    report.add_argument("--signoff", required=True)
    report.add_argument("--hold-list", action="extend", nargs="+", default=[])
    report.add_argument("--hold-log", action="extend", nargs="+", default=[])
    report.add_argument("--hold-pattern", default="hold*")
    report.add_argument("--hold-message", required=True)
    report.add_argument("--unit", action="append", default=[])
    report.add_argument("--output-unit", default="output ports")
    report.add_argument("--block-input-unit", default="block inputs")
    report.add_argument("--block-breakdown")
    report.add_argument("--min-annotated", type=float, default=95.0)
    report.add_argument("--out-dir", required=True)

    args = parser.parse_args()
    try:
        {"window": command_window, "activity": command_activity, "report": command_report}[args.command](args)
    except Failure as failure:
        line = f"FAIL {failure}"
        print(line, file=sys.stderr)
        if args.verdict:
            with open(args.verdict, "a") as handle:
                handle.write(line + "\n")
        sys.exit(1)


main()
