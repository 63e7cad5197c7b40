.. ============================================================================
.. 016_work_list.rst: what fails at 833 ps, and the RTL that answers it
.. ============================================================================

=============================
Run 016: Work list at 833 ps
=============================

This record sets the RTL work of the 1.2 GHz grade ``hge_1g2``. The failing
paths were taken two ways: release 1.3's final layout timed at 833 ps, and
the RTL of release 1.3 synthesized and placed afresh at 833 ps with the
grade's constraints. Revision 2 of the RTL was then placed the same way.
``flow/worklist.tcl`` (``make worklist``) lists every setup endpoint below a
slack at SS with what its worst path is made of: logic gates, buffers and
inverters, and wire, in ps after the launch, and the largest fanout on the
path. Its stage file gives one line for each start unit and end register.

Release 1.3 at 833 ps
=====================

Release 1.3's final database and its extracted parasitics (the release
build of run record "Release 1.3"), with the grade's functional SDC and
clocks propagated, static timing only::

    worklist: 247 endpoints below 0.0 ps at SS written to build/wl_r13/worklist.txt

The worst stages are given in the table below.

=========================================== ======== ==== ======== ========= ======= ======
Stage (start unit, end register)            Worst ps Ends Logic ps Buffer ps Wire ps Fanout
=========================================== ======== ==== ======== ========= ======= ======
gather, interp.read_entry                   -129.3   19   137.5    579.4     64.3    32
hash, hash.h5_z_high                        -125.9   28   601.9    150.0     21.8    32
cull, cull.c1_candidate                     -117.7   4    441.5    254.0     55.8    32
hash, hash.h5_z_low                         -115.9   24   564.9    179.2     52.5    33
hash, hash.h1_scale_low                     -110.5   28   689.5    0.0       17.7    5
hash, hash.h1_scale_high                    -99.4    16   675.0    0.0       20.5    7
gather, interp.read_weight                  -83.4    15   139.6    497.0     96.2    32
compact, hash.h0_position                   -77.8    15   229.7    380.5     36.9    32
register port reset, regs.level             -72.8    8    87.6     577.0     37.6    32
gather, feature bank address                -71.6    10   106.2    442.3     78.4    26
hash, hash.h3_xy_low                        -58.7    5    630.2    56.1      14.0    13
compact, hash.h0_tag                        -57.5    10   210.0    380.5     42.2    32
=========================================== ======== ==== ======== ========= ======= ======

Two kinds of stage fail. In the first, a 2- or 3-bit pointer reaches a wide
select through six to eight buffers: the corner-column read (246 bits), the
survivor queue's head (62 bits), the bank addresses (eight banks up to
100 um apart) and the register port reset. In the second, a hash product
carries 565 to 690 ps of logic. Both were repaired for 1,000 ps, not 833.

The RTL of release 1.3, placed at 833 ps
========================================

``make place`` in an empty folder with ``CLOCK_PERIOD_PS=833`` and the
grade's SDC (scan flops, clock gates, 5% OCV and 30 ps uncertainty in,
ideal clocks), then ``make cts``::

    worst_setup_slack_ps  2.1
    cells                 49537
    cell_area_um2         7550.1
    utilization_pct       44.26
    cells_SL              10202 (20.6%)

    Before repair
    setup slow  worst   -164.7  tns    -4256.6
    After repair
    setup slow  worst      1.5  tns        0.0
    hold  fast  worst      2.0  tns        0.0
    core_clk mean register arrival slow   381.2 ps

The placement repair sizes and buffers the same trees for 833 ps and the
period is met on estimated wires, at almost the area of release 1.1's
placement at 1,000 ps (49,317 cells, 7,532.2 um2). Within 42 ps of the
period (5%) at placement lie the corner-column read (+2.1 ps, 51
endpoints, 482 ps of buffering), the bank addresses (+3.2 ps, 460 ps of
buffering), the hash products (+2.7 to +7.8 ps, 526 to 578 ps of logic),
the survivor queue's head (+25.2 ps, 424 ps of buffering), the register
port reset (+21.1 ps, 540 ps of buffering) and the cull's coarse select
(+20.5 ps).

Changes
=======

