.. ============================================================================
.. 008_scan_by_chains.rst: scan ports beside their chains, chains by arrival
.. ============================================================================

=========================================
Run 008: Scan ports by their chains
=========================================

Two faults of the first full pass had one cause in the scan chains. The scan
inputs entered on the north-west and ran to bands as far as the south edge,
over wires of 34 to 301 um with 3 to 7 buffers each, and extraction found
those wires up to 46 ps faster than the estimate that the flow repaired on,
so the flow gave them 50 ps of extra hold margin. And neighbouring flip-flops
of a chain often hang on different clock gates, whose arrivals spread over
about 100 ps at SS, so most of the 8,902 hold buffers sat on scan inputs.

Three changes went into this run. Each scan port now stands beside the end
of its chain, ``scan_in`` on the west edge at the height of the band's first
flip-flop and ``scan_out`` on the east edge at its last, with chain 15 by
its flip-flops on the east edge, and the flow's scan input margin is gone.
Once the tree is built, the flip-flops in each 6 um column of a chain are put
in order of falling clock arrival at SS, so that a scan input is never
clocked later than the flip-flop that feeds it within a column. The tree
stage's setup repair keeps 10 ps in hand, since a trial of the new order on
the same placement stopped that repair at +0.07 ps and ended the stage at
+2.1 ps.

``make signoff`` was run in a fresh clone of commit ``6202217`` with an
empty build folder. The flow took 70 minutes, of which detailed routing was
55 (3,320 s at 8 threads, 25.6 GB).

Flow
====

The table below follows the main figures through the stages (SS setup,
worst hold over SS and FF, estimated wires until the ECO), against the
clean rebuild of the first pass.

=============== ========= ========= ========= ========= ==========================================
Stage           Setup ps  Hold ps   Before    Before    Note
                                    setup ps  hold ps
=============== ========= ========= ========= ========= ==========================================
Placement       +13.2     n/a       +2.1      n/a       49,317 cells, 44.2%
Tree, repaired  +24.5     +8.5      +21.2     +5.9      4,368 hold buffers (8,695 before)
Global route    +10.1     +6.9      -1.3      +7.4      repaired, 340 more hold buffers (207)
Extracted       +34.2     -5.7      +16.6     -11.7     before the ECO
ECO             +34.2     +3.7      +16.6     +3.5      13 + 1 threshold swaps, 1 slew swap
=============== ========= ========= ========= ========= ==========================================

The tree stage reordered 8,827 scan inputs and removed 343 placement
buffers that had driven only a scan input. Before hold repair the hold TNS
at FF was -10,597 ps, against -23,832 ps for the same placement without the
new order, and the repair inserted 4,368 hold buffers against 8,309.

Global routing ended with no overflow, M2 and M3 at 24.9% and 30.3% of their
resources. The congestion map (hge_congestion.png) is hottest between the
occupancy banks on the west edge, where the candidate stream enters, as
before. Detailed routing ended with no violation after its seventh
iteration (16,578 violations after the first).

The worst setup path at SS now ends in the hash, at
``hash.h5_z_low[49]_reg/D`` with +34.2 ps, after a 32-load buffer and 17
gates of the fixed-point sum. The worst hold endpoint before the ECO was an
SRAM write data input at FF (``cull.occ1.memory/wd_in[55]``, -5.7 ps). The
ECO swapped 13 cells to a slower threshold, and ``sram_clock_1_buffer`` to
SLVT, which took the worst hold from 1.2 to 3.7 ps::

    eco: round 0, 14 hold endpoints under 3.0 ps, 13 cells swapped
    eco: sram_clock_1_buffer to BUFx4_ASAP7_75t_SL, hold 1.2 to 3.7 ps
    eco: 1 drivers near the slew limit, 1 swapped to a faster threshold

The worst hold path at FF of the final layout ends at an SRAM input::

    load.write_data[28]_reg/QN (SDFHx1_ASAP7_75t_L)      33.2  178.4
    hold7881/Y (BUFx2_ASAP7_75t_R)                       14.8  193.2
    hold7320/Y (BUFx2_ASAP7_75t_R)                       13.1  206.3
    _82089_/Y (INVx4_ASAP7_75t_R)                        10.0  216.4
    gather.bank[4].memory.memory/wd_in[28] (fakeram_256x64)  9.4  225.8
    library hold time                                    50.0
    slack (MET)                                                  3.7

Scan inputs
===========

The report stage traces each scan input from its port to the first
flip-flop of its chain. The table below gives the extremes in shift mode,
with extracted parasitics (the functional mode gives the same figures).

================== =============== ============== ==============
Figure             First pass      This run       Note
================== =============== ============== ==============
Routed wire, um    33.6 to 301.1   5.3 to 18.2    port to flop
Buffers on path    3 to 7          4 to 6         port buffer too
Hold at SS, ps     +81.1 to +140.9 +49.1 to +77.0
Hold at FF, ps     +38.0 to +96.1  +14.0 to +28.4
================== =============== ============== ==============

The first pass's figures came with the 50 ps margin, which over-repaired
them. Without it the scan inputs keep at least 14 ps at FF, because the flow
still repairs hold with 10 ps in hand and the short wires leave no gap
between estimate and extraction.

Sign-off
========

The command failed only the record check, since the standard-cell area
fell by more than 2%::

    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 8255.2, recorded as 8618.3 (within 172)
    SIGNOFF FAIL hge (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the lock check included. A run with ``--record``
on the same build renewed runs/signoff.csv. The own checks all passed: the
floorplan and scan targets with every port on its planned edge (273 west,
289 east, 157 south, 1 north), the SLVT share (18.4%), the scan shift through
all 16 chains with the crossed-chain netlist rejected, the gather round
trip and merge, and the four-state reset simulation. The table below gives
the sign-off figures against the first pass.

============================ ==================== ====================
Figure                       First pass           This run
============================ ==================== ====================
Setup, func SS               +16.6 ps             +34.2 ps
Hold, func and shift, FF     +3.5 ps              +3.7 ps
Hold, func and shift, SS     +13.9 ps             +20.3 ps
Placed cells                 60,603               56,065
Hold buffers                 8,902                4,708
Standard-cell area           8,618.3 um2          8,255.2 um2
Utilization                  47.46%               46.37%
SLVT share                   17.1%                18.4%
Clock latency, skew, SS      337 ps, 107 ps       317 ps, 88 ps
Clock-pin slew, TT           41.9 ps              43.9 ps
Wire length                  357,569 um           362,711 um
Power (estimate)             56.1 mW              55.7 mW
Static IR drop (estimate)    0.77%                0.73%
DRC beyond stock rules       0                    0
============================ ==================== ====================

``make hold-sinks`` on the final database counts what the hold buffers
feed::

    hold_buffers         4708
    chains               3782
    scan_input           2374
    sram_input             55
    other_input          1575

Most chains still end at scan inputs, so ordering within a column removed
about half of them, not all. Why neighbours in falling arrival order still
need buffers was not analysed.

Utilization fell to 46.4% of the frozen outline, within the specification's
48%. The outline stays as frozen.

Not checked: the DRC deck ran on 73 of the die's 361 windows, as the command
draws them, and the kit has no antenna rules. The SRAM figures rest on the
macro's typical-only view and are estimates; a hold figure 10 ps larger would
leave 30 SRAM inputs below zero at FF (specification, section 10).
