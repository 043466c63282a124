#!/usr/bin/env python3
# ============================================================================
# power_figures.py: power by part, macro clock rates, rail currents
# ============================================================================
# usage: power_figures.py LABEL=FOLDER [LABEL=FOLDER ...]
# Each FOLDER is the output of a sign-off run whose power check has run.

import csv
import json
import math
import re
import sys
from pathlib import Path

MACRO_CELL = "fakeregfile_64x64"
MACRO_COUNT = 18

# share of each macro that the limits add to its Liberty power
FIXED_MW_PER_MACRO = 2.0
SUM_TOLERANCE_MW = 0.01
MATCH_TOLERANCE = 0.005
RAILS = ("VDD", "VSS")


# Tables are printed only once every figure has been read and checked.
output = []


def say(text=""):
    output.append(text)


def fail(message):
    sys.exit(f"power_figures.py: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: cannot read {text!r} as a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a finite number")
    return value


def lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def table(header, rows, left=1):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for row in cells:
        text = [cell.ljust(width) if column < left else cell.rjust(width)
                for column, (cell, width) in enumerate(zip(row, widths))]
        say("  ".join(text).rstrip())


# ============================================================================
# Readers
# ============================================================================

def read_figures(folder):
    path = folder / "report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    not_run = report.get("not_run", [])
    if not isinstance(figures, dict) or not isinstance(not_run, list):
        fail(f"{path}: figures or not_run is not readable")
    if "power" in not_run:
        fail(f"{path}: the power check was not run")
    return path, str(report.get("name", "")), figures, not_run


def figure(figures, name, path):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} has no figure {name}")
    return float(value)


def read_macro_power(folder):
    path = folder / "power" / "instances.tsv"
    rows = lines(path)
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    macros = {}
    for index, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{index}: cannot parse {row!r}")
        powers = [number(field, f"{path}:{index}") for field in fields[2:]]
        if fields[1] == MACRO_CELL:
            macros[fields[0]] = powers[3] * 1e3
    if len(macros) != MACRO_COUNT:
        fail(f"{path}: {len(macros)} instances of {MACRO_CELL}, not {MACRO_COUNT}")
    return macros


# The table is a list of Tcl sets, then the loop that applies it.
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    for index, row in enumerate(lines(path), 1):
        if row.startswith("foreach "):
            break
        match = ACTIVITY.match(row)
        if not match:
            fail(f"{path}:{index}: cannot parse {row[:80]!r}")
        where = f"{path}:{index}"
        activity[match.group(1)] = (number(match.group(2), where), number(match.group(3), where))
    return path, activity


def liberty_group(text, head, path):
    match = re.search(re.escape(head) + r"\s*(?:\([^)]*\))?\s*\{", text)
    if not match:
        fail(f"{path}: no {head}")
    depth, position = 1, match.end()
    while depth:
        if position >= len(text):
            fail(f"{path}: {head} is not closed")
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    return text[match.end():position - 1]


def read_liberty(folder):
    path = folder / "power" / "macro0.lib"
    text = "\n".join(lines(path))
    if not re.search(r"\bcell\s*\(\s*" + MACRO_CELL + r"\s*\)", text):
        fail(f"{path}: no cell {MACRO_CELL}")

    # Internal energy is in units of capacitance times voltage squared.
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)(m?V)"', text)
    nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)\s*;", text)
    if not (capacitance and voltage and nominal):
        fail(f"{path}: no capacitive_load_unit, voltage_unit or nom_voltage")
    farads_pf = float(capacitance.group(1)) * (1e-3 if capacitance.group(2).lower() == "ff" else 1.0)
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    energy_unit_pj = farads_pf * volts ** 2

    # Average of rise and fall energy, which must not depend on the slew.
    energies = {}
    for pin in ("rclk", "wclk"):
        block = liberty_group(text, f"pin({pin})", path)
        edges = []
        for edge in ("rise_power", "fall_power"):
            body = liberty_group(block, edge, path)
            values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', body)
            if not values:
                fail(f"{path}: no {edge} values on {pin}")
            points = {number(value, f"{path} {pin} {edge}") for value in values.group(1).split(",")}
            if len(points) != 1:
                fail(f"{path}: {pin} {edge} varies with slew ({sorted(points)})")
            edges.append(points.pop())
        energies[pin] = sum(edges) / 2 * energy_unit_pj
    return path, energies, float(nominal.group(1)) * volts


