.. ============================================================================
.. 022_power_work_list.rst: where release 2.0's power goes, and what to change
.. ============================================================================

==========================================
Run 022: Power work list of release 2.0
==========================================

This record sets the RTL work of release 2.1. Every figure below was taken
on release 2.0's final build (commit ``84a1537``, the third full pass of run
record "Third full pass of hge_1g2", whose layout is the release's): the
final database, sign-off's extracted parasitics and its instance table of
the workload's power at TT. Figures that rest on the macro's typical-only
view, or on the limits' assumed macro power, are estimates.

Power by kind
=============

``make power-split`` splits sign-off's workload power by kind. Macro
clock-pin power is the ``clk`` pin's energy in the macro's Liberty (1.345 pJ
on each rising and each falling edge) times the edges at each macro's pin.
Register clock-pin power is each flip-flop's power in sign-off's own power
setup with every pin but the clock held still. The rows add up to
sign-off's total with a residual under 0.001 mW::

    kind                           cells       mW   share
    macro clock pins                  10   32.254   48.4%
    macro other and leakage           10    1.394    2.1%
    macro power of the limits         10   18.000   27.0%
    register clock pins             9732    2.707    4.1%
    register other                  9732    2.179    3.3%
    clock tree                      2193    4.577    6.9%
    logic                          39404    5.263    7.9%
    leakage                        51329    0.215    0.3%
    sum                                    66.589  100.0%
    sign-off total                         66.589

By unit, the gather holds 43.2 mW (25.8 mW of it the feature banks' clock
pins), the cull 12.5 mW, the interpolator 3.5 mW, the hash 2.3 mW, and the
tree and hold cells, which belong to no unit, 4.7 mW.

Enabled shares
==============

``make enable-shares`` runs the workload on the RTL and counts, at each
``core_clk`` edge from the first with both resets released, each macro's
``ce_in`` and each clock gate's enable. The load part runs to the edge that
takes the last load word before the first batch::

    macro                     cycles  enabled   share   load  enabled  stream  enabled   share
    cull.occ0                   6210      826   13.3%   2579      256    3631      570   15.7%
    cull.occ1                   6210      837   13.5%   2579      256    3631      581   16.0%
    gather.bank[0..7].memory    6210     2456   39.5%   2579      256    3631     2200   60.6%

The cull's stage gates are open in 2,310 cycles, the hash, interpolator
and gather output gates in 2,200, the load word gate in 2,568, all in the
load, and the 16 survivor queue entries' gates in 17 or 18 each.

``make gate-shares`` traces every flip-flop's clock to a gate or a port.
Of 9,682 flip-flops, 9,397 (97.1%) sit behind one of the 96 gates; 280 run
on the ``core_clk`` port's tree and 5 on ``cfg_clk``'s. By unit the share
runs from 91.4% (register port) to 99.5% (cull). The ungated ones are valid
bits, pointers, counters, the synchronizers and the one-hot select copies
of revision 2 (72 in the gather's oldest-slot select, 64 in the survivor
queue's head select, 16 bank read pointers), and their clock pins draw
0.41 mW.

Load, stream and idle
=====================

``make power-parts`` simulates the locked bench on the final netlist (the
kit's cell functions, the project's macro and gate models) and prices the
activity at TT on sign-off's extracted parasitics, with the limits' 18 mW
added to every window. The load part ends at the edge that takes the last
table word before the first batch, so the resolution writes fall in the
stream. The idle window is the quiet stretch of the case
``tests/cases/power/idle`` (tables loaded, resolutions written, no
candidate, ``out_ready`` high)::

    window         from ns     to ns cycles cells mW macros mW assumed mW total mW energy nJ nJ/sample
    workload         0.000  5199.573   6235   14.880    33.677     18.000   66.557   346.069    1.2584
    load             0.000  2171.319   2604    4.379    33.582     18.000   55.962   121.510    0.4419
    stream        2171.319  5199.573   3631   22.343    33.744     18.000   74.087   224.356    0.8158
    idle          6213.380  8052.687   2206    2.355    33.582     18.000   53.937    99.207         -

The whole workload comes to 346.07 nJ against sign-off's 346.23 nJ
(-0.05%), and load and stream add up to it within 0.06%. The macros draw
33.6 mW in every window, idle included, since their clocks run in every
cycle: with no traffic at all the block draws 53.9 mW, 81% of its workload
power. The macro's view times ``rd_out`` from ``clk`` only, which carries no
activity in OpenSTA, so the power run reads a run-time copy of the view in
which ``rd_out`` also follows ``ce_in`` by a combinational arc. Without it,
2,048 read data pins got no activity (0.11 mW).

Changes
=======

Each change considered is given in the table below with its saving on the
workload, its timing cost and its area. The saving of the macro gates is
the macros' clock-pin power times the share of cycles in which each macro
is not enabled. The timing cost is the enable's slack at the gate's clock
pin on RTL revision 3's placement (ideal clocks) and after its tree stage,
from ``make gate-enables``, against the slack at the same macro's
``ce_in``.

============================ ========== ======================================= ========== =====
Change                       Saving     Timing cost                             Area       Taken
============================ ========== ======================================= ========== =====
A gate on each macro's       21.2 mW    enable +88.4 ps at placement and        2.6 um2    yes
clock, enabled by ``ce_in``             +35.7 ps after the tree stage (worst,   (10 gates)
                                        FB0), against ``ce_in``'s +96.5 and
                                        +165.8 ps
Gates on the 280 ungated     < 0.41 mW  enables on the select copies' paths,    0.26 um2   no
flip-flops                              which revision 2 made to close 833 ps   a gate
SLVT to LVT where setup      < 0.1 mW   the grade's setup margin is 3.3 ps      none       no
has room                                on release 2.0
============================ ========== ======================================= ========== =====

The macro gates alone take the workload from 66.6 to about 45.4 mW, 236 nJ
or 0.86 nJ a sample, against the target of 0.90. Each of the other two
saves less than 1% of the total and costs timing where the grade has
little, so revision 3 of the RTL makes the macro gates alone. The tree
(4.6 mW) and the logic (5.3 mW) run as the workload needs them, and the
limits' 18 mW is a fixed allowance that no change of the block moves.

Checks seen failing
===================

Each power script stops with a message on a bad input, as run by hand
once: ``flow/power_split.py`` on a missing kinds table, on a table with one
row removed, on an unknown kind, on a copy of the limits with 3.8 mW a
macro (a residual of -20.0 mW) and on a missing unit table;
``flow/power_kinds.tcl`` on a missing sign-off folder;
``flow/gate_shares.tcl`` on a copy whose register clock comes from a NAND
gate; ``tests/power/enable_shares.py`` on an empty RTL folder and on a copy
whose bank enable is the write alone (the workload fails);
``flow/power_parts.sh`` on a missing database, on an idle case that
expects one sample too many (no BENCH PASS), on a dump scope that annotates
720 of 189,451 pins, and ``flow/power_table.py`` on a report with one
unparsed line. No failing copy of these runs is kept in the Makefile.

Not run
=======

The enabled counts come from the RTL alone, not from the netlist. The
timing costs were taken on revision 3's first placement and tree stage
(run record "First full pass of release 2.1"), not on release 2.0. The
macros' power rests on their typical-only view and on the limits' assumed
1.8 mW a macro, so every figure here is an estimate.
