.. ============================================================================
.. 011_release.rst: release 1.1, make signoff and the release bars
.. ============================================================================

=========================================
Run 011: Release 1.1
=========================================

``make signoff`` was run in a fresh clone with an empty build folder and an
empty home folder, in a folder beside the locked limits, so that the lock
check could run. The clone was checked out at ``ff7c5f7``, and ``make cts``
ran first while the detailed routing of run 010 held the memory. ``make
signoff`` followed. While its route stage ran, the clone was moved to
``91ad74f``, which changes only ``flow/eco.tcl``, a file that no stage
before the ECO stage reads, so every stage ran with the files of
``91ad74f``. ``signoff run signoff/hge.toml --record`` and ``signoff run
signoff/hge.toml --release`` followed on the same build, each in a run of
its own. The tree stage took 8 minutes and the route stage 59 (3,535 s at 8
threads, 25.8 GB, slowed by DRC draws running beside it).

Build
=====

The build repeated run 010 ("Clock tree from the gating") stage for stage:
the same tree-stage balance (83 delay buffers, window 344.6 to 374.6 ps
estimated), 899 and 686 hold cells inserted at the tree stage and 65 and 80
at the global route, the same seven detailed-routing passes (12,025
violations after the first, none after the last), the same six clock-trim
swaps, and a final summary equal line for line. Its GDS equals that of run
010 but for the time stamps of the library and of its 199 structures. The
lock holds the testbench beside the limits, equal to release 1.0, and
``signoff lock`` passes with no pending row.

Sign-off
========

The sign-off run of ``make signoff`` passed every check, the lock, the goals
on the locked outline, the six faults that need no layout and the record of
release 1.0 included::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 315 s
    PASS  drc          3 of 3 items passed, 637 s
    PASS  clocks       16 of 16 items passed, 729 s
    PASS  sdc          21 of 21 items passed, 729 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 152 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed after it: the floorplan and scan targets (46.0% of the
frozen core, every port on its planned edge, 16 chains of 58 to 632
flip-flops), the SLVT share (19.3%), the scan shift through all 16 chains
with the crossed-chain netlist rejected, the gather round trip and merge,
and the four-state reset simulation. The hand-off views were read alone, and
their check failed as it must on each bad copy::

    check_sdc: PASS  build/views/hge_func.sdc read alone, 3 path groups, worst slack 30.3 ps
    check_sdc: PASS  build/views/hge_shift.sdc read alone, 2 path groups, worst slack 571.5 ps
    check_sdc_fail: reference pins that do not exist rejected
    check_sdc_fail: port that does not exist rejected
    check_sdc_fail: SDCs that source /opt/signoff/sdc.tcl rejected

``make signoff`` exited with 0.

The record run (``--record``) then gave ``SIGNOFF PASS hge: 29 passed``,
with the record itself not applicable in that run, and wrote the new
figures into runs/signoff.csv: setup +31.1 ps, hold +3.0 ps, 55.58 mW,
8,132.6 um2 of cells and 362,677 um of wire. The release run passed every
bar on the renewed record, with all nine planted faults caught::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 155 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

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

A first try of ``--release --record`` in one run was refused (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``), so the record was written first. A release leaves nothing
open, and signoff/pending is empty.

Before and after
================

The table below compares release 1.0 (run record "Release 1.0") with this
build. Sign-off's figures are marked S, the report stage's R, and ``make
hold-sinks`` H.

=========================================== ================ ================
Figure                                      Release 1.0      Release 1.1
=========================================== ================ ================
Setup, func SS (S)                          +34.2 ps         +31.1 ps
Hold, func and shift, SS (S)                +20.3 ps         +11.8 ps
Hold, func and shift, FF (S)                +3.7 ps          +3.0 ps
Worst SRAM input hold at FF (R)             +3.7 ps, no      +3.7 ps beyond
                                            margin           a 10 ps margin
core_clk arrival spread, SS (R)             88.0 ps          44.2 ps
core_clk arrival spread, FF (R)             56.8 ps          31.9 ps
core_clk mean insertion delay, SS (R)       295.7 ps         314.5 ps
core_clk mean insertion delay, FF (R)       171.9 ps         182.3 ps
Hold cells (H)                              4,708            2,110
Placed cells (S)                            56,065           53,548
Utilization of the frozen core (S)          46.4%            46.0%
Standard-cell area (S)                      8,255.2 um2      8,132.6 um2
Wire length (S)                             362,711 um       362,677 um
Power at TT, workload (S)                   55.70 mW         55.58 mW
Clock power (S)                             3.18 mW          3.20 mW
Hold cell power                             0.265 mW         0.095 mW
Clock-pin slew, TT (S)                      43.9 ps          41.4 ps
Port skew, core_clk (S)                     44.4 ps          28.8 ps
Static IR drop, VDD (S)                     0.73%            0.73%
=========================================== ================ ================

The hold cells feed, by ``make hold-sinks``::

    release 1.0: hold_buffers 4708, chains 3782, scan_input 2374, other_input 1575, sram_input 55
    release 1.1: hold_buffers 2110, chains 2107, scan_input 747, other_input 1362, sram_input 0

All 2,110 are ``HB4xp67_ASAP7_75t_R`` delay cells, one a chain but for three.
The tree stage's repair reported 1,585 insertions where the database held
1,965 hold cells after the stage; the difference was not traced in this run
(run record "Release 1.2" traces it).

