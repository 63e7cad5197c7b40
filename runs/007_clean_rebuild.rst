.. ============================================================================
.. 007_clean_rebuild.rst: make signoff from an empty build, final pass
.. ============================================================================

=========================================
Run 007: Clean rebuild to sign-off
=========================================

``make signoff`` was run in a fresh clone of commit ``e338366`` with an
empty build folder, with the fanout cap of 32, the slew margin and the
placement false path on ``scan_en`` that run 006 called for. Commit
``acd4ed8``, which changed only the ECO stage, was pulled in for a second
pass from that stage on. Every stage before the ECO had the same inputs in
both commits. The stages took 69 minutes, of which detailed routing was 54
(3,226 s at 8 threads, 26.7 GB), and the sign-off run took about 10.

Flow
====

The fanout cap split 390 nets with 638 buffers at placement and took the
placement slack from +41.0 to +2.1 ps. The tree stage closed it again. The
table below follows the main figures through the stages (SS setup, worst
hold over SS and FF, estimated wires until the ECO).

=============== ========= ========= ==================================
Stage           Setup ps  Hold ps   Note
=============== ========= ========= ==================================
Placement       +2.1      n/a       49,285 cells, 44.2%
Tree, repaired  +21.2     +5.9      8,695 hold buffers, 10 delay cells
Global route    -1.3      +7.4      repaired, 207 more hold buffers
Extracted       +16.6     -11.7     before the ECO
ECO             +16.6     +3.5      36 + 2 threshold swaps
=============== ========= ========= ==================================

Global routing ended with no overflow. M2 and M3 carry most of the demand
(25.4% and 28.2% of their resources), and the congestion map
(hge_congestion.png) is hottest between the two occupancy banks on the west
edge, where the candidate stream enters. Detailed routing ended with no
violation after its fourth iteration.

The worst setup path at SS ends at ``interp.read_entry[93]_reg/D`` with
+16.6 ps. The worst hold endpoints before the ECO were SRAM write data
inputs at FF (``cull.occ0.memory/wd_in[17]`` at -11.7 ps), whose wires
extraction found faster than the global-route estimate. Threshold swaps on
the data paths brought that input to -0.2 ps, where every cell on the path
was already RVT::

    load.write_data[17]_reg/QN (SDFHx1_ASAP7_75t_R)    38.1  184.9
    hold8543/Y (BUFx2_ASAP7_75t_R)                     14.3  199.2
    hold7021/Y (BUFx2_ASAP7_75t_R)                     13.1  212.3
    _82100_/Y (INVx4_ASAP7_75t_R)                       7.2  219.5
    place4097/Y (BUFx3_ASAP7_75t_R)                    28.7  248.2
    cull.occ0.memory/wd_in[17] (fakeram_256x64)        14.0  262.3
    library hold time                                  50.0
    slack (VIOLATED)                                           -0.2

First pass
==========

The first sign-off run on this build failed two checks::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000197 ns (at least 0), load.write_data[17]_reg/QN
                 to cull.occ0.memory/wd_in[17]; 1 of 19901 endpoints miss
    FAIL  record       13 of 17 items passed
    SIGNOFF FAIL hge (not signed off): 26 passed; failed: slack, record

The slew miss of run 006 was gone and electrical passed. The flow's
extraction had given the same -0.2 ps as sign-off. The ECO now also tries a
faster threshold on an SRAM's own clock buffer, which drives only that
SRAM's clock pin, so that the SRAM captures earlier; the SRAM's inputs have
686 ps of setup to spare and its outputs 323 ps of hold. A swap is kept
only where the worst hold improves and setup keeps its margin::

    eco: sram_clock_0_buffer to BUFx4_ASAP7_75t_SL, hold -0.2 to 1.7 ps
    eco: sram_clock_7_buffer to BUFx4_ASAP7_75t_SL, hold 1.7 to 3.5 ps

Second pass
===========

The ECO, GDS, report and sign-off were rerun at ``acd4ed8``. A run with
``--record`` on that build renewed runs/signoff.csv and gave SIGNOFF PASS,
and ``make signoff`` was then run once more in the same clone, at
``6794f02``, where only the flow was up to date and the command and the own
checks ran::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed after it: the floorplan and scan targets (47.5% of
the frozen core, aspect 1.012:1, 16 chains of 58 to 632 flip-flops), the
SLVT share (17.1%), the scan shift through all 16 chains with the
crossed-chain netlist rejected, the gather round trip (3 cycles) and merge
(1 cycle), and the four-state reset simulation. The lock check was not
applicable in the clone's folder; ``signoff lock`` passes in the project's
checkout. The table below gives the sign-off figures.

============================ =============================
Figure                       Value
============================ =============================
Setup, func SS               +16.6 ps
Hold, func and shift, FF     +3.5 ps
Hold, func and shift, SS     +13.9 ps
Placed cells                 60,603 (8,902 hold buffers)
Standard-cell area           8,618.3 um2
Utilization                  47.46%
Clock latency, skew, SS      337 ps, 107 ps
Clock-pin slew, TT           41.9 ps
Wire length                  357,569 um
Power (estimate)             56.1 mW, 43.3 mW of it SRAM
Static IR drop (estimate)    0.77%
DRC beyond stock rules       0
============================ =============================

Not checked: the DRC deck ran on 73 of the die's 361 windows, as the
command draws them, and the kit has no antenna rules. The
hand-off views were written by ``make views`` on this database.
