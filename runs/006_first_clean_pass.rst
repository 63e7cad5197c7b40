.. ============================================================================
.. 006_first_clean_pass.rst: first make signoff from an empty build
.. ============================================================================

=========================================
Run 006: First clean make signoff
=========================================

``make signoff`` was run in a fresh clone of commit ``e8989ac`` with an
empty build folder, on the frozen outline (core 183.60 x 181.44 um), with
the ``cfg_clk`` delay and the crossing hold repair of run 005. Commit
``b469deb``, which changed only the ECO stage, was pulled in before that
stage started. The stages took about 65 minutes, of which detailed routing
was 50 (3,004 s at 8 threads, 26 GB). The sign-off run then took 16
minutes.

First pass
==========

Timing, area and the clock tree came out as planned. Hold was met in both
modes at every corner, the register port crossings included, so the two
hold rows of the pending list had nothing left under them::

    hold_slack_func_FF_ns   0.003658
    hold_slack_shift_SS_ns  0.014806
    setup_slack_func_SS_ns  0.022697
    utilisation_pct         47.46

Three checks failed on the layout::

    FAIL  routing      4 of 17 items passed
            fail rules/Corner_Spacing/M3: 2817 in .../routing/violations.txt
    FAIL  drc          2 of 7 items passed
            fail rule/V1.M2.EN.2: 15020 of 'enclosure of V1 by M2 on one side : 5nm'
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS

The router had reported no violation, and run 003 had none of these. The
ECO's DEF held 54,334 M2 segments and 729 patches, against 592,048 and
91,290 in the routed DEF, and KLayout warned 19 times that it joined short
M2 paths. The new ECO stage extracted parasitics in the session that then
wrote the database, and the extraction had re-encoded the wires. The
extraction now runs in a session of its own (``flow/extract.tcl``) that
writes only the SPEF, and the ECO reads that SPEF.

Sign-off also found eight loads of one net 3.9 ps over the 320 ps slew
limit at FF, in both modes. The net is a 90-load ``BUFx10`` repair buffer
from placement (``place4964``).

Second pass
===========

Only the ECO stage and what follows were rerun. The ECO swapped one cell to
a slower threshold for hold and the slew net's driver to SLVT. The routing,
DRC and LVS checks then passed, and two failed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 7 pins over; worst _53316_/A2 0.3215 ns (at most 0.32)
    FAIL  record       13 of 17 items passed
    SIGNOFF FAIL hge (not signed off): 26 passed; failed: electrical, record

The faster threshold took only 2.4 ps off the far loads' slew, since the
net's own RC sets it. Placement and global-route repair now keep 10% of the
slew limit in hand (``repair_design -slew_margin 10``), so the net is
buffered before routing, and the full flow was run again (run 007). The
record check compares with the figures of run 003 and is renewed once a
run passes.

The table below gives the main figures of the two passes.

========================== ============ ============
Figure                     First pass   Second pass
========================== ============ ============
Setup, func SS, ps         +22.7        +22.7
Hold, worst, ps            +3.7 (FF)    +3.7 (FF)
Placed cells               60,651       60,651
Utilization                47.46%       47.46%
Routing, DRC, LVS          fail         pass
Slew at FF                 8 pins over  7 pins over
Checks passed              22           26
========================== ============ ============

The own checks passed after both passes: floorplan and scan targets,
SLVT share (17.0%), scan shift through all 16 chains with the crossed-chain
netlist rejected, gather round trip (3 cycles) and merge (1 cycle), and the
four-state reset simulation. The lock check was not applicable in the
clone's folder.