Each change answers a stage that fanout buffering binds, and none changes a
cycle count. Their flops carry a keep attribute, which ``flow/synth.tcl``
passes from the wires to the flops, since synthesis merges registers with
equal inputs.

================================ ============================================ ==========================
Stage                            Change                                       Flops added
================================ ============================================ ==========================
corner-column read (gather to    nine one-hot copies of the oldest slot, one  72 in place of 3
interpolator)                    for each corner column's 29 bits, one for
                                 the tag
feature bank address             a copy of the queue read pointer for each    16 in place of 2
                                 bank
survivor queue head (compact to  four one-hot copies of the head, one for     64 in place of 4
hash)                            each 16-bit quarter of the sample
================================ ============================================ ==========================

The 147 added flops take 53.6 um2 (SDFHx1, 0.3645 um2 each). A first form
with binary copies of the pointers (56 flops) left the corner-column read at
+5.9 ps with 537 ps of buffering, since each bit of a binary pointer still
drives every level of an 8:1 select, so the copies became one-hot.

The hash products stay as they are: at placement each holds 514 to 660 ps
of logic with at most 156 ps of buffering, within the stage budget of about
650 ps, and a split would add a stage ahead of the issue point. The register
port reset and the cull's coarse select stay too, at +20 ps or more.

Revision 2 placed
=================

Same commands on revision 2, with the spare clusters in (575 cells,
71.1 um2)::

    worst_setup_slack_ps  1.8
    cells                 46992
    cell_area_um2         7488.8
    utilization_pct       44.07
    cells_SL              7881 (16.8%)

    Before repair
    setup slow  worst    -95.6  tns    -1390.6
    After repair
    setup slow  worst     11.0  tns        0.0
    hold  slow  worst     10.9  tns        0.0
    hold  fast  worst      2.7  tns        0.0
    core_clk mean register arrival slow   380.2 ps

Without the spares the placement holds 46,417 cells and 7,417.7 um2, 3,120
cells and 132.4 um2 fewer than the RTL of release 1.3: the copies cost less
than the buffer trees that they replace. The only stages within 30 ps of the
period at placement are the hash products (+1.8 to +21.6 ps). After the tree
stage the block holds 51,317 cells (575 spare) and 8,100.3 um2, 45.9%.

========================== ============ ============ ============
Figure                     1.3 RTL      Revision 2   Budget
========================== ============ ============ ============
Placed slack, ideal clocks +2.1 ps      +1.8 ps      -42 ps
Tree stage, after repair   +1.5 ps      +11.0 ps     0
Placed cells (no spares)   49,537       46,417
Placed cell area           7,550.1 um2  7,417.7 um2
Tree stage cell area       8,184.1 um2  8,100.3 um2  8,797.0 um2
SLVT share at the tree     19.7%        16.1%        35%
Hold cells at the tree     2,258        2,102        2,350
========================== ============ ============ ============

The bench, the coverage and the mutants pass on revision 2 (``signoff run
signoff/hge_1g2.toml --only lock,design,bench,coverage,mutants``: 5 passed),
with 8.00 cycles a sample at peak, 9.05 on the sustained workload and 32
survivors held. The latency check gives a round trip of 3 cycles and a
one-cycle merge.

Tree of SLVT buffers
====================

The mean insertion at the tree stage (380.2 ps at SS, against 354.5 ps on
release 1.1 at the same stage) was above what the target of 325.3 ps allows
once extracted, which release 1.1 showed to be about 40 ps lower. The tree
stage was run again on the same placement with the tree builder's buffers
in SLVT in place of LVT, which the closing notes of the kit give as about 40
ps less insertion on a block of this size::

    Clock balance: 95 heads, 9624 registers, window 337.8 +- 15.0 ps, 6241 registers outside
    Before repair
    setup slow  worst    -65.2  tns     -846.1
    After repair
    setup slow  worst     10.3  tns        0.0
    hold  slow  worst     14.8  tns        0.0
    hold  fast  worst      1.0  tns        0.0
    core_clk mean register arrival slow   333.4 ps

The balance window moved from 382.8 to 337.8 ps, the hold cells at the tree
stage fell from 2,102 to 1,891 and the SLVT share rose from 16.1% to 19.0%
(51,019 cells, 8,068.0 um2). The flow's tree uses SLVT buffers from here on.
