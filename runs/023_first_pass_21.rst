.. ============================================================================
.. 023_first_pass_21.rst: first full pass of release 2.1
.. ============================================================================

=========================================
Run 023: First full pass of release 2.1
=========================================

RTL revision 3 (commit ``d1bf8b5``) puts a clock gate on every SRAM macro
(specification, section 16.2). The pass ran in build/flow from synthesis to
GDS at commit ``60c8a4b`` (every later commit up to this record changes no
stage input), with ``make final``, then ``signoff run
signoff/hge_1g2.toml`` and ``make own-checks`` side by side. Release 2.1's
RTL is frozen as of this pass.

Placement and tree
==================

The placement stage puts each gate beside its macro's clock pin. At
placement, with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps of
uncertainty, setup is +1.3 ps at SS, within the 42 ps that the plan allows
before the full pass::

    worst_setup_slack_ps  1.3
    cells                 47103
    utilization_pct       44.12

The tree stage hung each gate at the arrival that keeps the macro's pin
where release 2.0 had it. The tree's lines::

    SRAM clock gates off the tree: 10
    SRAM clock: cull.occ0.memory from delaynet_16_core_clk at 71.4 um, 312.9 ps
    SRAM clock: gather.bank\[1\].memory.memory from clknet_leaf_1_core_clk at 110.8 um, 335.7 ps
    core_clk mean register arrival slow   322.4 ps
    setup slow  worst      9.3  tns        0.0
    hold  fast  worst      2.8  tns        0.0

The macro pins lie from -27.9 to +6.9 ps about the mean register arrival,
against -28.5 to -10.2 ps on release 2.0's tree stage. ``make
gate-enables`` gives the worst enable slack at a macro gate as +88.4 ps at
placement, +35.7 ps after the tree stage and +50.2 ps on the final layout,
against +161.5 to +220.8 ps at the same macros' ``ce_in`` on the final
layout, so the
registered superset that the plan allowed for a late enable is not needed.

Global route
============

The repair at global route stopped in the incremental router::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (153, 217) usage=65531 limit=3300

65531 is an edge usage that has wrapped below zero, a fault of the
router's incremental update, not of the layout (the first global route had
no overflow). The stage now repairs on the first global route's parasitics
and then routes the whole design again, which takes 13 s (commit
``60c8a4b``). The first global route gave -21.5 ps at SS (release 2.0:
-29.6), and after the repair -11.2 ps with +3.0 ps of hold at FF and no
overflow (release 2.0: -12.2 and +2.2).

Route and ECO
=============

The detailed route took 41 minutes at 8 threads. Before the ECO stage the
extracted layout held +2.0 ps of setup at SS and six scan inputs under 0 ps
of hold at FF (worst -4.8 ps). The ECO stage trimmed 706 clock buffers in
five rounds, took three swaps back, swapped 49 cells to a slower threshold
for hold and one to a faster one for setup::

    eco: clock trim, round 4: core_clk registers at SS from 282.6 to 318.7 ps
    eco: 706 clock buffers trimmed, 3 swaps taken back
    eco: 49 cells swapped to a slower threshold
    eco: 1 cells swapped to a faster threshold for setup
    setup slow  worst      5.5  tns        0.0
    hold  fast  worst      2.3  tns        0.0

Sign-off
========

``signoff run signoff/hge_1g2.toml`` passed 29 checks in both modes at
every corner and failed one, the record, whose power figure was release
2.0's::

    PASS  slack        36 of 36 items passed, 249 s
    PASS  power        4 of 4 items passed, 266 s
    PASS  clocks       16 of 16 items passed, 581 s
    PASS  goals        9 of 9 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 45.079, recorded as 66.589 (within 1.33)
    SIGNOFF FAIL hge_1g2 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The record is renewed from the trial build of the release's scripts with
``--record`` (run record "Release 2.1"). Every own check passed: floorplan
(15 items), tree, Vt, the scan shift through all 16 chains, latency,
four-state reset, the extra bench runs and the hold mutants::

    PASS  spread     36.0 ps at SS, limit 40.0
    PASS  insertion  mean 289.8 ps at SS, limit 325.3
    PASS  port_path  +11.2 ps at SS and +8.1 ps at FF from the mean, limit 35.0
    PASS  hold_cells 1734, limit 2350
    PASS  SLVT on 18.8% of cells (at most 35%)

