#!/usr/bin/env python3
# ============================================================================
# enable_shares.py: enabled share of each macro and clock gate
# ============================================================================

import argparse
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def stop(message):
    sys.exit(f"enable_shares: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--build", default="build/enable_shares")
parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
parser.add_argument("--period", default="0.833")
arguments = parser.parse_args()
os.chdir(ROOT)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

if shutil.which("verilator") is None:
    stop("verilator is not installed")
rtl = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
if not rtl:
    stop(f"no RTL in {arguments.rtl}")
sources = rtl + sorted(glob.glob("tb/models/*.sv")) + [
    "tb/hge_tb_protocol.sv", "tb/hge_tb.sv",
    "tests/power/enable_counter.sv", "tests/power/enable_count_tb.sv"]
for source in sources:
    if not os.path.isfile(source):
        stop(f"missing {source}")

os.makedirs(arguments.build, exist_ok=True)
build_log = os.path.join(arguments.build, "build.log")
with open(build_log, "w") as log:
    built = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
         "--top-module", "enable_count_tb", "-Mdir", os.path.join(arguments.build, "obj")] + sources,
        stdout=log, stderr=subprocess.STDOUT)
if built.returncode != 0:
    stop(f"the bench did not build (see {build_log})")

run_log = os.path.join(arguments.build, "workload.log")
with open(run_log, "w") as log:
    try:
        ran = subprocess.run([os.path.join(arguments.build, "obj", "Venable_count_tb"),
                              "+test=workload", f"+period_ns={arguments.period}"],
                             stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        stop(f"the workload ran past 30 minutes (see {run_log})")
lines = [line.rstrip("\n") for line in open(run_log)]
verdicts = [line for line in lines if line.startswith("BENCH ")]
if ran.returncode != 0 or any(line.startswith("BENCH FAIL") for line in verdicts) or verdicts[-1:] != ["BENCH PASS"]:
    stop(f"the workload did not pass (exit {ran.returncode}, see {run_log})")

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

totals = None
rows = []
for line in lines:
    fields = line.split()
    if fields[:1] == ["ENABLE_CYCLES"] and len(fields) == 4:
        totals = [int(field) for field in fields[1:]]
    elif fields[:1] == ["ENABLE_COUNT"]:
        if len(fields) != 8:
            stop(f"unreadable line in {run_log}: {line}")
        kind, path, clock = fields[1:4]
        cycles, enabled, load_cycles, load_enabled = (int(field) for field in fields[4:])
        name = path.split(".dut.", 1)[-1].removesuffix(".enable_count")
        if cycles == 0:
            stop(f"{name} counted no clock cycle")
        rows.append((kind, name, clock, cycles, enabled, load_cycles, load_enabled))
if totals is None:
    stop(f"no cycle totals in {run_log}")
core_edges, core_cycles, load_cycles = totals
if load_cycles < 0:
    stop("no load word was taken before the first batch")
macros = [row for row in rows if row[0] == "macro"]
gates = [row for row in rows if row[0] == "gate"]
if not macros or not gates:
    stop(f"{len(macros)} macros and {len(gates)} clock gates counted in {run_log}")


def share(part, whole):
    return f"{100.0 * part / whole:6.1f}%" if whole else f"{'-':>7s}"


report = [
    f"Enabled cycles on the workload (RTL from {arguments.rtl}, +test=workload +period_ns={arguments.period})",
    "",
    f"core_clk cycles counted {core_cycles} of the run's {core_edges} rising edges, from the first edge with both",
    "resets high to the edge at which the run stops. The table load ends at the edge that takes the last load",
    f"word ahead of the first batch: {load_cycles} cycles of table load and {core_cycles - load_cycles} of stream.",
]
for title, group in (("macro", macros), ("clock gate", gates)):
    report += ["", f"{title:40s} {'clock':9s} {'cycles':>7s} {'enabled':>8s} {'share':>7s}"
                   f" {'load':>6s} {'enabled':>8s} {'share':>7s} {'stream':>7s} {'enabled':>8s} {'share':>7s}"]
    for _, name, clock, cycles, enabled, first_cycles, first_enabled in sorted(group, key=lambda row: row[1]):
        report.append(f"{name:40s} {clock:9s} {cycles:7d} {enabled:8d} {share(enabled, cycles)}"
                      f" {first_cycles:6d} {first_enabled:8d} {share(first_enabled, first_cycles)}"
                      f" {cycles - first_cycles:7d} {enabled - first_enabled:8d}"
                      f" {share(enabled - first_enabled, cycles - first_cycles)}")
report.append(f"  {len(macros)} macros, {len(gates)} clock gates")

with open(os.path.join(arguments.build, "enable_shares.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
