# ============================================================================
# power_split.py: sign-off's workload power by kind and unit
# ============================================================================

# Usage: power_split.py SIGNOFF_FOLDER KINDS_TSV [UNITS_TSV]. The kind
# table comes from flow/power_kinds.tcl and the unit table, which is
# optional, from flow/power_units.tcl. Fails when a file is missing, a row
# of sign-off's table has no kind, or the kinds leave more than 1% of
# sign-off's total unaccounted for.

import argparse
import csv
import json
import os
import re
import sys
import tomllib


def stop(message):
    sys.exit(f"power_split: {message}")


def read_table(path, columns):
    if not os.path.exists(path):
        stop(f"{path} not found")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            stop(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        stop(f"{path} holds no rows")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except (KeyError, TypeError, ValueError):
        stop(f"{path}: {row.get('instance', '?')} has no number in column {column}")


# ----------------------------------------------------------------------------
# Liberty clock-pin energy of a macro
# ----------------------------------------------------------------------------

def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    stop("unbalanced braces in the macro's Liberty")


# Energy of one rising and one falling edge at the clock pin, in joules.
# Only a flat table is taken: a table that varies with slew would need the
# pin's slew, which the activity does not give.
def macro_clock_energy(path, cell):
    if not os.path.isfile(path):
        stop(f"{path} not found")
    text = open(path).read()
    if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        stop(f"{path}: energy unit is not pF times V squared")
    found = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not found:
        stop(f"{path} has no cell {cell}")
    body = group_body(text, found.start())
    clock_pins = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = group_body(body, pin.start())
        if re.search(r"\bclock\s*:\s*true", pin_body):
            clock_pins.append((pin.group(1), pin_body))
    if len(clock_pins) != 1:
        stop(f"{path}: {cell} has {len(clock_pins)} clock pins")
    pin_name, pin_body = clock_pins[0]
    powers = [group_body(pin_body, match.start()) for match in re.finditer(r"\binternal_power\s*\(", pin_body)]
    if len(powers) != 1 or "when" in powers[0]:
        stop(f"{path}: {cell}/{pin_name} needs one internal_power group without a condition")
    energy = {}
    for edge in ("rise_power", "fall_power"):
        match = re.search(rf"\b{edge}\s*\(", powers[0])
        if not match:
            stop(f"{path}: {cell}/{pin_name} has no {edge}")
        values = re.search(r'values\s*\(\s*"([^"]*)"', group_body(powers[0], match.start()))
        entries = {float(value) for value in values.group(1).split(",")} if values else set()
        if len(entries) != 1:
            stop(f"{path}: {cell}/{pin_name} {edge} is not one flat value")
        energy[edge] = entries.pop() * 1e-12
    return pin_name, energy["rise_power"], energy["fall_power"]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
parser = argparse.ArgumentParser()
parser.add_argument("signoff")
parser.add_argument("kinds")
parser.add_argument("units", nargs="?")
parser.add_argument("--limits", default="signoff/hge_1g2.limits.toml")
parser.add_argument("--liberty", default=f"{platform}/lib/NLDM/fakeram_256x64.lib")
arguments = parser.parse_args()

report_file = f"{arguments.signoff}/report.json"
instances_file = f"{arguments.signoff}/power/instances.tsv"
for path in (report_file, arguments.limits):
    if not os.path.isfile(path):
        stop(f"{path} not found")

figures = json.load(open(report_file))["figures"]
for figure in ("power_mw", "clock_power_mw", "macro_power_mw", "workload_ns"):
    if figure not in figures:
        stop(f"{report_file} has no figure {figure}")
total_mw = figures["power_mw"]
workload_ns = figures["workload_ns"]
period_ns = figures.get("period_core_clk_ns", figures.get("period_ns"))

limits = tomllib.load(open(arguments.limits, "rb"))
assumed_mw = limits.get("power", {}).get("macro_mw", {})

instances = read_table(instances_file, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
kinds = {}
for row in read_table(arguments.kinds, ["instance", "cell", "kind", "total_w", "clock_pin_w", "clock_toggles_per_s"]):
    kinds[row["instance"]] = row

unit_of = None
if arguments.units is not None:
    unit_of = {row["instance"].replace("\\", ""): row["unit"] for row in read_table(arguments.units, ["instance", "unit"])}

# ----------------------------------------------------------------------------
# Sign-off's summary and patch groups
# ----------------------------------------------------------------------------

groups = {"hold buffers": 0.0, "clock balance buffers": 0.0, "spare cells": 0.0, "patch cells": 0.0}
counts = {name: 0 for name in groups}
for row in instances:
    name = row["instance"]
    if name.startswith("hold"):
        group = "hold buffers"
    elif name.startswith("clock_balance_"):
        group = "clock balance buffers"
    elif name.startswith("spare_"):
        group = "spare cells"
    elif name.startswith("eco_") or name.endswith("bypass_reg"):
        group = "patch cells"
    else:
        continue
    groups[group] += number(row, "total_w", instances_file) * 1e3
    counts[group] += 1

print(f"{'part':24s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
print(f"{'total':24s} {'':>7s} {total_mw:8.2f} {100.0:6.1f}%")
print(f"{'clock':24s} {'':>7s} {figures['clock_power_mw']:8.2f} {100 * figures['clock_power_mw'] / total_mw:6.1f}%")
for name, power in groups.items():
    print(f"{name:24s} {counts[name]:7d} {power:8.3f} {100 * power / total_mw:6.2f}%")

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

KINDS = ["macro clock pins", "macro other and leakage", "macro power of the limits",
         "register clock pins", "register other", "clock tree", "logic", "leakage"]
by_kind = {kind: 0.0 for kind in KINDS}
cells_of = {kind: 0 for kind in KINDS}
by_unit = {}
registers_w = [0.0, 0.0]
whole = {"register": 0.0, "clock": 0.0, "logic": 0.0, "macro": 0.0}
energies = {}
macros = []
matched = 0
fastest = 0.0


def add(kind, unit, power_w):
    by_kind[kind] += power_w * 1e3
    by_unit.setdefault(unit, {name: 0.0 for name in KINDS})[kind] += power_w * 1e3


for row in instances:
    name = row["instance"]
    internal = number(row, "internal_w", instances_file)
    switching = number(row, "switching_w", instances_file)
    leakage = number(row, "leakage_w", instances_file)
    total = number(row, "total_w", instances_file)
    kind_row = kinds.get(name)
    if kind_row is None:
        stop(f"{name} ({row['cell']}) of sign-off's table is not in {arguments.kinds}")
    if kind_row["cell"] != row["cell"]:
        stop(f"{name} is {row['cell']} in sign-off's table but {kind_row['cell']} in {arguments.kinds}")
    kind = kind_row["kind"]
    unit = "no unit"
    if unit_of is not None and name in unit_of:
        unit = unit_of[name]
        matched += 1

    if kind == "physical":
        if total != 0.0:
            stop(f"{name} ({row['cell']}) is a physical cell with {total:.3g} W")
        continue
    if kind not in whole:
        stop(f"{name} has kind '{kind}' in {arguments.kinds}")
    whole[kind] += total * 1e3

    if kind == "macro":
        cell = row["cell"]
        if cell not in energies:
            energies[cell] = macro_clock_energy(arguments.liberty, cell)
        pin_name, rise_j, fall_j = energies[cell]
        rate = number(kind_row, "clock_toggles_per_s", arguments.kinds)
        clock_w = rate * (rise_j + fall_j) / 2
        if clock_w > internal * 1.0001:
            stop(f"{name}: {clock_w * 1e3:.3f} mW at {pin_name} from Liberty, above sign-off's internal power "
                 f"of {internal * 1e3:.3f} mW")
        if cell not in assumed_mw:
            stop(f"{arguments.limits} gives no power for {cell}")
        add("macro clock pins", unit, clock_w)
        add("macro other and leakage", unit, total - clock_w)
        add("macro power of the limits", unit, assumed_mw[cell] * 1e-3)
        for part in ("macro clock pins", "macro other and leakage", "macro power of the limits"):
            cells_of[part] += 1
        macros.append((name, unit, rate, clock_w, total - clock_w))
        continue

    cells_of["leakage"] += 1
    add("leakage", unit, leakage)
    if kind == "register":
        registers_w[0] += total
        registers_w[1] += number(kind_row, "total_w", arguments.kinds)
        fastest = max(fastest, number(kind_row, "clock_toggles_per_s", arguments.kinds))
        clock_w = number(kind_row, "clock_pin_w", arguments.kinds)
        if clock_w > internal * 1.0001:
            stop(f"{name}: clock pin power {clock_w:.3g} W above its internal power {internal:.3g} W")
        add("register clock pins", unit, clock_w)
        add("register other", unit, internal + switching - clock_w)
        cells_of["register clock pins"] += 1
        cells_of["register other"] += 1
    elif kind == "clock":
        add("clock tree", unit, internal + switching)
        cells_of["clock tree"] += 1
    else:
        add("logic", unit, internal + switching)
        cells_of["logic"] += 1

if not macros:
    stop(f"no macro in {instances_file}")
if unit_of is not None and matched == 0:
    stop(f"no instance of {arguments.units} is in sign-off's table")

# The kind table's own power of the registers must be sign-off's, or its
# clock-pin figures come from another setup.
signoff_w, own_w = registers_w
if abs(own_w - signoff_w) > 0.001 * signoff_w:
    stop(f"{arguments.kinds} gives {own_w * 1e3:.3f} mW for the registers, sign-off {signoff_w * 1e3:.3f} mW")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

pin_name, rise_j, fall_j = next(iter(energies.values()))
print()
print("Workload power by kind, at TT, from sign-off's table of instances")
print("  register clock pins: OpenSTA instance power of each flip-flop on sign-off's setup, with every pin")
print("    but the clock pin at no toggles and its own duty, so that only the clock pin's internal power is left")
print(f"  macro clock pins: {pin_name} internal_power of {os.path.basename(arguments.liberty)}, {rise_j * 1e12:.3f} pJ a rising")
print(f"    and {fall_j * 1e12:.3f} pJ a falling edge, at each macro's {pin_name} toggle rate in the workload")
print("  leakage: standard cells; the macros' leakage is in their other power")
print(f"  workload {workload_ns:.3f} ns" + (f", {workload_ns / period_ns:.1f} periods of {period_ns} ns" if period_ns else ""))
fastest = max([fastest] + [rate for _, _, rate, _, _ in macros])
print(f"  fastest clock pin {fastest:.5g} toggles/s, a period of {2e9 / fastest:.4f} ns, "
      f"{fastest * workload_ns * 0.5e-9:.1f} cycles in the workload")
print()
print(f"{'kind':28s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
for kind in KINDS:
    print(f"{kind:28s} {cells_of[kind]:7d} {by_kind[kind]:8.3f} {100 * by_kind[kind] / total_mw:6.1f}%")
summed = sum(by_kind.values())
residual = round(total_mw - summed, 9) + 0.0
print(f"{'sum':28s} {'':7s} {summed:8.3f} {100 * summed / total_mw:6.1f}%")
print(f"{'sign-off total':28s} {'':7s} {total_mw:8.3f}")
print(f"{'residual':28s} {'':7s} {residual:8.3f} {100 * residual / total_mw:6.2f}%")

print()
folded = figures["macro_power_mw"] - whole["macro"]
print(f"sign-off's macro power {figures['macro_power_mw']:.3f} mW: {whole['macro']:.3f} mW of the macros' Liberty "
      f"and {folded:.3f} mW added, against {by_kind['macro power of the limits']:.3f} mW of the limits")
for kind, figure in (("clock", "clock_power_mw"), ("register", "sequential_power_mw"), ("logic", "combinational_power_mw")):
    if figure in figures:
        print(f"sign-off's {figure} {figures[figure]:.3f}, cells of kind {kind} {whole[kind]:.3f}")

print()
print(f"{'macro':32s} {'unit':8s} {'clk edges':>10s} {'cycles':>8s} {'clock mW':>9s} {'other mW':>9s}")
for name, unit, rate, clock_w, other_w in sorted(macros):
    unit = unit if unit_of is not None else "-"
    edges = rate * workload_ns * 1e-9
    print(f"{name:32s} {unit:8s} {edges:10.1f} {edges / 2:8.1f} {clock_w * 1e3:9.3f} {other_w * 1e3:9.3f}")

if unit_of is not None:
    titles = ["macro clk", "macro rest", "limits", "reg clk", "reg rest", "tree", "logic", "leakage"]
    print()
    print("By unit, mW")
    print(f"{'unit':10s} " + " ".join(f"{title:>10s}" for title in titles) + f" {'total':>8s} {'share':>7s}")
    for unit in sorted(by_unit, key=lambda unit: (unit == "no unit", unit)):
        row = by_unit[unit]
        both = sum(row.values())
        print(f"{unit:10s} " + " ".join(f"{row[kind]:10.3f}" for kind in KINDS)
              + f" {both:8.3f} {100 * both / total_mw:6.1f}%")

if abs(residual) > 0.01 * total_mw:
    stop(f"{residual:.3f} mW of sign-off's total of {total_mw:.3f} mW is not accounted for")
