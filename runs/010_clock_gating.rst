.. ============================================================================
.. 010_clock_gating.rst: clock tree from the gating, hold cells, SRAM margin
.. ============================================================================

=========================================
Run 010: Clock tree from the gating
=========================================

This record covers the trials that decided the clock tree, hold repair and
scan order of release 1.1, and the flow run that followed them. The trials
ran the tree stage alone, at three or four threads, on one placement of the
frozen RTL, and are judged on the tree stage's estimated timing. The
release build itself is in run record "Release 1.1".

Where the spread arises
=======================

``make clock-spread`` groups the ``core_clk`` registers by the clock gate
above them and reports each group's arrivals. On the final layout of
release 1.0, with extracted parasitics, the 9,476 registers fall in 94 gate
groups and the 135 ungated registers::

    SS  min  252.1  mean  295.7  max  340.1  spread   88.0 ps
    FF  min  146.7  mean  171.9  max  203.5  spread   56.8 ps
    group means   259.6 to  328.3 ps, widest group   25.6 ps, median group    5.4 ps

The registers of one gate lie within a few ps of each other, and the widest
groups (``cull.c2``, ``cull.c3``, ``cull.read``, about 20 ps) are those whose
registers span 120 um and whose gate stands 15 to 25 um from their centroid.
The spread lies between the gates: their clock pins are reached at 137 to
232 ps, and the groups with three levels below the gate come early and
those with two come late. The tree builder's log shows the cause. It takes
the 94 gate clock pins as macro sinks, clusters them four to a buffer over
up to 84 um, and balances the branches with delay buffers from its own
model, while the ungated registers hang 11 levels deep::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 94 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 135 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.

Cloning the widest gates by region would narrow three groups by about 10 ps
and leave the 70 ps between groups, so it was not done. The tree stage's
estimate of each group's mean arrival follows the extracted one closely
enough to balance on: over the 95 groups, extracted = 0.842 x estimate +
15.0 ps, with 5.0 ps rms and 14.4 ps at most off the line. An estimate from
a fresh global route did no better (5.4 ps rms).

Trials
======

The table below gives each trial at the tree stage. Spread is the estimated
spread of the ``core_clk`` register arrivals at SS after the stage, setup
the stage's worst slack at SS after repair, and hold cells those that its
hold repair inserted. Scan gives the order of the chains: by arrival within
6 um columns (release 1.0), or by gate, leaf and FF arrival within columns
or strips of the width given. The first row's spread is that of the stock
tree before the SRAM clocks were hung. The hold cells are the counts that
the repair printed. The database of the last row held 1,965 hold cells
after the stage, 380 more than printed, and the release figures count the
database. The 380 were traced later (run record "Release 1.2"): the first
hold pass inserted them before it took one insertion back, and taking it
back set the resizer's printed count to zero, so the printed counts of every
row are lower bounds.

=================================== ========= ======== ========== ========== =======
Tree stage trial                    Spread ps Setup ps Hold cells Cell       Scan
=================================== ========= ======== ========== ========== =======
Release 1.0 flow                    85.2      +24.5    4,368      BUFx2      arrival
Builder, macro clusters of 20 um    62.9      n/a      n/a        n/a        n/a
Builder, one macro sink a cluster   crashed   n/a      n/a        n/a        n/a
Stock tree                          88.7      +21.5    1,790      HB4xp67    6 um
Every group to one arrival          80.5      +4.5     2,612      HB4xp67    6 um
Window, each group alone            41.0      +0.6     2,018      HB4xp67    12 um
Window, order of short paths kept   40.3      +5.6     1,585      HB4xp67    12 um
=================================== ========= ======== ========== ========== =======

The builder's own settings narrowed the spread only to 62.9 ps and raised
the mean arrival by 18 ps, and one macro sink a cluster
(``-macro_clustering_size 1``) stopped the builder with signal 11 in
``odb::dbTable<odb::_dbNet>::create``.

Balancing every group to the ungated registers' mean with delay buffers in
front of the gates brought the balance step to 34 ps, but the SRAM clock
buffers, hung on the tree afterwards, landed on the balanced branches with
up to 124 um of wire and undid it (80.5 ps after the stage). The step now
runs after the SRAM clocks are hung, and the SRAM hook-up no longer sees
the balance buffers. Even where it held, full balance cost hold cells, and
the same held for a window in which each group moved alone: the builder had
clocked the later stages of the cull and hash pipelines earlier than the
stages that feed them, and the short paths between the stages depended on
that skew. At the tree stage of the window trial, 417 of the 614 functional
endpoints behind hold cells that ran between two gates were in the cull
pipeline (201 from ``cull.c1`` to ``cull.c2`` alone). The last row keeps the
order of every pair of groups with five or more such paths and left 899
functional and 686 scan hold cells.

