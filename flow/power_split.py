# ============================================================================
# power_split.py: hold buffer and clock cell shares of sign-off's power
# ============================================================================

import csv
import json
import sys

folder = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/hge"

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
