#!/usr/bin/env python3
# ============================================================================
# mutants.py: mutants of the COUNT_HOLD logic against the bench
# ============================================================================
#
# Sign-off draws its mutants at random, and none of its draws falls in the
# few lines that CONTROL.COUNT_HOLD added to the register block. Each mutant
# below changes one of those lines in a copy of the RTL; the bench is built
# with it and runs hold, hold_reset, control and registers. A mutant passes
# this check only when at least one run fails. The unchanged RTL is run
# first and must pass every run, so the check is seen to fail on a bad
# input too (--keep-rtl NAME runs one mutant as if it were the RTL).

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "hge_regs.sv")
RUNS = ("hold", "hold_reset", "control", "registers")

MUTANTS = {
    "hold_ignored": ("(count_event[i] & ~count_hold)", "(count_event[i])"),
    "hold_always": ("(count_event[i] & ~count_hold)", "(count_event[i] & 1'b0)"),
    "hold_skips_samples": ("(count_event[i] & ~count_hold)", "(count_event[i] & ~(count_hold & (i != 2)))"),
    "enable_without_reset": (".enable      (reset | (count_event[i] & ~count_hold)),",
                             ".enable      ((count_event[i] & ~count_hold)),"),
    "hold_from_bit0": ("count_hold <= write_data[1];", "count_hold <= write_data[0];"),
    "hold_reset_one": ("            count_hold <= 1'b0;", "            count_hold <= 1'b1;"),
    "hold_any_write": ("end else if (control_write) begin\n            count_hold",
                       "end else if (write_access) begin\n            count_hold"),
    "hold_not_read": ("{30'd0, count_hold, cull_bypass}", "{31'd0, cull_bypass}"),
    "hold_read_bit0": ("{30'd0, count_hold, cull_bypass}", "{30'd0, cull_bypass, count_hold}"),
}


def run_bench(rtl_dir, build):
    rtl = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".sv"))
    failed = []
    for test in RUNS:
        result = subprocess.run(["make", "-s", "-C", ROOT, "bench-one", "TEST=" + test,
                                 "BENCH_BUILD=" + build, "BENCH_RTL=" + " ".join(rtl)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            failed.append(test)
            if not os.path.exists(os.path.join(build, test + ".log")):
                raise SystemExit("hold mutants: the bench did not run for %s:\n%s" % (test, result.stdout[-2000:]))
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "hold_mutants"))
    parser.add_argument("--keep-rtl", default=None)
    arguments = parser.parse_args()
    with open(SOURCE) as stream:
        original = stream.read()

    def rtl_with(change):
        directory = os.path.join(arguments.build, "rtl")
        shutil.rmtree(directory, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), directory)
        if change is not None:
            old, new = change
            if original.count(old) != 1:
                raise SystemExit("hold mutants: the text %r is not in the RTL once" % old)
            with open(os.path.join(directory, "hge_regs.sv"), "w") as stream:
                stream.write(original.replace(old, new))
        return directory

    base = None if arguments.keep_rtl is None else MUTANTS[arguments.keep_rtl]
    failed = run_bench(rtl_with(base), os.path.join(arguments.build, "rtl_bench"))
    if failed:
        print("hold mutants: FAIL the RTL fails %s" % ", ".join(failed))
        return 1
    print("hold mutants: the RTL passes %s" % ", ".join(RUNS))

    survivors = []
    for name, change in MUTANTS.items():
        failed = run_bench(rtl_with(change), os.path.join(arguments.build, name))
        print("hold mutants: %-22s %s" % (name, "caught by " + ", ".join(failed) if failed else "SURVIVED"))
        if not failed:
            survivors.append(name)
    if survivors:
        print("hold mutants: FAIL %d of %d survived" % (len(survivors), len(MUTANTS)))
        return 1
    print("hold mutants: PASS %d of %d caught" % (len(MUTANTS), len(MUTANTS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