Power
=====

Sign-off's power on the sustained workload at TT fell by 0.12 mW. The hold
cells and the balance buffers are read from its power of each instance
(``flow/power_split.py``)::

    release 1.0: total 55.70 mW, clock 3.18 mW (5.7%), hold buffers 4708 cells 0.265 mW (0.48%)
    release 1.1: total 55.58 mW, clock 3.20 mW (5.8%), hold buffers 2110 cells 0.095 mW (0.17%),
                 clock balance buffers 84 cells 0.030 mW (0.05%)

The clock power rose by 0.02 mW with the balance buffers, which sit behind
their gates, and the hold cells saved 0.17 mW.

SRAM hold margin
================

The report stage times every SRAM input with the SDC's margin and with the
clock uncertainty alone. In both modes::

    SRAM hold requirement, func mode, SDC against the clock uncertainty alone
    corner   pins   growth_min   growth_max
    SS        740         10.0         10.0
    FF        740         10.0         10.0

    SRAM pins 740, worst hold at FF 3.7 ps with the SDC's 10 ps SRAM margin, 12 pins below 10 ps

DRC beyond the default draw
===========================

Sign-off's DRC draws 73 of the die's 361 windows, weighted on wiring. The
default draw and seeds 1 to 20 were run on the final layout (``signoff run
signoff/hge.toml --only drc --seed N``, each with its own ``--out``, two to
four side by side at three cores each, by ``flow/drc_seeds.sh``). They ran
on the build of run 010, whose GDS equals this one but for time stamps; its
default draw picks the same 73 windows as this build's sign-off run. Every
draw passed with no marker beyond the stock rules::

    seed default  pass  markers beyond stock 0  stock markers 36172
    seed       1  pass  markers beyond stock 0  stock markers 38593
    seed       2  pass  markers beyond stock 0  stock markers 38226
    seed       3  pass  markers beyond stock 0  stock markers 37938
    seed       4  pass  markers beyond stock 0  stock markers 38799
    seed       5  pass  markers beyond stock 0  stock markers 37327
    seed       6  pass  markers beyond stock 0  stock markers 36502
    seed       7  pass  markers beyond stock 0  stock markers 38628
    seed       8  pass  markers beyond stock 0  stock markers 37298
    seed       9  pass  markers beyond stock 0  stock markers 38221
    seed      10  pass  markers beyond stock 0  stock markers 38075
    seed      11  pass  markers beyond stock 0  stock markers 38671
    seed      12  pass  markers beyond stock 0  stock markers 37603
    seed      13  pass  markers beyond stock 0  stock markers 37577
    seed      14  pass  markers beyond stock 0  stock markers 36702
    seed      15  pass  markers beyond stock 0  stock markers 37909
    seed      16  pass  markers beyond stock 0  stock markers 38268
    seed      17  pass  markers beyond stock 0  stock markers 36741
    seed      18  pass  markers beyond stock 0  stock markers 37683
    seed      19  pass  markers beyond stock 0  stock markers 39385
    seed      20  pass  markers beyond stock 0  stock markers 37138

``flow/drc_windows.py`` maps each drawn window to sign-off's 19 x 19 grid
from the layers cut to it, and fails on a folder without windows or on two
files of one draw that map to one window (seen on both). Its first version
took the median of all layers' centres and put two windows of seed 8
together, which stopped the first batch script after seed 10; the draws
were kept and counted again with the present version. The draws together
cover 270 of the 361 windows, short of 300 after twenty further draws::

    drc_seed_default: 73 windows, 73 new, 73 in all
    drc_seed_1: 73 windows, 50 new, 123 in all
    drc_seed_2: 73 windows, 34 new, 157 in all
    drc_seed_3: 73 windows, 27 new, 184 in all
    drc_seed_4: 73 windows, 10 new, 194 in all
    drc_seed_5: 73 windows, 13 new, 207 in all
    drc_seed_6: 73 windows, 11 new, 218 in all
    drc_seed_7: 73 windows, 5 new, 223 in all
    drc_seed_8: 73 windows, 10 new, 233 in all
    drc_seed_9: 73 windows, 9 new, 242 in all
    drc_seed_10: 73 windows, 3 new, 245 in all
    drc_seed_11: 73 windows, 6 new, 251 in all
    drc_seed_12: 73 windows, 3 new, 254 in all
    drc_seed_13: 73 windows, 2 new, 256 in all
    drc_seed_14: 73 windows, 4 new, 260 in all
    drc_seed_15: 73 windows, 1 new, 261 in all
    drc_seed_16: 73 windows, 0 new, 261 in all
    drc_seed_17: 73 windows, 3 new, 264 in all
    drc_seed_18: 73 windows, 0 new, 264 in all
    drc_seed_19: 73 windows, 3 new, 267 in all
    drc_seed_20: 73 windows, 3 new, 270 in all
    covered 270 of 361 windows

Of the 91 windows never drawn, 69 overlap an SRAM, whose inside is a black
box with little wiring, 28 lie on the die's edge (16 of them both), and 10
lie elsewhere. The weight on wiring draws these rarely, and the last ten
seeds added 25 windows.

Not checked: 91 of the 361 windows were never drawn by the DRC deck, and
the kit has no antenna rules. The SRAM figures rest on the macro's
typical-only view and are estimates.
