# ============================================================================
# power_split.py: sign-off's power by unit, and hold buffer and clock shares
# ============================================================================

# Usage: power_split.py [SIGNOFF_FOLDER [UNITS_TSV]]. With a unit table from
# flow/power_units.tcl, the workload power is split by unit (logic and SRAM
# apart), with the clock tree, hold cells and the cells of no unit in rows
# of their own. Fails when a file is missing or an instance has no power.

import csv
import json
import sys

folder = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/hge_1g2"
units_file = sys.argv[2] if len(sys.argv) > 2 else None

report = json.load(open(f"{folder}/report.json"))
figures = report["figures"]
total_mw = figures["power_mw"]
clock_mw = figures["clock_power_mw"]

# Sign-off's own table of every instance, in watts
groups = {"hold buffers": 0.0, "clock balance buffers": 0.0, "spare cells": 0.0, "patch cells": 0.0}
counts = {name: 0 for name in groups}
with open(f"{folder}/power/instances.tsv") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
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
        groups[group] += float(row["total_w"]) * 1e3
        counts[group] += 1

print(f"{'part':24s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
print(f"{'total':24s} {'':>7s} {total_mw:8.2f} {100.0:6.1f}%")
print(f"{'clock':24s} {'':>7s} {clock_mw:8.2f} {100 * clock_mw / total_mw:6.1f}%")
for name, power in groups.items():
    print(f"{name:24s} {counts[name]:7d} {power:8.3f} {100 * power / total_mw:6.2f}%")

if units_file is None:
    sys.exit(0)

unit_of = {}
with open(units_file) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        unit_of[row["instance"]] = row["unit"]
if not unit_of:
    sys.exit(f"power_split: no instance in {units_file}")

# Instances in sign-off's table may carry the escapes of the layout's names
logic = {}
sram = {}
other = {"clock tree": 0.0, "hold cells": 0.0, "no unit": 0.0}
matched = 0
with open(f"{folder}/power/instances.tsv") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        name = row["instance"]
        power = float(row["total_w"]) * 1e3
        key = name if name in unit_of else name.replace("\\", "")
        unit = unit_of.get(key, unit_of.get(name.replace("[", "\\[").replace("]", "\\]")))
        if unit is not None:
            matched += 1
            if row["cell"].startswith("fakeram"):
                sram[unit] = sram.get(unit, 0.0) + power
            else:
                logic[unit] = logic.get(unit, 0.0) + power
        elif row["cell"].startswith("HB"):
            other["hold cells"] += power
        elif name.startswith(("clk", "clock_", "sram_clock", "delaybuf")) or "ICG" in row["cell"]:
            other["clock tree"] += power
        else:
            other["no unit"] += power
if matched == 0:
    sys.exit("power_split: no instance of the unit table is in sign-off's power table")

print()
print(f"{'unit':24s} {'logic mW':>9s} {'SRAM mW':>9s} {'share':>7s}")
for unit in sorted(set(logic) | set(sram)):
    both = logic.get(unit, 0.0) + sram.get(unit, 0.0)
    print(f"{unit:24s} {logic.get(unit, 0.0):9.2f} {sram.get(unit, 0.0):9.2f} {100 * both / total_mw:6.1f}%")
for name, power in other.items():
    print(f"{name:24s} {power:9.2f} {'':>9s} {100 * power / total_mw:6.1f}%")
summed = sum(logic.values()) + sum(sram.values()) + sum(other.values())
print(f"{'sum of instances':24s} {summed:9.2f} {'':>9s} {100 * summed / total_mw:6.1f}%")

# The power that the limits add for each SRAM on top of its Liberty power
# is in sign-off's total, not in its table of instances.
import tomllib
limits = tomllib.load(open("signoff/hge_1g2.limits.toml", "rb"))
macro_mw = limits["power"]["macro_mw"]["fakeram_256x64"]
macros = sum(1 for row in csv.DictReader(open(f"{folder}/power/instances.tsv"), delimiter="\t")
             if row["cell"].startswith("fakeram"))
added = macro_mw * macros
print(f"{'SRAM, limits':24s} {'':>9s} {added:9.2f} {100 * added / total_mw:6.1f}%   {macros} macros at {macro_mw} mW")
rest = total_mw - summed - added
print(f"{'left over':24s} {rest:9.2f} {'':>9s} {100 * rest / total_mw:6.1f}%")
if abs(rest) > 0.01 * total_mw:
    sys.exit(f"power_split: {rest:.2f} mW of sign-off's total is not accounted for")
