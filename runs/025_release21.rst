.. ============================================================================
.. 025_release21.rst: release 2.1 of the 1.2 GHz grade
.. ============================================================================

=========================
Run 025: Release 2.1
=========================

Release 2.1 is commit ``9a64828``: RTL revision 3 of the grade
``hge_1g2``, with a clock gate on every SRAM macro, in the outline and with
the pins of release 1.3. Its trial build is the first full pass of RTL
revision 3 (run record "First full pass of release 2.1"), whose stage
inputs equal the release commit's. On that build ``signoff run
signoff/hge_1g2.toml --record`` gave SIGNOFF PASS (29 checks) and wrote
runs/signoff.csv, and ``--release`` gave SIGNOFF PASS (30 checks, ten
faults caught, the record's 17 figures matched), before the release commit.

Release run
===========

``make signoff`` was run in a fresh clone of ``9a64828``, beside the locked
limits, with an empty build folder and an empty home folder, an empty
temporary folder made for the run, and the clone stayed on that commit
from start to end; no file came into it from elsewhere. No other detailed
route ran beside its route; ``bash .ci/run`` on another clone of the same
commit and the twenty further DRC draws of the trial's layout ran beside
it. The script's lines::

    start Sat Dec 26 17:07:14 UTC 2026 at 9a6482827f60ec06387a0c6133da78e716708ab1, HOME=(empty temporary folder, 0 entries), build: none
    make signoff exit 0 at Sat Dec 26 18:43:52 UTC 2026 at 9a6482827f60ec06387a0c6133da78e716708ab1
    signoff --release exit 1 at Sat Dec 26 19:00:56 UTC 2026 at 9a6482827f60ec06387a0c6133da78e716708ab1
    again Sat Dec 26 19:05:16 UTC 2026 at 9a6482827f60ec06387a0c6133da78e716708ab1, HOME=(empty temporary folder, 0 entries)
    signoff --release exit 0 at Sat Dec 26 19:17:26 UTC 2026 at 9a6482827f60ec06387a0c6133da78e716708ab1

The run took 1 hour 37 minutes to the end of ``make signoff``. ``git
status`` in the clone was empty at the end. ``bash .ci/run`` passed on a
clean clone of ``9a64828`` with an empty home folder in 689 s.

Build
=====

Every stage ran, and each database came out byte-equal to the trial's: the
synthesized netlist and the databases of the floorplan, power grid, scan,
placement, tree, global route, route, fill and ECO stages. The GDS equals
the trial's but for time stamps, and its digest is recorded in
``runs/release_2.1_gds.sha256``::

    d59e110e0cc365c82e96e16428c389bfbe89770feeefeb052b4008d70f465d07

The stage times are given in the table below.

============ ========= ===========
Stage        Time s    Peak memory
============ ========= ===========
synth        74.2      0.2 GB
place        130.4     1.3 GB
cts          449.6     1.9 GB
grt          257.3     2.1 GB
route        2,695.7   24.4 GB
fill         21.2      1.9 GB
eco          94.7      2.7 GB
report       74.7      2.9 GB
============ ========= ===========

Sign-off
========

The command's run inside ``make signoff`` (``build/signoff/hge_1g2``)::

    PASS  lock, size, structure, design, coverage, bench (16 of 16), equiv,
          crossings, grid, placement, mutants, macros, gatesim, lvs,
          parasitics, electrical, corners, slack (36 of 36), rtl, power,
          drc, routing, ir, exceptions, constrained, clocks (16 of 16), sdc,
          goals (9 of 9), faults (7 of 7), record (17 of 17)
    SIGNOFF PASS hge_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: bench_cycles_per_sample=9.05 bench_peak_cycles_per_sample=8 synth_cells=46505 die_area_um2=34908 core_area_um2=33312 cell_area_um2=8088.6 wire_length_um=3.6669e+05 power_mw=45.079 period_ns=0.833 setup_slack_ns=0.005545 hold_slack_ns=0.003057 timed_endpoints=50852 exceptions=5 excepted_endpoints=350 max_delays_ns=0.833

The goals check held the workload energy to its goal, as the project's
configuration states it::

    workload_energy_nj  234.39 (at most 247.5)
    utilisation_pct     45.873 (at most 48)

The lock check passed against the locked limits beside the clone, and the
record check matched the 17 figures that the trial wrote. Every own check
then passed, as on the trial: the floorplan check (15 of 15 items, the die
and all 720 pins equal to the pin table), the tree targets (spread 36.0 ps,
mean 289.8 ps, port-path registers within +11.2 ps at SS and +8.1 ps at
FF, 1,734 hold cells) and their failing copies, the SLVT share (18.8%), the
scan shift through all 16 chains and its rejection of two crossed chains,
the latency check, the four-state reset check, the bypass rate run, the two
COUNT_HOLD runs, the ``reset_load`` run and the COUNT_HOLD mutants (9 of 9,
and the mutated RTL rejected). ``make signoff`` exited 0.

Release bars
============

``signoff run signoff/hge_1g2.toml --release`` on that build, with the
same empty home folder (``build/signoff/release``), failed once, on the
mutant check's start, not on a mutant (CLONE stands for the clone's
folder)::

    ERROR mutants      0 of 1 items passed, 70 s
            error run: the bench did not start: prlimit: failed to execute CLONE/build/signoff/release/mutants/bench0/test=brick.sh: Text file busy
    PASS  faults       10 of 10 items passed, 220 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL hge_1g2 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

