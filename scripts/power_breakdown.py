#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : sign-off power by group, unit, macro and register
# =============================================================================
"""Sign-off power by group, unit, macro and register."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SUM_TOLERANCE = 0.001


class InputError(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def need(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def read_instances(path):
    instances = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: power is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: parts do not add up to the total")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_power_log(path):
    lines = open(need(path)).read().splitlines()
    pins = None
    finished = False
    for number, line in enumerate(lines, 1):
        if line.startswith("PINS ") and line[5:].isdigit():
            pins = int(line[5:])
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
    if not finished or pins is None:
        raise InputError(f"{path}: the power run did not finish")
    return pins


def read_clock_log(path):
    clock_cells, sequential, clocks = set(), set(), {}
    finished = False
    for number, line in enumerate(open(need(path)).read().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[:2] == ["GROUP", "clock"]:
            clock_cells.add(fields[2])
        elif len(fields) == 3 and fields[:2] == ["GROUP", "sequential"]:
            sequential.add(fields[2])
        elif len(fields) == 4 and fields[0] == "CLOCK":
            clocks[fields[1]] = (float(fields[2]), int(fields[3]))
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
    if not finished or "clk" not in clocks:
        raise InputError(f"{path}: the clock survey did not finish")
    return clock_cells, sequential, clocks


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(path):
    activity = {}
    tail = []
    for number, line in enumerate(open(need(path)).read().splitlines(), 1):
        match = ACTIVITY_LINE.match(line)
        if match and not tail:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line!r}")
            continue
        tail.append(line)
        if len(tail) > len(ACTIVITY_TAIL) or line != ACTIVITY_TAIL[len(tail) - 1]:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
    if tail != ACTIVITY_TAIL or "clk" not in activity:
        raise InputError(f"{path}: incomplete activity file")
    return activity


def read_run_log(path):
    run = {}
    for line in open(need(path)).read().splitlines():
        match = re.match(r"SIGNOFF clock (\S+) (\S+) (\d+)$", line)
        if match:
            run[match.group(1)] = int(match.group(3))
        match = re.match(r"CHECK vector set \S+ from \S+: (\d+) packets, (\d+) samples$", line)
        if match:
            run["packets"], run["samples"] = int(match.group(1)), int(match.group(2))
        match = re.match(r"CHECK (\d+) responses", line)
        if match:
            run["responses"] = int(match.group(1))
    if "clk" not in run:
        raise InputError(f"{path}: no SIGNOFF clock line for clk")
    return run


# -----------------------------------------------------------------------------
# Liberty of the macros
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.text, self.children = kind, name, [], []

    def attribute(self, key):
        match = re.search(rf"\b{key}\s*:\s*(\"[^\"]*\"|[^;\n]+)", "".join(self.text))
        return match.group(1).strip().strip('"').strip() if match else None

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(need(path)).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    for match in re.finditer(r"(\w+)\s*\(([^(){};]*)\)\s*\{|\}", text):
        stack[-1].text.append(text[position:match.start()])
        position = match.end()
        if match.group(0) == "}":
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
        else:
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    return root


def scalar_energy(group, path):
    body = "".join(group.text)
    match = re.fullmatch(r"\s*values\s*\(\s*\"?\s*([-+0-9.eE]+)\s*\"?\s*\)\s*;?\s*", body)
    if group.name != "scalar" or not match:
        raise InputError(f"{path}: {group.kind} of a macro pin is not a scalar")
    return float(match.group(1))


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{match.group(1)}[{index}]" for index in range(low, high + step, step)]


def read_macro_library(path):
    cells = {}
    library = parse_liberty(path)
    for lib in library.find("library"):
        for cell in lib.find("cell"):
            pins = {}
            holders = [(pin, None) for pin in cell.find("pin")]
            holders += [(pin, bus) for bus in cell.find("bus") for pin in bus.find("pin")]
            for pin, bus in holders:
                direction = pin.attribute("direction") or (bus.attribute("direction") if bus else None)
                models = []
                for power in pin.find("internal_power"):
                    rise = [scalar_energy(group, path) for group in power.find("rise_power")]
                    fall = [scalar_energy(group, path) for group in power.find("fall_power")]
                    models.append((power.attribute("when"), sum(rise), sum(fall)))
                for bit in bits(pin.name):
                    entry = pins.setdefault(bit, {"direction": direction, "models": []})
                    entry["models"] += models
            leakage = cell.attribute("cell_leakage_power")
            cells[cell.name] = {"pins": pins, "leakage_nw": float(leakage) if leakage else 0.0}
    if not cells:
        raise InputError(f"{path}: no cell")
    return cells


# Probability of a when condition, with the pins taken as independent, which
# is how the timer weighs each table by the duties of the pins.
def when_tokens(text):
    tokens = re.findall(r"\w+(?:\[\d+\])?|[!&|*+()^']|\S", text)
    for token in tokens:
        if not re.fullmatch(r"\w+(?:\[\d+\])?|[!&|*+()]", token):
            raise InputError(f"when condition {text!r}: unsupported operator {token!r}")
    return tokens


def when_value(text, value):
    tokens = when_tokens(text)
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - term() if isinstance(value, dict) else not term()
        if token == "(":
            result = either()
            position += 1
            return result
        return value[token] if isinstance(value, dict) else value(token)

    def both():
        nonlocal position
        result = term()
        while position < len(tokens) and tokens[position] in "&*":
            position += 1
            right = term()
            result = result * right if isinstance(value, dict) else (result and right)
        return result

    def either():
        nonlocal position
        result = both()
        while position < len(tokens) and tokens[position] in "|+":
            position += 1
            right = both()
            result = 1.0 - (1.0 - result) * (1.0 - right) if isinstance(value, dict) else (result or right)
        return result

    result = either()
    if position != len(tokens):
        raise InputError(f"when condition {text!r}: unparsed")
    return result


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(path):
    masters, pins = {}, {}
    for master, name, body in INSTANCE.findall(open(need(path)).read()):
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net and not net.startswith("{"):
                connections[pin] = net.lstrip("\\").strip()
        masters[name], pins[name] = master, connections
    if not masters:
        raise InputError(f"{path}: no instances")
    return masters, pins


CLOCK_CELL_PINS = [
    (r"sg13g2_(buf|dlygate)\w*", "A", "X"),
    (r"sg13g2_inv_\w+", "A", "Y"),
    (r"sg13g2_slgcp_\w+", "CLK", "GCLK"),
]


def clock_pins(master):
    for pattern, source, sink in CLOCK_CELL_PINS:
        if re.fullmatch(pattern, master):
            return source, sink
    raise InputError(f"clock network cell of master {master}: unknown pins")


# =============================================================================
# Classification
# =============================================================================

OTHER_CELL = re.compile(r"sg13g2_(fill|decap|tiehi|tielo|antenna)\w*")

GROUPS = ["clock network", "registers", "combinational", "macros", "other"]

UNITS = [
    ("ingest", r"u_ingest\."),
    ("  fifo_cap", r"u_fifo_cap\."),
    ("  fifo_opt", r"u_fifo_opt\."),
    ("fitter", r"u_fitter\."),
    ("refresher", r"u_refresher\."),
    ("  patch_lo", r"u_patch_lo\."),
    ("  patch_hi", r"u_patch_hi\."),
    ("evaluator", r"u_evaluator\.(?!u_array\.)"),
    ("  multiply-add array", r"u_evaluator\.u_array\."),
    ("registers and packets", r"u_regs\."),
    ("clear", r"u_clear\."),
    ("resets and synchronizers", r"u_(rst|block_sync|flush_sync)\w*\."),
    ("spares", r"spare_"),
    ("clock tree", r"(clkbuf_|macro_clock_)"),
    ("others", r""),
]


def group_of(name, cell, clock_cells, sequential):
    if cell.startswith("RM_"):
        return "macros"
    if name in clock_cells:
        return "clock network"
    if name in sequential:
        return "registers"
    if OTHER_CELL.fullmatch(cell):
        return "other"
    return "combinational"


def unit_of(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label


def register_group(name):
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"^spare_\d+_", "spare_N_", name)


# =============================================================================
# Printing
# =============================================================================

def mw(watts):
    return watts * 1e3


def table(title, columns, rows, note=None):
    print(title)
    print("")
    widths = [max(len(str(column)), *(len(str(row[index])) for row in rows if row != "rule"))
              for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(column).ljust(width) if index == 0 else str(column).rjust(width)
                    for index, (column, width) in enumerate(zip(columns, widths))))
    print(rule)
    for row in rows:
        if row == "rule":
            print(rule)
            continue
        print("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))
    print(rule)
    if note:
        print(note)
    print("")


def power_row(label, parts, total, count=None):
    internal, switching, leakage, power = parts
    row = [label] if count is None else [label, count]
    return row + [f"{mw(internal):.3f}", f"{mw(switching):.3f}", f"{mw(leakage):.4f}", f"{mw(power):.3f}",
                  f"{100 * power / total:.1f}"]


def add(parts, values):
    for index in range(4):
        parts[index] += values[index]


# =============================================================================
# Breakdown
# =============================================================================

def breakdown(arguments):
    folder = Path(arguments.signoff)
    activity_path = Path(arguments.activity) if arguments.activity else folder / "activity" / "activity.tcl"
    report = json.load(open(need(folder / "report.json")))
    try:
        signoff_mw = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{folder / 'report.json'}: no figures.power_mw")
    instances = read_instances(folder / "power" / "instances.tsv")
    pins_annotated = read_power_log(folder / "power" / "power.log")
    unannotated = open(need(folder / "power" / "unannotated.txt")).read().split()
    clock_cells, sequential, clocks = read_clock_log(folder / "power" / "clocks.log")
    activity = read_activity(activity_path)
    run = read_run_log(activity_path.parent / "run.log")
    libraries = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        libraries.update(read_macro_library(path))
    netlist = read_netlist(Path(arguments.netlist)) if arguments.netlist else None

    period = clocks["clk"][0]
    rate = 1.0 / period
    cycles = run["clk"]
    shots = round(activity["corr_valid"][1] * cycles)
    samples = run.get("samples")
    total = sum(values[4] for values in instances.values())

    print(f"Power breakdown of {folder}")
    print("")
    print(f"Workload: {cycles} clk cycles at {period * 1e9:.3f} ns, {shots} shots (corr_valid), "
          f"{samples} samples, {pins_annotated} pins annotated, {len(unannotated)} left to defaults.")
    print(f"Sign-off total {signoff_mw:.3f} mW, sum of instances.tsv {mw(total):.3f} mW.")
    print("")

    # Groups
    groups = {group: [0.0] * 4 for group in GROUPS}
    counts = defaultdict(int)
    group_by_instance = {}
    for name, (cell, *values) in instances.items():
        group = group_of(name, cell, clock_cells, sequential)
        group_by_instance[name] = group
        add(groups[group], values)
        counts[group] += 1
    rows = [power_row(group, groups[group], total, counts[group]) for group in GROUPS]
    grouped = [sum(groups[group][index] for group in GROUPS) for index in range(4)]
    rows += ["rule", power_row("total", grouped, total, len(instances))]
    table("1. Power by group (mW)", ["group", "cells", "internal", "switching", "leakage", "total", "%"], rows)
    figures = report["figures"]
    print("The timer's own groups: " + ", ".join(
        f"{key.replace('_power_mw', '')} {figures[key]:.3f}" for key in
        ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
        if key in figures) + " mW.")
    error = abs(mw(grouped[3]) - signoff_mw) / signoff_mw
    verdict = "PASS" if error <= SUM_TOLERANCE else "FAIL"
    print(f"{verdict}: groups add up to {mw(grouped[3]):.3f} mW against the sign-off's {signoff_mw:.3f} mW "
          f"({100 * error:.4f} %, limit {100 * SUM_TOLERANCE:.1f} %)")
    print("")
    if verdict == "FAIL":
        return 1

    # Units
    units = {label: [0.0] * 4 for label, _ in UNITS}
    unit_counts = defaultdict(int)
    for name, (cell, *values) in instances.items():
        label = unit_of(name)
        add(units[label], values)
        unit_counts[label] += 1
    rows = [power_row(label, units[label], total, unit_counts[label]) for label, _ in UNITS]
    table("2. Power by unit (mW)", ["unit", "cells", "internal", "switching", "leakage", "total", "%"], rows,
          "Indented rows are parts of the unit above and not in its figure. The clock tree holds the top-level "
          "clkbuf_* and macro_clock_* cells, the clock gates stay in their units.")

    # Macros
    macro_rows, access_rows = [], []
    for name in sorted(name for name, values in instances.items() if values[0].startswith("RM_")):
        cell, internal, switching, leakage, power = instances[name]
        if cell not in libraries:
            raise InputError(f"{name}: no Liberty for {cell}")
        library = libraries[cell]

        def pin_activity(pin):
            key = f"{name}.{pin}"
            if key not in activity:
                raise InputError(f"{key}: no activity")
            return activity[key]

        modelled = 0.0
        clock_models = {}
        for pin, entry in library["pins"].items():
            if entry["direction"] != "input" or not entry["models"]:
                continue
            density = pin_activity(pin)[0]
            for when, rise, fall in entry["models"]:
                probability = 1.0
                if when:
                    probability = when_value(when, {token: pin_activity(token)[1] for token in when_tokens(when)
                                                    if re.fullmatch(r"\w+(\[\d+\])?", token)})
                modelled += density * probability * (rise + fall) / 2 * 1e-12
                if pin.endswith("_CLK") and "BIST" not in pin:
                    clock_models.setdefault(pin[:-4], []).append((when, rise, fall, probability, density))
        modelled_leakage = library["leakage_nw"] * 1e-9
        macro_rows.append([name, cell.replace("RM_IHPSG13_", ""), f"{mw(internal):.3f}", f"{mw(switching):.4f}",
                           f"{mw(power):.3f}", f"{mw(modelled + modelled_leakage):.3f}",
                           f"{100 * (modelled - internal) / internal:+.2f}"])
        for port, models in sorted(clock_models.items()):
            enable = pin_activity(f"{port}_MEN")
            write_duty = pin_activity(f"{port}_WEN")[1]
            kinds = defaultdict(lambda: [0.0, 0.0])
            for when, rise, fall, probability, density in models:
                kind = access_kind(when, port)
                kinds[kind][0] += probability
                kinds[kind][1] += density * probability * (rise + fall) / 2 * 1e-12
            accesses = enable[1] * cycles
            per_shot = f"{accesses / shots:.2f}" if shots else "-"
            per_sample = f"{accesses / samples:.2f}" if samples and ".u_acc" in name else "-"
            access_rows.append([f"{name} {port}", f"{enable[1]:.4f}", f"{enable[0] / rate:.4f}",
                                f"{write_duty:.3f}",
                                *(f"{kinds[kind][0]:.4f}" for kind in ACCESS_KINDS),
                                *(f"{mw(kinds[kind][1]):.3f}" for kind in ACCESS_KINDS),
                                f"{accesses:.0f}", per_shot, per_sample])
    table("3a. Macros (mW)", ["instance", "macro", "internal", "switching", "total", "modelled", "model %"],
          macro_rows,
          "Modelled is every input pin's Liberty energy times its transitions, weighted by the chance of its when "
          "condition, plus leakage; model % compares its internal part with the report.")
    energies = []
    for cell, library in sorted(libraries.items()):
        for when, rise, fall in library["pins"]["A_CLK"]["models"]:
            if rise or fall:
                energies.append(f"{cell.replace('RM_IHPSG13_', '')} {access_kind(when, 'A')} {rise:.4f} pJ")
    columns = ["port", "MEN duty", "MEN tgl/cyc", "WEN duty", *(f"{kind}/cyc" for kind in ACCESS_KINDS),
               *(f"{kind} mW" for kind in ACCESS_KINDS), "accesses", "per shot", "per sample"]
    table("3b. Macro accesses per clk cycle, as the timer weighs them", columns, access_rows,
          "Accesses are cycles with MEN high (every such cycle reads or writes, REN or WEN being high). The "
          "read, write, both and idle columns are the chances of the clock pin's when conditions with MEN, WEN "
          "and REN taken as independent, which is how the timer prices them; both is a read and write in one "
          "cycle that the wrappers never issue. Clock pin energies per rising edge: " + "; ".join(energies) + ".")

    # Registers
    gate_of, root_of, level_of, loads_of, branch_of, leaf_of = trace_clocks(netlist, clock_cells, instances) \
        if netlist else ({}, {}, {}, {}, {}, {})

    def leaf_share(name):
        leaf = leaf_of.get(name)
        return instances[leaf][4] / len(loads_of[leaf]) if leaf else 0.0

    registers = defaultdict(lambda: {"count": 0, "parts": [0.0] * 4, "q": 0.0, "clock": 0.0, "gates": set(),
                                     "holding": 0, "holding_power": 0.0, "holding_internal": 0.0,
                                     "holding_leaf": 0.0})
    for name, (cell, *values) in instances.items():
        if group_by_instance[name] != "registers":
            continue
        clock_pin = f"{name}.CLK"
        output_pin = f"{name}.Q"
        if clock_pin not in activity or output_pin not in activity:
            raise InputError(f"{name}: no activity on CLK or Q")
        entry = registers[register_group(name)]
        entry["count"] += 1
        add(entry["parts"], values)
        q_rate = activity[output_pin][0] / rate
        clock_rate = activity[clock_pin][0] / rate
        entry["q"] += q_rate
        entry["clock"] += clock_rate
        entry["gates"].add(gate_of.get(name, "?" if netlist is None and clock_rate < 1.99 else "-"))
        if q_rate < arguments.hold and clock_rate > 0:
            entry["holding"] += 1
            entry["holding_power"] += values[3]
            entry["holding_internal"] += values[0]
            entry["holding_leaf"] += leaf_share(name)
    register_total = sum(entry["parts"][3] for entry in registers.values())
    register_count = sum(entry["count"] for entry in registers.values())
    rows = []
    for key, entry in sorted(registers.items(), key=lambda item: -item[1]["parts"][3]):
        if entry["parts"][3] < arguments.min_mw * 1e-3:
            continue
        rows.append([key, entry["count"], f"{mw(entry['parts'][3]):.3f}", f"{mw(entry['parts'][0]):.3f}",
                     f"{entry['q'] / entry['count']:.4f}", f"{entry['clock'] / entry['count']:.3f}",
                     ",".join(sorted(entry["gates"])), entry["holding"]])
    shown = sum(float(row[2]) for row in rows)
    table(f"4a. Register groups of {arguments.min_mw} mW or more (mW, toggles per clk cycle)",
          ["group", "regs", "total", "internal", "Q tgl", "CLK tgl", "gate", "holding"], rows,
          f"{len(rows)} of {len(registers)} groups shown, {shown:.3f} of {mw(register_total):.3f} mW. Holding means "
          f"Q toggles under {arguments.hold} a cycle while the clock runs. Gate '-' is the free-running clock"
          + (", '?' a clock that runs slower than clk with no netlist to name its gate." if netlist is None else "."))

    gates = sorted(name for name, (cell, *_) in instances.items() if cell.startswith("sg13g2_slgcp"))
    rows = []
    gated_count = defaultdict(int)
    for entry_name, gate in gate_of.items():
        gated_count[gate] += 1
    for gate in gates:
        clock_in = activity.get(f"{gate}.CLK", (0.0, 0.0))[0]
        clock_out = activity.get(f"{gate}.GCLK", (0.0, 0.0))[0]
        open_share = clock_out / clock_in if clock_in else 0.0
        behind = gated_count.get(gate, 0)
        rows.append([gate, behind if netlist else "?", f"{100 * behind / register_count:.1f}" if netlist else "?",
                     f"{clock_out / rate:.4f}", f"{100 * open_share:.2f}",
                     f"{activity.get(gate + '.GATE', (0, 0))[1]:.4f}"])
    table("4b. Clock gates", ["gate", "regs", "% of regs", "GCLK tgl/cyc", "open %", "GATE duty"], rows,
          "Open is the share of clk cycles in which the gated clock pulses (GCLK toggles over CLK toggles).")

    rows = []
    holding_total = holding_internal = holding_leaf = 0.0
    holding_count = 0
    for key, entry in sorted(registers.items(), key=lambda item: -item[1]["holding_power"]):
        if not entry["holding"]:
            continue
        holding_total += entry["holding_power"]
        holding_internal += entry["holding_internal"]
        holding_leaf += entry["holding_leaf"]
        holding_count += entry["holding"]
        if entry["holding_power"] >= arguments.min_mw * 1e-3:
            rows.append([key, f"{entry['holding']}/{entry['count']}", f"{mw(entry['holding_power']):.3f}",
                         f"{mw(entry['holding_internal']):.3f}", f"{mw(entry['holding_leaf']):.3f}",
                         f"{entry['clock'] / entry['count']:.3f}",
                         ",".join(sorted(entry["gates"]))])
    table(f"4c. Registers that hold (Q under {arguments.hold} toggles a cycle) but see the clock (mW)",
          ["group", "holding", "total", "internal", "leaf", "CLK tgl", "gate"], rows,
          f"All holding registers: {holding_count} of {register_count}, {mw(holding_total):.3f} mW "
          f"({mw(holding_internal):.3f} mW internal, which is nearly all clock pin power). Leaf is the share of "
          f"the driving leaf buffer's power by its fanout, {mw(holding_leaf):.3f} mW in all"
          + ("." if netlist else " (needs the netlist)."))

    # Wide buses
    rows = []
    for label, pattern in BUSES:
        selected = [(pin, values) for pin, values in activity.items() if re.fullmatch(pattern, pin)]
        if not selected:
            rows.append([label, 0, "-", "-", "-"])
            continue
        densities = [values[0] / rate for _, values in selected]
        rows.append([label, len(selected), f"{sum(densities) / len(densities):.4f}", f"{max(densities):.4f}",
                     f"{sum(values[1] for _, values in selected) / len(selected):.3f}"])
    table("5. Wide buses (toggles per bit per clk cycle)", ["bus", "bits", "mean", "max", "mean duty"], rows)

    # Clock network
    clock_detail(instances, clock_cells, activity, rate, total, netlist, root_of, level_of, loads_of, branch_of,
                 gate_of, register_count)
    return 0


ACCESS_KINDS = ["read", "write", "both", "idle"]


def access_kind(when, port):
    if not when:
        return "idle"
    names = [f"{port}_MEN", f"{port}_WEN", f"{port}_REN"]
    true = [combination for combination in range(8)
            if when_value(when, lambda token: bool(combination >> names.index(token) & 1)
                          if token in names else False)]
    if len(true) != 1 or not true[0] & 1:
        return "idle"
    return {0b011: "write", 0b101: "read", 0b111: "both", 0b001: "idle"}[true[0]]


BUSES = [
    ("patch macro read data (B_DOUT)", r"u_patch_(lo|hi)\.u_macro\.B_DOUT\[\d+\]"),
    ("patch pin registers (b_rdata Q)", r"u_patch_(lo|hi)\.b_rdata\[\d+\]\$\w+\.Q"),
    ("array delay registers (coefficients, held terms)", r"u_evaluator\.u_array\.g_hold\[\d+\]\.g_used\.store\[\d+\]\$\w+\.Q"),
    ("array gain copies", r"u_evaluator\.u_array\.gain_copy\[\d+\]\[\d+\]\$\w+\.Q"),
    ("products (u_mac.product Q)", r"u_evaluator\.u_array\.g_unit\[\d+\]\.u_mac\.product\[\d+\]\$\w+\.Q"),
    ("multiply-add results (u_mac.result Q)", r"u_evaluator\.u_array\.g_unit\[\d+\]\.u_mac\.result\[\d+\]\$\w+\.Q"),
    ("evaluator lane registers", r"u_evaluator\.lane\[\d+\]\[\d+\]\$\w+\.Q"),
    ("height macro read data (A_DOUT)", r"u_fitter\.u_height\d\.u_macro\.A_DOUT\[\d+\]"),
    ("height pin registers (rdata Q)", r"u_fitter\.u_height\d\.rdata\[\d+\]\$\w+\.Q"),
    ("refresher patch write data", r"u_refresher\.patch_wdata\[\d+\]\$\w+\.Q"),
    ("correction registers (corr_data Q)", r"u_evaluator\.corr_data\[\d+\]\$\w+\.Q"),
    ("correction output port", r"corr_data\[\d+\]"),
]


# =============================================================================
# Clock tree
# =============================================================================

def trace_clocks(netlist, clock_cells, instances):
    masters, connections = netlist
    driver = {}
    for name in clock_cells:
        if name not in masters:
            raise InputError(f"{name}: clock network cell missing from the netlist")
        source, sink = clock_pins(masters[name])
        if sink in connections[name]:
            driver[connections[name][sink]] = name
    loads = defaultdict(list)
    for name, pins in connections.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    root_of, level_of, gate_of = {}, {}, {}

    # A gated branch is rooted at its gate and counts its levels from there
    def climb(name):
        if name in level_of:
            return
        net = connections[name].get(clock_pins(masters[name])[0])
        parent = driver.get(net)
        if parent is None:
            root_of[name], level_of[name] = net, 0
            return
        climb(parent)
        if masters[parent].startswith("sg13g2_slgcp"):
            root_of[name], level_of[name] = parent, 0
        else:
            root_of[name], level_of[name] = root_of[parent], level_of[parent] + 1

    for name in clock_cells:
        climb(name)

    def gate_above(name):
        while name is not None:
            if masters[name].startswith("sg13g2_slgcp"):
                return name
            name = driver.get(connections[name].get(clock_pins(masters[name])[0]))
        return None

    loads_of, branch_of, leaf_of = {}, {}, {}
    for name in clock_cells:
        net = connections[name].get(clock_pins(masters[name])[1])
        sinks = [(load, pin) for load, pin in loads.get(net, []) if load != name]
        loads_of[name] = sinks
    for name, pins in connections.items():
        if name in clock_cells or "CLK" not in pins and "A_CLK" not in pins:
            continue
        for pin in ("CLK", "A_CLK", "B_CLK"):
            parent = driver.get(pins.get(pin))
            if parent is None:
                continue
            if pin == "CLK" and not masters[name].startswith("RM_"):
                leaf_of[name] = parent
                gate = gate_above(parent)
                if gate:
                    gate_of[name] = gate
            kind = "macro" if masters[name].startswith("RM_") else "register"
            while parent is not None:
                branch_of.setdefault(parent, set()).add(kind)
                parent = driver.get(connections[parent].get(clock_pins(masters[parent])[0]))
    return gate_of, root_of, level_of, loads_of, branch_of, leaf_of


def clock_detail(instances, clock_cells, activity, rate, total, netlist, root_of, level_of, loads_of, branch_of,
                 gate_of, register_count):
    rows = []
    if netlist:
        masters = netlist[0]
        levels = defaultdict(lambda: {"count": 0, "power": 0.0, "fanout": 0, "cells": defaultdict(int)})
        for name in clock_cells:
            if masters[name].startswith("sg13g2_slgcp"):
                continue
            key = (branch_name(name, root_of, masters), level_of[name])
            entry = levels[key]
            entry["count"] += 1
            entry["power"] += instances[name][4]
            entry["fanout"] += len(loads_of[name])
            entry["cells"][masters[name].replace("sg13g2_", "")] += 1
        for (branch, level), entry in sorted(levels.items()):
            cells = " ".join(f"{cell}:{count}" for cell, count in sorted(entry["cells"].items()))
            rows.append([branch, level, entry["count"], f"{entry['fanout'] / entry['count']:.1f}", cells,
                         f"{mw(entry['power']):.3f}"])
        table("6a. Clock buffers by branch and level (from the netlist, mW)",
              ["branch", "level", "cells", "fanout", "masters", "total"], rows,
              "Level 0 is driven by the port or by the clock gate that roots the branch.")
    else:
        levels = defaultdict(lambda: {"count": 0, "power": 0.0, "cells": defaultdict(int)})
        for name in clock_cells:
            cell = instances[name][0]
            match = re.match(r"clkbuf_(leaf|\d+)_", name)
            level = match.group(1) if match else name.rstrip("0123456789")
            branch = "clock gates" if cell.startswith("sg13g2_slgcp") else clock_branch_by_name(name)
            entry = levels[(branch, level)]
            entry["count"] += 1
            entry["power"] += instances[name][4]
            entry["cells"][cell.replace("sg13g2_", "")] += 1
        order = sorted(levels, key=lambda key: (key[0], int(key[1]) if key[1].isdigit() else 99, key[1]))
        for branch, level in order:
            entry = levels[(branch, level)]
            cells = " ".join(f"{cell}:{count}" for cell, count in sorted(entry["cells"].items()))
            rows.append([branch, level, entry["count"], cells, f"{mw(entry['power']):.3f}"])
        table("6a. Clock buffers by branch and level (from the names, mW)",
              ["branch", "level", "cells", "masters", "total"], rows)

    branches = defaultdict(lambda: [0, 0.0, 0.0])
    for name in clock_cells:
        if netlist:
            kinds = branch_of.get(name, set())
            label = "macro branch" if kinds == {"macro"} else "register branches" if kinds == {"register"} \
                else "shared" if kinds else "no sinks"
        else:
            label = "macro branch" if "clk_macro" in name or name.startswith("macro_clock") else "register branches"
        branches[label][0] += 1
        branches[label][1] += instances[name][4]
        branches[label][2] += instances[name][1]
    rows = [[label, count, f"{mw(internal):.3f}", f"{mw(power):.3f}", f"{100 * power / total:.1f}"]
            for label, (count, power, internal) in sorted(branches.items())]
    table("6b. Clock network by what it drives (mW)", ["part", "cells", "internal", "total", "% of all"], rows,
          f"Register branches drive {register_count} registers; the macro branch drives the 10 macro clock pins.")


def branch_name(name, root_of, masters):
    root = root_of[name]
    if root in masters:
        return root
    if name.startswith("macro_clock") or "clk_macro" in name:
        return f"{root} (macro)"
    return root


def clock_branch_by_name(name):
    match = re.search(r"_(clk_macro|sens_clk|clk|u_\w+?__\d+_)$", name)
    if name.startswith("macro_clock"):
        return "clk_macro"
    return match.group(1) if match else "?"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit, macro and register")
    parser.add_argument("signoff", help="sign-off folder of one layout")
    parser.add_argument("--activity", help="activity file (default: SIGNOFF/activity/activity.tcl)")
    parser.add_argument("--netlist", help="final netlist, for the gate of each register and the tree levels")
    parser.add_argument("--hold", type=float, default=0.02, help="Q toggles per cycle under which a register holds")
    parser.add_argument("--min-mw", type=float, default=0.02, help="smallest register group listed")
    arguments = parser.parse_args()
    try:
        return breakdown(arguments)
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