The worst path of each class (``make path-classes``) is given in the
table below, against release 2.0's final layout.

======================= ============ ============ ============ ============
Class                   Setup at SS  Hold at FF   Setup at SS  Hold at FF
                        2.0, ps      2.0, ps      2.1, ps      2.1, ps
======================= ============ ============ ============ ============
Register to register    +3.3         +3.2         +5.5         +3.1
Input port to register  +34.2        +5.3         +60.0        +3.0
Register to output port +194.1       +35.5        +186.4       +38.5
To SRAM input           +105.0       +3.1         +101.0       +7.6
From SRAM output        +139.5       +168.2       +155.3       +169.9
SRAM gate enable        none         none         +50.2        +153.8
Other gate enable       +22.8        +82.8        +15.4        +78.7
======================= ============ ============ ============ ============

The worst setup path ends at a hash product register
(``hash.h1_scale_low``), and release 2.0's at the cull's C1 candidate
register. The SRAM gate enables keep 50.2 ps, and the other gates' worst
enable (the cull's skid buffer) 15.4 ps. Hold at the SRAM inputs is given
with the SDC's 10 ps of margin on the view's figure, so the SRAM inputs
keep +7.6 ps at FF beyond that margin (release 2.0: +3.1 ps).

Power
=====

Sign-off's workload power at TT is 45.08 mW and its energy 234.39 nJ,
0.852 nJ a sample against the goal of 0.90 (release 2.0: 66.59 mW,
346.23 nJ, 1.259 nJ). ``make power-parts`` on this build gives the parts
in the table below.

========== ========= ========= ========= ========= ========= =========
Window     2.0 mW    2.0 nJ    2.1 mW    2.1 nJ    2.1 cells 2.1 macros
                                                   mW        mW
========== ========= ========= ========= ========= ========= =========
workload   66.56     346.07    45.05     234.23    14.64     12.41
load       55.96     121.51    26.61     57.78     4.15      4.46
stream     74.09     224.36    58.20     176.25    22.10     18.11
idle       53.94               21.44               2.15      1.29
========== ========= ========= ========= ========= ========= =========

Each window also carries the limits' 18.0 mW. The workload's own run
comes within 0.07% of sign-off's energy on both releases. The load part
falls by 63.7 nJ and the stream part by 48.1 nJ, and idle power by
32.5 mW, since an idle macro's clock no longer runs.

``make power-split`` splits sign-off's figure by kind, as in run record
"Power work list of release 2.0". The macros' clock pins now take 11.03 mW
for their 826 to 2,456 enabled cycles, against 32.25 mW when they ran in
every cycle::

    kind                        2.0 mW   2.1 mW
    macro clock pins            32.254   11.025
    macro other and leakage      1.394    1.384
    macro power of the limits   18.000   18.000
    register clock pins          2.707    2.708
    register other               2.179    2.197
    clock tree                   4.577    4.314
    logic                        5.263    5.248
    leakage                      0.215    0.202
    sum                         66.589   45.079

The tree falls by 0.26 mW since each macro's pin buffer now runs only with
its gate, and the leakage by 0.01 mW with 236 fewer cells.

The south-west region that the congestion map shows hottest (2 to 30 um
east, 55 to 100 um north) holds 38.6% cell density, 91% of it cull cells
by area, against 42.8% on release 2.0 (``flow/region_cells.tcl``). OCC1's
gate (0.26 um2) and pin buffer stand at its edge, by the clock pin.

Reports seen failing
====================

Each report script of this release stops with an error on a bad input:
``flow/gate_enables.tcl`` on release 2.0's final database, whose macros
have no gate (``no clock gate drives the clock pin of cull.occ0.memory``),
``flow/path_classes.tcl`` with a parasitics file that does not exist, and
``flow/region_cells.tcl`` on a window outside the die (``no cell in the
window``). The power scripts' failures are given in run record "Power work
list of release 2.0".

Not run
=======

The twenty further DRC draws run on the release's layout (run record
"Release 2.1"). The figures that rest on the macro's typical-only view or
on the limits' assumed macro power are estimates.