"Text file busy" is the system's refusal to run a file that is still open
for writing: the command wrote its own launch script for the run and
started it before the file was closed, while eight cores of DRC draws and
the command's other checks ran beside it. No file of the project or of the
build took part, and the trial's release run and the trial's mutant check
had passed on the same build. The command was run once more on the same
build, unchanged, with a new empty home folder::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 114 s
    PASS  faults       10 of 10 items passed, 213 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hge_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ten planted faults were caught as on the trial: the SRAM model's OR
write, a hash issue into full queues, resolutions lost across a core reset,
an unsynchronized request, an added gather return stage, an unreset tail
flag, SRAM enables held low by the flush (caught by test=reset_load), and
the three planted only at a release (two crossed scan chains, a mirrored
feature bank, every LVT cell made SLVT). signoff/pending is empty.

The ``reset_load`` run was also run once on the release's final netlist,
in the zero-delay gate-level simulation that ``make power-parts`` builds
(kit cell functions, the project's macro and gate models), and passed with
66 samples checked in 10,977 cycles. It is not part of any check.

DRC draws
=========

The twenty further draws (``flow/drc_seeds.sh``, seeds 1 to 20, each
``signoff run --only drc --seed N`` with a folder of its own) ran on the
trial's layout, whose GDS equals the release's but for time stamps, two
side by side with four cores each, and seeds 19 and 20 in a second run of
the script with three cores each. Every draw passed with 0 markers beyond
the stock rules (37,453 to 39,690 stock markers each). With the trial's
default draw they cover 271 of the die's 361 windows of 10 um;
``flow/drc_missing.py`` classes the others::

    covered 271 of 361 windows
    drc_missing: 90 windows never drawn: 54 overlap an SRAM, 12 lie on the die's edge, 14 both, 10 elsewhere

No rule check of sign-off ran on those 90 windows; the router's own check
in the route stage (0 violations) is the only one there. Sign-off reads an
SRAM as a black box of its LEF pins.

Before and after
================

Release 2.0 (commit ``84a1537``, run record "Release 2.0") against release
2.1, from sign-off's report unless named. Power is at TT on the workload;
the split by kind is ``make power-split`` and the load, stream and idle
figures are ``make power-parts``, on each release's final layout. Every
power figure carries the limits' assumed 1.8 mW a macro and is an
estimate.

=========================================== ================= =================
Figure                                      Release 2.0       Release 2.1
=========================================== ================= =================
Setup at SS, func                           +3.3 ps           +5.5 ps
Hold at SS / FF                             +18.0 / +3.1 ps   +9.3 / +3.1 ps
Worst SRAM-input hold at FF, beyond the     +3.1 ps (FB4      +7.6 ps (OCC1
10 ps margin (flow/pins.tcl, estimate)      ``addr_in``)      ``wd_in``)
Spread / mean insertion at SS               36.0 / 305.3 ps   36.0 / 289.8 ps
(make tree-check)
Hold cells (make tree-check)                1,943             1,734
Placed cells (575 spare)                    51,329            51,093
Cell area                                   8,104.3 um2       8,088.6 um2
Utilization                                 45.9%             45.9%
SLVT share (flow/check_vt.tcl)              19.1%             18.8%
Workload power                              66.59 mW          45.08 mW
Workload energy, a sample (275 samples)     1.259 nJ          0.852 nJ
Macro clock pins                            32.25 mW          11.03 mW
Macros' other power and leakage             1.39 mW           1.38 mW
Limits' assumed macro power                 18.00 mW          18.00 mW
Register clock pins / other                 2.71 / 2.18 mW    2.71 / 2.20 mW
Clock tree                                  4.58 mW           4.31 mW
Logic                                       5.26 mW           5.25 mW
Leakage (standard cells)                    0.22 mW           0.20 mW
Table load / stream energy                  121.5 / 224.4 nJ  57.8 / 176.3 nJ
Idle power                                  53.9 mW           21.4 mW
IR drop                                     0.85%             0.60%
Cycles a sample, peak / sustained (bench)   8.00 / 9.05       8.00 / 9.05
=========================================== ================= =================

Not run
=======

``make release13`` was not run for this release (run record "Release 1.3
rebuilt from its commit" is its last run); ``make release20`` ran once
before it (run record "Release 2.0 rebuilt from its commit"). The macros'
timing, power and IR figures rest on their typical-only view and the
limits' assumed power, and are estimates.
