.. ============================================================================
.. 019_second_full_pass.rst: second full pass of the 1.2 GHz grade
.. ============================================================================

=====================================
Run 019: Second full pass of hge_1g2
=====================================

The second full pass took main at commit ``6f18e02`` (whose stage inputs are
those of ``8eaddca``) in build/flow, where every stage ran again since the
RTL had changed (``make grt``, then ``make final report views``), with the
three fixes of
run record "First full pass of hge_1g2": the Icarus form of the RTL, the
setup threshold swaps of the ECO stage, and the fill stage. Sign-off ran
with ``--record``, so that runs/signoff.csv gains the grade's row, and the
own checks followed.

Stages
======

The stage times are given in the table below. The second route ran beside
the metal route of release 1.3's rebuild (run record "Release 1.3 rebuilt
from its commit"), which peaked at 10.4 GB against this route's 24.1 GB.

============ ========= =========== ==================================================
Stage        Time s    Peak memory Result
============ ========= =========== ==================================================
synth        76.6      0.2 GB      same 9,682 flops as the first pass
place        144.5     1.3 GB      575 spare cells, their supplies connected
cts          456.8     1.9 GB      setup -12.4 ps after repair, at a scan input
grt          226.2     2.1 GB      overflow 0; setup -10.4 ps after repair
route        2,494.8   24.1 GB     0 router violations
fill         23.0      1.9 GB      no supply pin open
eco          88.7      2.7 GB      39 cells slower for hold, 6 faster for setup
report       88.2      2.9 GB      setup +6.9 ps, hold +3.1 ps at FF
============ ========= =========== ==================================================

The RTL gave the same flop count but another netlist, so the placement and
the tree differ from the first pass. The tree stage's worst setup endpoint
was a scan input (``hash.h3_xy_high[0]_reg/SI``, -12.4 ps), since the
cells' SI check has an unconditional arc that is timed at 833 ps in func,
and its link carries hold cells. The ECO stage began on the extracted
layout at -24.4 ps, with one endpoint below zero, and swapped six cells one
threshold faster, one a round on the one path below 3 ps each time, which
took the worst setup to +6.9 ps; that scan input ends at +15.9 ps::

    After 39 slower, 6 faster for setup, 0 clock and 0 faster threshold swaps
    setup slow  worst      6.9  tns        0.0
    hold  slow  worst     16.9  tns        0.0
    hold  fast  worst      3.1  tns        0.0

Clock spread
============

The trim stopped after six swaps, because the earliest group had no slower
threshold left, with the registers at SS from 283.6 to 340.2 ps::

    SS  min  283.6  mean  305.3  max  340.2  spread   56.6 ps
    cull.c1_gate.gate   257   311.1   318.7   340.2    18.4   135.5    15.6   127.8    29.1   7-7

The late end is the cull's C1 register group: one clock gate drives 257
registers over 135.5 um of height under seven levels of the tree, whose
arrivals spread 29.1 ps inside the group. The balance moves a group by its
mean, which lies inside the window, so its far leaves stay late, and the
trim can only slow the earliest group. The first pass's placement gave the
same group 11 ps less and a spread of 34.9 ps. The spread misses the
grade's 40 ps target, and ``make tree-check`` fails on it. The port-path
registers stay within +25.5 ps at SS and +14.4 ps at FF of the mean, inside
35 ps. Two causes are open to a fix: a group whose registers span most of
the core's height under one gate, which a gate for each half of the cull
would split, and a balance that judges a group by its mean alone.

The first was judged at the tree stage in a scratch tree, not on main: the
lane data of the skid, C0, C1 and C2 registers took a gate for lanes 0 and 1
(north) and one for lanes 2 and 3 (south), with the bench, the latency and
the four-state checks passing. Placed and built to the tree stage on the
same scripts, each half-group spread over at most 11.9 ps under three or
four levels, against 14.9 to 23.6 ps under six or seven, and the balance
window fell from 337.8 to 295.1 ps. The tree builder's ungated tree then
came out 52.4 ps wide (278.1 to 330.4 ps, 9 to 10 levels) against 23.5 ps
on the second pass, so the spread at the tree stage read 56.8 ps against
49.4 ps. The split answers the cull's share; the ungated tree needs the
balance to take its own spread in, which is the work that follows.

Sign-off
========