def read_ir(folder, rail, supply):
    voltage_path = folder / "ir" / f"{rail}.voltage.csv"
    current_path = folder / "ir" / f"{rail}.current.csv"

    # worst node of the rail against its ideal level
    worst = None
    rows = lines(voltage_path)
    if not rows or not rows[0].startswith("Instance,Terminal,Layer"):
        fail(f"{voltage_path}: unexpected header")
    for index, row in enumerate(csv.reader(rows[1:]), 2):
        if len(row) != 6:
            fail(f"{voltage_path}:{index}: cannot parse {','.join(row)!r}")
        level = number(row[5], f"{voltage_path}:{index}")
        drop = supply - level if rail == "VDD" else level
        worst = drop if worst is None else max(worst, drop)
    if worst is None:
        fail(f"{voltage_path}: no nodes")

    # The current file lists grid segments, not the sources. The supply
    # enters at the M9 pins, which cover the M9 straps, so the current
    # through the vias from the top layer down is the source current.
    segments = []
    rows = lines(current_path)
    if not rows or not rows[0].startswith("Node0 Layer"):
        fail(f"{current_path}: unexpected header")
    for index, row in enumerate(csv.reader(rows[1:]), 2):
        layers = (row[0], row[3]) if len(row) == 7 else ()
        if not all(re.fullmatch(r"M\d+", layer) for layer in layers) or not layers:
            fail(f"{current_path}:{index}: cannot parse {','.join(row)!r}")
        segments.append((int(layers[0][1:]), int(layers[1][1:]), abs(number(row[6], f"{current_path}:{index}"))))
    if not segments:
        fail(f"{current_path}: no segments")
    top = max(max(low, high) for low, high, _ in segments)
    sources = sum(current for low, high, current in segments if low != high and top in (low, high))
    return worst * 1e3, sources * 1e3


# ============================================================================
# Runs
# ============================================================================

runs = []
for argument in sys.argv[1:]:
    label, _, folder = argument.partition("=")
    if not label or not folder:
        fail(f"expected LABEL=FOLDER, got {argument!r}")
    runs.append((label, Path(folder)))
if not runs:
    fail("usage: power_figures.py LABEL=FOLDER [LABEL=FOLDER ...]")

data = {}
for label, folder in runs:
    if not folder.is_dir():
        fail(f"no folder {folder}")
    report_path, name, figures, not_run = read_figures(folder)
    data[label] = {
        "report": report_path,
        "name": name,
        "figures": figures,
        "not_run": not_run,
        "macros": read_macro_power(folder),
        "activity": read_activity(folder),
        "liberty": read_liberty(folder),
    }

say("Runs")
table(["label", "folder", "configuration", "workload ns"],
      [[label, str(folder), data[label]["name"],
        f"{figure(data[label]['figures'], 'workload_ns', data[label]['report']):.1f}"]
       for label, folder in runs], left=3)

# ============================================================================
# Power by part
# ============================================================================

parts = {}
notes = []
for label, folder in runs:
    figures, path = data[label]["figures"], data[label]["report"]
    total = figure(figures, "power_mw", path)
    clock = figure(figures, "clock_power_mw", path)
    registers = figure(figures, "sequential_power_mw", path)
    logic = figure(figures, "combinational_power_mw", path)
    macros = figure(figures, "macro_power_mw", path)
    pads = figure(figures, "pad_power_mw", path)
    own_view = sum(data[label]["macros"].values())
    fixed = macros - own_view
    parts[label] = [total, clock, registers, logic, own_view, fixed, pads]

    summed = clock + registers + logic + macros + pads
    if abs(summed - total) > SUM_TOLERANCE_MW:
        fail(f"{path}: parts add up to {summed:.3f} mW, power_mw is {total:.3f} mW")
    expected = FIXED_MW_PER_MACRO * MACRO_COUNT
    if abs(fixed - expected) > SUM_TOLERANCE_MW:
        notes.append(f"note: {label}: fixed share is {fixed:.3f} mW, not {expected:.1f} mW")

names = ["total", "clock tree", "registers", "logic", "macros, own view", "macros, fixed share", "pads"]
rows = [[name] + [f"{parts[label][index]:.2f}" for label, _ in runs] for index, name in enumerate(names)]
if all(parts[label][6] == 0 for label, _ in runs):
    rows.pop()

say()
say("1. Power by part, mW at TT")
table(["part"] + [label for label, _ in runs], rows)
for note in notes:
    say(note)

# ============================================================================
# Macro clock rates
# ============================================================================

