.. ============================================================================
.. 009_release.rst: release 1.0, make signoff and the release bars
.. ============================================================================

=========================================
Run 009: Release 1.0
=========================================

``make signoff`` was run in a fresh clone of commit ``c0c55d5`` with an empty
build folder and an empty home folder, in a folder beside the locked limits,
so that the lock check could run. ``signoff run signoff/hge.toml --release``
followed on the same build. The flow and its reports took 64 minutes, of
which detailed routing was 49 (2,964 s at 8 threads, 25.9 GB), the hand-off
views 3, the sign-off run 10 and the own checks 4. The release run took 11
minutes.

Build
=====

The flow's inputs are those of run 008 ("Scan ports by their chains"), and
the build repeated it exactly: the same placement (+13.2 ps, 49,317 cells),
4,368 hold buffers at the tree stage, the same seven detailed-routing
iterations (16,578 violations after the first, none after the last), and a
final summary equal line for line. The hand-off views (LEF, netlist, and the
Liberty models at SS and FF) are equal byte for byte to those of run 008.
The FF model's clock-to-output of ``out_valid`` starts at 278.9 ps against
492.0 ps at SS, so each corner was written with only its own delays.

Sign-off
========

The sign-off run of ``make signoff`` passed every check, the lock, the goals
on the locked outline, the six faults that need no layout and the record
included::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 197 s
    PASS  drc          3 of 3 items passed, 376 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 123 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed after it: the floorplan and scan targets (46.4% of the
frozen core, every port on its planned edge, 16 chains of 58 to 632
flip-flops), the SLVT share (18.4%), the scan shift through all 16 chains
with the crossed-chain netlist rejected, the gather round trip and merge,
and the four-state reset simulation. ``make signoff`` exited with 0.

The release run passed every bar, with all nine planted faults caught::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 155 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goal on the locked outline read ``die_area_um2 | 34908 (at most 34908)``.
The faults were caught as follows::

    sram_or_write          caught by bench:run/test=loads: BENCH FAIL: section 1 sample 2: got tag 0253, expected 0255
    full_queue_issue       caught by bench:run/test=loads: BENCH FAIL: section 0 sample 1: got tag 0003, expected 0003; feature 14 got c140
    core_reset_registers   caught by bench:run/test=reset_core: BENCH FAIL: read of address 2c under a core reset at offset 3 gave 00000000
    unsynchronized_request caught by crossings:synchroniser/cfg_port.request_reg
    late_gather_return     printed 'round trip of 6 cycles exceeds the limit of 5'
    tail_valid_no_reset    printed 'XRESET FAIL out_valid is x'
    crossed_scan_chains    printed 'SCAN FAIL 2 of 16 chains'
    mirrored_feature_bank  printed 'FAIL  feature_pins'
    slvt_share             printed 'FAIL  SLVT on'

Before this run the release bars had been tried twice on the build of run
007 ("Clean rebuild to sign-off"): once without faults, which gave SIGNOFF
PASS with the lock not applicable in that clone's folder, and once with the
nine faults, which gave ``SIGNOFF PASS hge: 29 passed`` with all nine caught.
A release leaves nothing open, and signoff/pending is empty.

Figures
=======

The figures equal those of run 008, as the table below gives them.

============================ ====================
Figure                       Value
============================ ====================
Setup, func SS               +34.2 ps
Hold, func and shift, FF     +3.7 ps (SRAM input)
Hold, func and shift, SS     +20.3 ps
Placed cells                 56,065
Hold buffers                 4,708
Standard-cell area           8,255.2 um2
Utilization                  46.37%
SLVT share                   18.4%
Clock latency, skew, SS      317 ps, 88 ps
Clock-pin slew, TT           43.9 ps
Power (estimate)             55.7 mW, 43.3 mW of it SRAM
Static IR drop (estimate)    0.73% VDD, 0.66% VSS
DRC beyond stock rules       0
============================ ====================

The worst setup path at SS, with +34.2 ps, ends in the hash::

    hash.h4_fraction_z[5]_reg/QN (SDFHx1_ASAP7_75t_L)    76.1  397.9
    place4662/Y (BUFx10_ASAP7_75t_L)                     41.0  438.9
    fanout5609/Y (BUFx2_ASAP7_75t_L)                    141.5  580.4
    ...                                                 (16 gates of the sum)
    _64961_/Y (XOR2x1_ASAP7_75t_SL)                      24.6 1218.8
    hash.h5_z_low[49]_reg/D (SDFHx1_ASAP7_75t_L)          0.0 1218.8
    data required time                                       1253.0
    slack (MET)                                                34.2

The worst hold path at FF, with +3.7 ps, ends at the write data of feature
bank FB4 (specification, section 10)::

    load.write_data[28]_reg/QN (SDFHx1_ASAP7_75t_L)      33.2  178.4
    hold7881/Y (BUFx2_ASAP7_75t_R)                       14.8  193.2
    hold7320/Y (BUFx2_ASAP7_75t_R)                       13.1  206.3
    _82089_/Y (INVx4_ASAP7_75t_R)                        10.0  216.4
    gather.bank[4].memory.memory/wd_in[28] (fakeram_256x64)  9.4  225.8
    library hold time                                    50.0
    slack (MET)                                                  3.7

Hold buffers at scan inputs
===========================

``make hold-sinks`` and ``make scan-hold`` on this build count what the
4,708 hold buffers feed and compare the clock arrivals at FF of the two
flip-flops of each scan connection behind them::

    chains                       3782
    scan_input                   2374
    other_input                  1575
    sram_input                     55
    scan_input_chains            2358
    launch_not_earlier_at_ff     1109
    launch_minus_capture_median  -0.1
    launch_minus_capture_min    -39.9
    launch_minus_capture_max     18.0

Half of these connections are launched no earlier than they are captured,
yet need a buffer. A direct scan connection without one, in the report of
``interp.tail_data[6]_reg/SI`` at FF, has 34.9 ps of clock-to-output and
1.6 ps of wire against 8.0 ps of uncertainty and 5.9 ps of hold time, less
7.3 ps of reconvergence, and meets hold by 4.8 ps, under the flow's repair
margin of 10 ps. The other half are launched up to 39.9 ps earlier, since
the order was taken from the SS arrivals and the steps between columns are
not ordered. Neither ordering by the FF arrival nor a smaller repair margin
at scan inputs was tried.

The layout picture (hge_final.png) and the congestion map of the first
global route (hge_congestion.png) are those of run 008, which this run
repeated.

Not checked: the DRC deck ran on 73 of the die's 361 windows, at a release
too, and the kit has no antenna rules. The SRAM figures rest on the macro's
typical-only view and are estimates.