``signoff run signoff/hge_1g2.toml --record`` on this build::

    PASS  slack        36 of 36 items passed, 225 s
    PASS  drc          3 of 3 items passed, 478 s
    PASS  clocks       16 of 16 items passed, 566 s
    PASS  faults       6 of 6 items passed, 224 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hge_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the command passed in both modes at every corner, the six
planted faults that need no release among them (the four-state fault now
builds and is caught). The record check reads N/A, since this run wrote the
grade's figures to runs/signoff.csv; a later run compares with them. DRC
ran on the default draw of 73 windows (0 markers beyond the stock rules,
36,836 stock markers). Sign-off's clocks check holds the port-path registers
within 34.9 ps of the mean (port_skew_ns), inside its 41.7 ps.

The own checks then passed the floorplan check (pins and outline included)
and failed ``make tree-check`` on the spread (above), so ``make
own-checks`` stopped there; the checks after it were run one by one (below).
The block is therefore not signed off: the command passes, and one of the
project's own targets is missed.

Each of the remaining own checks exited 0 when run alone on this build: the
hold cells (1,952, at most 2,350), the SLVT share (19.4%), the scan shift
through all 16 chains and its rejection of two crossed chains, the latency
check, the four-state reset check, the bypass rate run, the two COUNT_HOLD
runs and the COUNT_HOLD mutants (9 of 9, and the mutated RTL rejected).

DRC draws
=========

The twenty further draws (``flow/drc_seeds.sh``, seeds 1 to 20, each
``signoff run --only drc --seed N`` with a folder of its own, two to six side
by side with three cores each) ran on this layout. Every draw passed with 0
markers beyond the stock rules. With the default draw of the sign-off run
they cover 267 of the die's 361 windows of 10 um::

    covered 267 of 361 windows
    drc_missing: 94 windows never drawn: 57 overlap an SRAM, 12 lie on the die's edge, 16 both, 9 elsewhere

Figures
=======

The figures of the second pass are set beside release 1.3 and the first
pass in the table below (sign-off's report unless named).

=================================== ============= ============= =============
Figure                              Release 1.3   First pass    Second pass
=================================== ============= ============= =============
Setup, func SS                      +31.1 ps      -7.8 ps       +6.9 ps
Hold, SS / FF                       +14.3 / +3.0  +14.4 / +1.5  +16.9 / +3.1
Worst SRAM-input hold at FF,        +3.7 ps       +3.5 ps       +3.3 ps
beyond the 10 ps margin
Mean arrival at SS                  315.5 ps      296.8 ps      305.3 ps
Spread at SS (make tree-check)      44.2 ps       34.9 ps       56.6 ps
Port-path registers from the mean   28.4 ps       25.6 ps       34.9 ps
Hold cells                          2,110         2,175         1,952
Placed cells (575 spare)            54,182        51,400        51,342
Cell area                           8,211.3 um2   8,118.4 um2   8,106.0 um2
Utilization                         46.2%         46.0%         45.9%
SLVT share                          19.1%         19.0%         19.4%
Power at TT, workload               55.58 mW      66.61 mW      66.68 mW
Workload energy (275 samples)       337.2 nJ      346.3 nJ      346.7 nJ
IR drop                             0.73%         0.86%         0.85%
=================================== ============= ============= =============

Leaf nets, measured afterwards
==============================

``flow/clock_leaves.tcl`` (``make clock-leaves``), written after this pass,
was run on this pass's databases, kept in a folder of their own: the tree
stage's database with placement estimates, and the final one with its
extraction. Between the two, each of the 1,126 leaf nets' earliest register
arrival at SS moved earlier by 23.6 to 45.7 ps, a range of 22.1 ps::

    leaf nets in both: 1126 (tree stage 1126, final 1126)
    earliest arrival moved from -45.7 to -23.6 ps, a range of 22.1 ps

So a balance judged on the tree stage's estimate cannot hold the spread to a
few ps; the final balance has to be made on the extracted layout. On the
final layout a leaf net's registers lay within about 1 ps of each other,
with one exception: ``cull.c1_present[3]_reg`` hung on a leaf buffer 56.6 um
away, at 340.2 ps, the latest register of all, against 330.8 ps for the
latest of any other leaf. The third pass's tree stage, which builds the
same tree from the same placement before it moves any register, counted 100
registers more than 20 um from their leaf buffer. Run record "Third full
pass of hge_1g2" takes up both.
