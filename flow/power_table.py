# ============================================================================
# power_table.py: energy of each power window from the typical-corner reports
# ============================================================================

# Usage: power_table.py FOLDER NETLIST WORKLOAD_LOG TABLE DATABASE SPEF.
# Reads FOLDER/windows.tsv and the reports in FOLDER/reports.

import csv
import re
import sys
import tomllib

LIMITS = "signoff/hge_1g2.limits.toml"
ANNOTATED_MIN = 0.95
SUM_TOLERANCE = 0.005
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?[0-9.]+e[-+][0-9]+)"


def fail(message):
    sys.exit(f"power_table: FAIL {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def annotated_share(path):
    counts = {}
    for line in read(path):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            fail(f"unparsed line in {path}: {line!r}")
        counts[match[1]] = int(match[2])
    if "vcd" not in counts:
        fail(f"no pin annotated from a dump in {path}")
    return counts["vcd"], sum(counts.values())


def origins(path):
    """Pins by the origin of the activity that their power uses."""
    counts = {}
    for line in read(path):
        match = re.fullmatch(r"(\w+) (\d+)", line)
        if not match:
            fail(f"unparsed line in {path}: {line!r}")
        counts[match[1]] = int(match[2])
    if not counts:
        fail(f"no pin in {path}")
    return counts


def power_groups(path):
    """Total power of each group of report_power, in mW."""
    groups = {}
    for line in read(path):
        if not line.strip() or re.fullmatch(r"-+", line):
            continue
        if re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", line):
            continue
        if re.fullmatch(r"\s+Power\s+Power\s+Power\s+Power \(Watts\)", line):
            continue
        if re.fullmatch(r"\s+[0-9.]+%\s+[0-9.]+%\s+[0-9.]+%", line):
            continue
        match = re.fullmatch(rf"(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[0-9.]+%", line)
        if not match or match[1] not in GROUPS:
            fail(f"unparsed line in {path}: {line!r}")
        groups[match[1]] = float(match[5]) * 1e3
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"no {', '.join(missing)} row in {path}")
    summed = sum(power for group, power in groups.items() if group != "Total")
    if abs(summed - groups["Total"]) > 1e-3 * groups["Total"]:
        fail(f"the groups of {path} add up to {summed:.4f} mW, not to its total {groups['Total']:.4f} mW")
    return groups