Hold cells and scan order
=========================

Three changes cut the hold cells independently of the clock:

- Hold repair uses the kit's delay cells, which the platform keeps out of
  repair with every ``xp`` cell. The repair picks the cell with the most
  hold delay for its area, ``HB4xp67``, and each chain then holds one cell,
  against 1.25 buffers a chain in release 1.0.
- Each scan chain is grouped by clock gate and leaf buffer within strips of
  12 um, in order of falling FF arrival. On the stock tree, ordering by
  gate and leaf within 6 um columns left 934 scan inputs short of hold
  against 1,263 for arrival alone; on a balanced tree, 933 in 12 um strips
  against 1,440 in 6 um columns and 724 in 18 um strips. No scan pair on one
  leaf ever missed.
- Scan inputs are repaired to a margin of 5 ps instead of 10. ``make
  scan-margin`` compares the tree stage's estimated hold slack with the
  extracted one at every register input. On release 1.0::

    scan  estimate under 20 ps    6128 pins, extracted minus estimate: min -11.16  1%  -4.32  5%  -1.96  median  -0.22
    other estimate under 20 ps    2706 pins, extracted minus estimate: min -21.94  1% -11.17  5%  -5.83  median   2.92

  The 5 ps margin covers 99% of the scan inputs near their limit, and the
  ECO stage's threshold swaps mend the rest. Functional inputs keep 10 ps.
  A fresh global route's estimate is no closer (1% quantiles -3.98 and
  -12.02 ps), so the route stage keeps the same margins.

SRAM hold margin
================

Both SDCs give the ten SRAM clock pins 18 ps of hold uncertainty, the clocks'
8 ps and 10 ps of margin for a view that has one typical hold figure for
every corner, and repeat the 30 ps setup uncertainty that a pin's figure
would otherwise replace. On the release 1.0 layout sign-off then read what
the specification predicted::

    fail hold/func/FF: -0.006311 ns (at least 0), load.write_data[28]_reg/QN to gather.bank[4].memory.memory/wd_in[28]; 30 of 19901 endpoints miss, by 0.06714 ns in all

so the margin reaches sign-off's timing, and the flow repairs to it.

Flow run
========

The flow then ran with these changes from the placement to the final
layout. The tree stage balanced the groups into the window 344.6 to 374.6
ps (estimated) with 83 delay buffers and one drive buffer, kept the order of
41 pairs of groups, and inserted 1,585 hold cells; the global route added
145. Detailed routing converged in four iterations with no violation. On
the extracted layout the spread read 54.9 ps at SS: one group of 32
registers, ``interp.plane[0]``, came 16.6 ps below the line that fits the
other groups' estimates, at 288.4 ps, while the latest register stayed at
343.3 ps. The ECO stage now trims the spread by threshold swaps on the
clock buffers below the earliest gate::

    eco: clock trim, round 0: core_clk registers at SS from 288.4 to 343.3 ps
    eco: clock trim, interp.plane\[0\].plane_gate.gate: 1 buffers swapped to a slower threshold
    eco: clock trim, round 1: core_clk registers at SS from 296.1 to 343.3 ps
    eco: clock trim, interp.plane\[0\].plane_gate.gate: 4 buffers swapped to a slower threshold
    eco: clock trim, round 2: core_clk registers at SS from 297.5 to 343.3 ps
    eco: clock trim, interp.plane\[2\].plane_gate.gate: 1 buffers swapped to a slower threshold
    eco: clock trim, round 3: core_clk registers at SS from 299.1 to 343.3 ps

The delayed groups' inputs had 38 ps of hold at FF and their outputs over
400 ps of setup at SS, so the trim cost no repair. The report stage then
read a spread of 44.2 ps at SS and 31.9 ps at FF, with setup +30.2 ps and
hold +3.0 ps at FF, and ``make hold-sinks`` counted 2,110 hold cells. The
release build of run record "Release 1.1" repeats this run from a clean
checkout.

Not tried: cloning the clock gates by region, and delay cells finer than a
``BUFx2`` for the balance. The figures of this record before the flow run
are tree-stage estimates.
