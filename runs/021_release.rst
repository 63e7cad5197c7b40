.. ============================================================================
.. 021_release.rst: release 2.0, the 1.2 GHz grade hge_1g2
.. ============================================================================

====================
Run 021: Release 2.0
====================

Release 2.0 is the grade ``hge_1g2`` at a ``core_clk`` period of 833 ps, in
the outline and with the pins of release 1.3, at commit ``84a1537``. Its
trial build is the third full pass (run record "Third full pass of
hge_1g2"), which renewed runs/signoff.csv with ``--record`` and passed the
release bars, with nothing changed after it.

``make signoff`` was run in a fresh clone of ``84a1537``, beside the locked
limits, with an empty build folder and an empty home folder, and the clone
stayed on that commit from start to end; no file came into it from
elsewhere. No other detailed route ran beside its route; the twenty
further DRC draws of the trial's layout ran beside it. The script's
lines follow, with the home folder, an empty temporary folder made for the
run, named by what it was::

    start Sat Dec 26 12:05:14 UTC 2026 at 84a1537662554fe719bd24a8aba6ff96ce8ce2ee, HOME=(empty temporary folder, 0 entries), build: none
    make signoff exit 0 at Sat Dec 26 13:45:25 UTC 2026 at 84a1537662554fe719bd24a8aba6ff96ce8ce2ee
    signoff --release exit 0 at Sat Dec 26 13:56:42 UTC 2026 at 84a1537662554fe719bd24a8aba6ff96ce8ce2ee

The run took 1 hour 40 minutes to the end of ``make signoff`` and 11
minutes more for the release bars. ``git status`` in the clone was empty at
the end.

Build
=====

Every stage ran, and each database came out byte-equal to the trial's: the
synthesized netlist and the databases of the floorplan, power grid, scan,
placement, tree, global route, route, fill and ECO stages. The GDS equals
the trial's but for time stamps, and its digest is recorded in
``runs/release_2.0_gds.sha256``::

    b3606d70db43f6d4bf70edc39ae5ebd874f3c0cccf6fa7d086d1fe0dc4d190d4

The stage times are given in the table below.

============ ========= ===========
Stage        Time s    Peak memory
============ ========= ===========
synth        83.6      0.2 GB
place        164.0     1.3 GB
cts          467.3     1.9 GB
grt          264.4     2.1 GB
route        2,825.0   24.0 GB
fill         24.3      1.9 GB
eco          84.3      2.7 GB
report       92.1      2.9 GB
============ ========= ===========

Sign-off
========

The command's run inside ``make signoff`` (``build/signoff/hge_1g2``)::

    PASS  lock, size, structure, design, coverage, bench, equiv, crossings,
          placement, grid, mutants, macros, gatesim, lvs, electrical,
          parasitics, corners, slack (36 of 36), rtl, power, drc, ir,
          routing, clocks (16 of 16), exceptions, constrained, sdc, goals,
          faults (6 of 6), record (17 of 17)
    SIGNOFF PASS hge_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: bench_cycles_per_sample=9.05 bench_peak_cycles_per_sample=8 synth_cells=46415 die_area_um2=34908 core_area_um2=33312 cell_area_um2=8104.3 wire_length_um=3.6071e+05 power_mw=66.589 period_ns=0.833 setup_slack_ns=0.003349 hold_slack_ns=0.003053 timed_endpoints=50822 exceptions=5 excepted_endpoints=350 max_delays_ns=0.833

The lock check passed against the locked limits beside the clone, and the
record check matched the 17 figures that the trial wrote. Every own check
then passed, as on the trial: the floorplan check (15 of 15 items, the die
and all 720 pins equal to the pin table), the tree targets (spread 36.0 ps,
mean 305.3 ps, port-path registers within +22.2 ps at SS and +12.4 ps at
FF, 1,943 hold cells) and their failing copies, the SLVT share (19.1%), the
scan shift through all 16 chains and its rejection of two crossed chains,
the latency check, the four-state reset check, the bypass rate run, the two
COUNT_HOLD runs and the COUNT_HOLD mutants (9 of 9, and the mutated RTL
rejected). ``make signoff`` exited 0.

Release bars
============

``signoff run signoff/hge_1g2.toml --release`` on that build, with the same
empty home folder (``build/signoff/release``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 205 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hge_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The nine planted faults were caught as on the trial: the SRAM model's OR
write, a hash issue into full queues, resolutions lost across a core reset,
an unsynchronized request, an added gather return stage, an unreset tail
flag, and the three planted only at a release (two crossed scan chains, a
mirrored feature bank, every LVT cell made SLVT). Nothing was changed
between the trial's release run and this one. signoff/pending is empty.

DRC draws
=========

The twenty further draws (``flow/drc_seeds.sh``, seeds 1 to 20, each
``signoff run --only drc --seed N`` with a folder of its own, two side by
side with four cores each) ran on the trial's layout, whose GDS equals the
release's but for time stamps. Every draw passed with 0 markers beyond the
stock rules (36,911 to 39,895 stock markers each). With the trial's default
draw they cover 268 of the die's 361 windows of 10 um; ``flow/drc_missing.py``
classes the others::

    covered 268 of 361 windows
    drc_missing: 93 windows never drawn: 56 overlap an SRAM, 12 lie on the die's edge, 16 both, 9 elsewhere

Each draw checks a fifth of the die's windows (73), chosen by its seed, so
21 draws reach 268 distinct windows and leave 93 that no draw chose; the
SRAM and edge windows were not excluded by anything of the project's. No
rule check of sign-off ran on those 93 windows; the router's own check
in the route stage (0 violations) is the only one there. Sign-off reads an
SRAM as a black box of its LEF pins.

Before and after
================

Release 1.3 (commit ``a4bb958``, run record "Release 1.3") against release
2.0, from sign-off's report unless named.

=========================================== ================= =================
Figure                                      Release 1.3       Release 2.0
=========================================== ================= =================
core_clk period                             1,000 ps          833 ps
Setup at SS, func                           +31.1 ps          +3.3 ps
Hold at SS / FF                             +14.3 / +3.0 ps   +18.0 / +3.1 ps
Worst SRAM-input hold at FF, beyond the     +3.7 ps           +3.1 ps
10 ps margin (flow/pins.tcl, estimate)
Spread / mean insertion at SS               44.2 / 315.5 ps   36.0 / 305.3 ps
(make tree-check)
Hold cells (make tree-check)                2,110             1,943
Placed cells (575 spare)                    54,182            51,329
Cell area                                   8,211.3 um2       8,104.3 um2
Utilization                                 46.2%             45.9%
SLVT share (flow/check_vt.tcl)              19.1%             19.1%
Workload power at TT                        55.58 mW          66.59 mW
Energy per sample (275-sample workload)     1.226 nJ          1.259 nJ
Cycles a sample, peak / sustained           8.00 / 9.05       8.00 / 9.05
Samples a second, peak / sustained          125 M / 110 M     150 M / 133 M
IR drop                                     0.73%             0.85%
=========================================== ================= =================

Every target of the grade is met (README, the table of targets). Power, IR
drop and SRAM timing rest on the SRAM's typical-only view and its assumed
1.8 mW a macro, and are estimates. Not checked: the DRC windows that no draw
covered (above), and the kit has no antenna rules.
