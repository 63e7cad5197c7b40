.. ============================================================================
.. 004_eco_hold_attempt.rst: shift-mode hold ECO, stopped
.. ============================================================================

============================================
Run 004: Shift-mode hold ECO, stopped
============================================

The hold misses of run 003 were taken into the ECO stage as a second step
after the renames: the shift SDC was read, the routed layout extracted, and
``repair_timing -hold -hold_margin 15`` run with SS and FF loaded, followed by
detailed placement, an incremental global route, the removal of the wires of
every net on a new or moved cell, and detailed routing.

Extraction in the ECO session reproduced sign-off's figure::

    Shift mode, extracted, before repair
    hold  slow  worst   -174.1  tns    -6454.8
    hold  fast  worst   -114.4  tns    -5707.5

Repair inserted 45 buffers and stopped short of its target::

    final |  0 |  45 |  0 | +1.4% | -43.381 | -77.634 | regs.request_sync.first_stage_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Detailed routing then reported 584,480 markers at 30% of its first
iteration, at 27 GB, against 15,426 in the first iteration of the full
route. The run was stopped there, since it was not converging, and the
database of run 003 was kept. The script of this attempt was not committed.
Why the router saw so many markers was not diagnosed; the likely causes are
the removed fillers and the wires destroyed on nets of moved cells, which
together left far more to route than the 45 buffers needed.

Cause and next fix
==================

All 108 shift-mode misses lie on the register port crossings, from
``cfg_clk`` flops to ``core_clk`` flops. In shift both ports carry one scan
clock, and ``cfg_clk`` arrives about 170 ps before ``core_clk`` at SS
(latencies of about 130 ps and 300 ps). The fix belongs in the clock-tree
stage, not in an ECO: give the ``cfg_clk`` tree the insertion delay of the
``core_clk`` tree, and let the flow's hold repair see the crossings' hold
checks (they carry none in the functional SDC). The two functional misses
(-7.9 ps at SS, -0.1 ps at FF) are scan inputs at an SI pin whose wire the
global-route estimate put 46 ps slower than extraction; a hold pass on
extracted parasitics in the route stage covers them.