# Rates are fractions of core_clk's edges. The static probability of
# ren_in and wen_in is taken as the share of cycles with the enable set.
# This holds because both are decoded from core_clk registers and the
# workload counts no glitches, so they change only at the rising edge.
for label, folder in runs:
    activity_path, activity = data[label]["activity"]
    liberty_path, energies, _ = data[label]["liberty"]
    if "core_clk" not in activity or activity["core_clk"][0] <= 0:
        fail(f"{activity_path}: no rate for core_clk")
    core_rate = activity["core_clk"][0]
    full_mw = {pin: energy * 1e-12 * core_rate * 1e3 for pin, energy in energies.items()}

    rows = []
    exact_mw = measured_mw = 0.0
    gated = 0
    inexact = []
    for macro in sorted(data[label]["macros"]):
        row = [macro.removesuffix(".u_macro")]
        for port in ("r", "w"):
            clock, enable = f"{macro}.{port}clk", f"{macro}.{port}en_in"
            for pin in (clock, enable):
                if pin not in activity:
                    fail(f"{activity_path}: no activity for {pin}")
            rate = activity[clock][0] / core_rate
            duty = activity[enable][1]
            extra = rate - duty
            cost = extra * full_mw[f"{port}clk"]
            exact_mw += duty * full_mw[f"{port}clk"]
            measured_mw += rate * full_mw[f"{port}clk"]
            row += [f"{rate:.4f}", f"{duty:.4f}", f"{round(extra, 4) + 0.0:.4f}", f"{round(cost, 3) + 0.0:.3f}"]
            gated += rate < 0.9999
            if (port == "w" or macro.startswith("u_mau.")) and abs(extra) >= 0.0005:
                inexact.append(f"{port}clk of {row[0]} ({extra:+.4f})")
        rows.append(row)

    say()
    say(f"2. Macro clock rates, {label} ({folder}), fractions of core_clk cycles")
    table(["macro", "rclk", "ren_in", "extra", "cost mW", "wclk", "wen_in", "extra", "cost mW"], rows)
    say(f"full rate per pin: rclk {full_mw['rclk']:.3f} mW, wclk {full_mw['wclk']:.3f} mW "
        f"({energies['rclk']:.3f} and {energies['wclk']:.3f} pJ per edge from {liberty_path.name}, "
        f"core_clk {core_rate:.5g} edges per s)")
    pins = 2 * len(rows)
    say(f"{pins} pins at exact enables {exact_mw:.2f} mW, at the measured rates {measured_mw:.2f} mW, "
        f"difference {measured_mw - exact_mw:.2f} mW")
    if not gated:
        say(f"note: all {pins} clock pins run at core_clk's rate")
    elif inexact:
        say("note: write or scratchpad clock not at its enable's rate: " + ", ".join(inexact))
    else:
        say("every write and scratchpad clock runs at its enable's rate, within 0.0005")

# ============================================================================
# Current per rail and IR drop
# ============================================================================

rows = []
notes = []
supplies = set()
for label, folder in runs:
    figures, path = data[label]["figures"], data[label]["report"]
    liberty_path, _, supply = data[label]["liberty"]
    supplies.add(supply)
    current_ma = figure(figures, "power_mw", path) / supply

    # A power-only run has no IR check, which its report lists as not run.
    if "ir" in data[label]["not_run"]:
        for rail in RAILS:
            rows.append([label, rail, f"{current_ma:.2f}", "not run", "", "not run", ""])
        notes.append(f"note: {label}: the IR check was not run in this folder")
        continue

    drop_pct = figure(figures, "ir_drop_pct", path)
    drop_mv = figure(figures, "ir_drop_mv", path)
    worst_mv = 0.0
    for rail in RAILS:
        rail_mv, sources_ma = read_ir(folder, rail, supply)
        worst_mv = max(worst_mv, rail_mv)
        match = "yes" if abs(sources_ma - current_ma) <= MATCH_TOLERANCE * current_ma else "no"
        rows.append([label, rail, f"{current_ma:.2f}", f"{sources_ma:.2f}", match,
                     f"{rail_mv:.3f}", f"{rail_mv / (supply * 1e3) * 100:.2f}"])
    rows.append([label, "report", "", "", "", f"{drop_mv:.3f}", f"{drop_pct:.2f}"])
    if abs(worst_mv - drop_mv) > 0.01:
        notes.append(f"note: {label}: worst rail drops {worst_mv:.3f} mV, report.json gives {drop_mv:.3f} mV")

say()
supply_text = " and ".join(f"{supply:.3f}" for supply in sorted(supplies))
say(f"3. Current per rail and IR drop, supply {supply_text} V (nom_voltage of {liberty_path.name})")
table(["label", "rail", "current mA", "sources mA", "match", "drop mV", "drop %"], rows, left=2)
for note in notes:
    say(note)

print("\n".join(output))