def main():
    if len(sys.argv) != 7:
        fail("usage: power_table.py FOLDER NETLIST WORKLOAD_LOG TABLE DATABASE SPEF")
    folder, netlist, workload_log, table, database, spef = sys.argv[1:]

    # Samples of the workload
    samples = None
    for line in read(workload_log):
        match = re.match(r"hge_tb: test workload, (\d+) samples checked", line)
        if match:
            samples = int(match[1])
    if not samples:
        fail(f"no sample count in {workload_log}")

    # Power that the limits add for each macro on top of its Liberty power
    try:
        with open(LIMITS, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no [power] macro_mw in {LIMITS}: {error}")
    text = "\n".join(read(netlist))
    macros = {name: len(re.findall(rf"^\s*{name}\s", text, re.MULTILINE)) for name in macro_mw}
    assumed_mw = sum(macro_mw[name] * count for name, count in macros.items())
    if not any(macros.values()):
        fail(f"no instance of {', '.join(macro_mw)} in {netlist}")

    rows = []
    for window in csv.DictReader(read(f"{folder}/windows.tsv"), delimiter="\t"):
        name = window["window"]
        annotated, pins = annotated_share(f"{folder}/reports/{name}.annotation")
        if annotated < ANNOTATED_MIN * pins:
            fail(f"{name}: {annotated} of {pins} pins annotated from {window['vcd']}, "
                 f"under {ANNOTATED_MIN:.0%}")
        used = origins(f"{folder}/reports/{name}.origins")
        leaf_pins = sum(used.values())
        if used.get("vcd", 0) < ANNOTATED_MIN * leaf_pins:
            fail(f"{name}: the power of {used.get('vcd', 0)} of {leaf_pins} cell pins uses activity from "
                 f"{window['vcd']}, under {ANNOTATED_MIN:.0%}")
        groups = power_groups(f"{folder}/reports/{name}.power")
        start = int(window["from_ps"]) / 1e3
        stop = int(window["to_ps"]) / 1e3
        length = stop - start
        if length <= 0:
            fail(f"{name}: empty window")
        cells = groups["Total"] - groups["Macro"]
        total = groups["Total"] + assumed_mw
        rows.append(dict(name=name, start=start, stop=stop, length=length, cycles=int(window["cycles"]),
                         cells=cells, macros=groups["Macro"], assumed=assumed_mw, total=total,
                         energy=total * length / 1e3, annotated=annotated, pins=pins,
                         used=used, leaf_pins=leaf_pins))
    by_name = {row["name"]: row for row in rows}
    for name in ("workload", "load", "stream", "idle"):
        if name not in by_name:
            fail(f"no {name} window in {folder}/windows.tsv")

    # Parts against the whole
    whole = by_name["workload"]
    load = by_name["load"]
    stream = by_name["stream"]
    parts_length = load["length"] + stream["length"]
    parts_cycles = load["cycles"] + stream["cycles"]
    parts_energy = load["energy"] + stream["energy"]
    if abs(parts_length - whole["length"]) > 1e-6 or parts_cycles != whole["cycles"]:
        fail(f"the parts last {parts_length:.3f} ns and {parts_cycles} cycles, "
             f"the workload {whole['length']:.3f} ns and {whole['cycles']} cycles")
    difference = parts_energy / whole["energy"] - 1
    if abs(difference) > SUM_TOLERANCE:
        fail(f"load and stream give {parts_energy:.3f} nJ, {difference:+.2%} from the workload's "
             f"{whole['energy']:.3f} nJ")

    names = ", ".join(f"{count} {name}" for name, count in macros.items())
    lines = [
        "Typical-corner power of hge by window (ASAP7 TT Liberty, extracted parasitics)",
        "",
        f"Database:       {database}",
        f"Parasitics:     {spef}",
        f"Assumed macros: {assumed_mw:.3f} mW for {names}, added to every window",
        f"Samples:        {samples} in the workload",
        "",
        "Power and energy",
        "",
        "The load part runs from the start of the run to the core_clk edge that takes the last table word",
        "before the first batch, and the stream part from there to the end. The idle window is the longest",
        "stretch of the idle case without a change at a stimulus port or at cfg_ack.",
        "",
        f"{'window':12s} {'from ns':>9s} {'to ns':>9s} {'length ns':>9s} {'cycles':>6s} {'cells mW':>8s} "
        f"{'macros mW':>9s} {'assumed mW':>10s} {'total mW':>8s} {'energy nJ':>9s} {'nJ/sample':>9s}",
    ]
    for row in rows:
        per_sample = f"{row['energy'] / samples:9.4f}" if row["name"] != "idle" else f"{'-':>9s}"
        lines.append(
            f"{row['name']:12s} {row['start']:9.3f} {row['stop']:9.3f} {row['length']:9.3f} {row['cycles']:6d} "
            f"{row['cells']:8.3f} {row['macros']:9.3f} {row['assumed']:10.3f} {row['total']:8.3f} "
            f"{row['energy']:9.3f} {per_sample}")
    lines.append(
        f"{'load+stream':12s} {'':>9s} {'':>9s} {parts_length:9.3f} {parts_cycles:6d} {'':>8s} {'':>9s} "
        f"{'':>10s} {'':>8s} {parts_energy:9.3f} {parts_energy / samples:9.4f}")
    lines += [
        "",
        f"Load and stream add up to the workload's energy within {difference:+.3%}.",
        "",
        "Activity (pins annotated from the dump, cell pins whose power uses it, and the others)",
        "",
        f"{'window':12s} {'annotated':>15s} {'share':>6s} {'in use':>15s} {'share':>6s} {'clock default':>13s} "
        f"{'other':>5s}",
    ]
    for row in rows:
        used = row["used"]
        in_use = used.get("vcd", 0)
        clock = used.get("clock", 0)
        lines.append(
            f"{row['name']:12s} {row['annotated']:7d}/{row['pins']:<7d} {100 * row['annotated'] / row['pins']:5.1f}% "
            f"{in_use:7d}/{row['leaf_pins']:<7d} {100 * in_use / row['leaf_pins']:5.1f}% {clock:13d} "
            f"{row['leaf_pins'] - in_use - clock:5d}")
    lines.append("")

    with open(table, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines), end="")


main()
