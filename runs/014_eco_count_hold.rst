.. ============================================================================
.. 014_eco_count_hold.rst: CONTROL.COUNT_HOLD as a metal-only ECO on release 1.2
.. ============================================================================

=========================================================
Run 014: CONTROL.COUNT_HOLD as a metal-only ECO on 1.2
=========================================================

This record covers the trial build of release 1.3 in the development tree:
the rebuild of release 1.2, the patch from spare cells, the route of the
changed nets alone, and the sign-off runs on that build. Figures name the
run or file that gave them.

Base
====

``make base`` took commit ``6bbf917`` by ``git archive``
into ``build/base/src`` and ran that commit's ``make final`` there in a clean
environment, which took ``91ad74f`` the same way one level down. The first
attempt stopped at once, since the commands that found the repository ran
after the ``cd`` into the archive, which is no repository; the target now
finds the repository first and passes it on as ``GIT_DIR``. The rebuild then
took 2 hours (21:03 to 23:03, release 1.1 and then release 1.2's ECO, whose
route laid every signal net again as in run record "Release 1.2"). Both
digests hold::

    gds_digest: PASS build/base/flow/9_eco.gds equals the recorded layout but for time stamps
    gds_digest: PASS build/base/src/build/base/flow/7_eco.gds equals the recorded layout but for time stamps

Release 1.2's GDS had no recorded digest; it was taken from the release
build that run record "Release 1.2" describes, which was still on this
machine, and is committed as ``runs/release_1.2_gds.sha256``. The rebuild
matching it shows that release 1.2 rebuilds from its commit.

Patch
=====

The recipe ``eco/count_hold.json`` was written by hand from the RTL change.
``flow/eco_spares.py`` on the netlist of the base layout and the new RTL's
netlist (``make spares``)::

    eco_spares: 8 ends, new registers regs.count_hold_reg
    eco_spares: end regs.counter[0].count_gate.gate/ENA   (and [1] to [4])
    eco_spares: end regs.read_data[1]_reg/D
    eco_spares: PASS 40232 register, macro and clock gate inputs of the new netlist (both sets of patterns) have the same signature in the patched base
    eco_spares: 13 spare gates and 1 spare register, 6 inputs reconnected, 3 base inputs rewired, 16 ungated clock nets

The check was seen failing on a recipe broken on purpose (``--break
sample_enable_n/B``: ``FAIL regs.counter[2].count_gate.gate/ENA differs``).

The first recipe took the 0x44 read decode as the exclusive or of the two
inputs of release 1.2's read select. The random signatures passed it, and a
sign-off run of equiv on that layout (``build/signoff_dev13``) failed::

    fail registers: 1 of 9539 registers' next states differ from the synthesised netlist: regs.read_data[1]_reg

The script then got its second set of patterns, with the register address
held at 0x44 in 15 of 16 patterns, which failed that recipe in 816 of 8,192
patterns. A search over pairs of nets in the read select's cone found the
NOR of two parts of the release 1.2 patch's decode, which passes both sets,
and sign-off's equiv then passed on the layout built with it
(``build/signoff_dev13b``: ``PASS equiv 6 of 6 items``).

The first layout with the patch missed setup at SS by 51.9 ps at the batch
counters' clock gate: the gates that the patch adds after the old enable
drivers came after the reset's buffer tree, whose last branch arrives at
1,014 ps. The recipe now moves the reset input of the three old enable
drivers to an equal net one buffer from the synchronizer (a rewire, checked
to change no signature), and the rewire stage takes, of several base nets of
one signature, only those that copy a register through buffers and
inverters, nearest to the source first. Setup at SS is then +30.3 ps, as in
release 1.2.

``flow/eco_rewire.tcl`` (``make rewire``, 6 s)::

    eco_rewire: spare_4_sdfh_0 on clknet_4_10__leaf_core_clk_regs (M1 M2 M3), scan ahead of regs.drop_flag_reg, 21.8 um away
    eco_rewire: _83192_ takes net7477, 1 buffers from its source
    eco_rewire: changed net _42560_ has wires on M1 M2 M3 M4 M5
    eco_rewire: 32 nets change their pins, 18 of them lose their wires
    eco_rewire: 14 spares used, 14 new nets

An earlier choice put the flop ahead of ``config_reset_sync.data_out_reg``,
a synchronizer stage, and then ahead of ``regs.acknowledge_reg``, whose scan
input net runs on M5 and M6; synchronizer stages and scan nets above M4 are
now passed over.

Route
=====

``flow/eco_route13.sh`` (``make metal``, 741 s, 10.4 GB) held 54,172 nets as
special wiring of 1,056,489 shapes in a scratch session read from the
rewired DEF, and routed the 32 changed nets on M1 to M4. The router reported
no marker on the patch; its six markers between held nets were minimum-area
markers of M5 port stubs (``cfg_wdata[17]`` and five more), which the check
of the spliced database found nowhere in the real layout. The markers of the
router's rule check on the spliced database over the patch's area, against
the base's over the same area:

===== ================= ================= ======================================
Round Patch markers     Other markers     Neighbours left unheld next
===== ================= ================= ======================================
1     5 corner spacing  65, all the base's 5
2     2 corner spacing  65, all the base's 7 (net5471 and net5877 moved)
3     0                 65, all the base's clean; net5471 moved
===== ================= ================= ======================================

The router keeps a new wire at the spacing of a special wire's edges but not
of its corners, so the first round left five new wires 0.018 um from a held
corner. Left unheld as regular nets, the neighbours are held to every rule,
and the router moved one of them (``net5471``, on M2 and M3), which is then
written with the changed nets.

DRT-1231 did not arise. In release 1.2's ECO the router stopped at scan
inputs of untouched nets while their wires were kept; here no cell moves and
every held net is special, so the router reaches none of their pins. The
cause inside the router in release 1.2's case was not found.

``flow/eco_final13.tcl`` (extraction and timing, adds nothing)::

    setup slow  worst     30.3
    hold  slow  worst     14.3
    setup fast  worst    235.5
    hold  fast  worst      3.0

``make final`` from the base to GDS took 14 min 35 s.

Frozen check
============

A sign-off run of frozen on the trial layout (``build/signoff_dev13b``)::

    PASS  frozen       19 of 19 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

with ports, pins, pin order, outline, placement, base layers, the clock tree
(one except: the spare flop, now a sink) and the layers V0 and V5 to Pad
kept. A run with every layer listed (``build/signoff_dev13c``) shows what
changed: M1 to M4 and V1 to V3 on the 33 nets, and M5 and V4 on one net::

    fail layer/V4: 1 changes: _42560_ (VIA45 gone from 170.22 5.292)
    fail layer/M5: 1 changes: _42560_ (VIA45 gone from 170.22 5.292)

``_42560_`` is bit 1 of the read data on its way from the read select to the
register, laid on M5. The register's input must now come from the new
AO22, so the net loses the register's pin and its old wire goes. Changing
the read select ahead of that net instead was tried by signature and fails:
at 0x44 the release 1.1 select forces the bit to 0 through its last gate.

Sign-off
========

On the trial build (``make final``, ``make report views``), made with the
scripts and recipe that commit ``a4bb958`` holds, but for the rewire stage's
list of spare cells for the layout picture, which came after the build. ``signoff run signoff/hge.toml --record``
(``build/signoff_record13``, 24 minutes)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       19 of 19 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  faults       6 of 6 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hge: 30 passed; not applicable: antenna, rebuilt, levels, record

The renewed record changes excepted endpoints (348 to 350), power, setup
slack, synthesized cells (49,304 to 49,311), timed endpoints (50,102 to
50,107) and wire length. ``signoff run signoff/hge.toml --release`` on the
same build (``build/signoff_release13``, 15 minutes)::

    PASS  faults       9 of 9 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hge: 31 passed; not applicable: antenna, rebuilt, levels

The frozen figures of both runs: cells added 0, removed 0, resized 0, moved
0, nets rerouted 33. ``make own-checks`` passed on the same build: both base
digests, floorplan and scan targets (every one of 9,539 flops SDFH, 49 free
spare flops apart, all on chains), SLVT share 19.1%, scan shift through the
16 chains and its failure on crossed chains, latency, four-state reset, the
bypass rate run, the hold and hold_reset runs, and the COUNT_HOLD mutants
(9 of 9, and the check failing on a mutated RTL).

``make final FLOW_BUILD=build/flow_check``, from synthesis of the RTL in an
empty folder with the scripts of ``a4bb958``, gave the same GDS but for time
stamps (digest ``764d702d...6396`` both), so the record stands for those
scripts.

Excepted endpoints
==================

``make excepted-endpoints`` lists the endpoints of paths between cfg_clk and
core_clk, which the SDC's ``set_max_delay`` and hold false paths cover, in
release 1.1, release 1.2 and the trial: 173, 174 and 175, counted once in
each of the two modes by sign-off (346, 348, 350)::

    > regs.cull_bypass_reg/D cfg_clk>core_clk      (release 1.2)
    > spare_4_sdfh_0/D cfg_clk>core_clk            (release 1.3)

Each is a new register's data input that takes the register port's write
data (bit 0 and bit 1) and address. They are held by the four-phase
handshake from before the request rises until the acknowledge returns, so
they are stable for at least two core_clk cycles before the synchronized
request lets the core side take them, as for every other register of the
block (specification, section 13.3).

Before and after
================

============================================ ===================== =====================
Figure                                       1.2 (``6bbf917``)     1.3 trial
============================================ ===================== =====================
Setup at SS, func                            +31.2 ps              +31.1 ps
Hold at SS                                   +14.3 ps              +14.3 ps
Hold at FF                                   +3.0 ps               +3.0 ps
Worst SRAM input hold at FF                  +3.7 ps beyond 10 ps  +3.7 ps beyond 10 ps
core_clk spread at SS                        44.2 ps               44.2 ps
core_clk mean insertion at SS                315.5 ps              315.5 ps
Hold cells                                   2,110                 2,110
Placed cells                                 54,182                54,182
Spare cells free                             575                   561
Utilization of the frozen core               46.2%                 46.2%
Power at TT, workload                        55.57 mW              55.58 mW
Nets rerouted against the base               35,669 (1.1)          33 (1.2)
Masks changed                                all signal layers     M1-M4, V1-V3; M5, V4
                                                                   on one net
============================================ ===================== =====================

Spread and insertion from ``make clock-spread``, hold cells from ``make
hold-sinks``, SRAM hold from ``flow/pins.tcl``, the rest from the sign-off
runs above and, for 1.2, from run record "Release 1.2". No locked limit and
none of release 1.1's targets (spread <= 50 ps, mean insertion <= 325.3 ps,
hold cells <= 2,350) is broken.

DRC draws
=========

The twenty further draws of release 1.1 were repeated on the trial layout
(``DRC_GOAL=362 DRC_BATCH=2 DRC_CORES=4 DRC_DEFAULT=build/signoff_record13
flow/drc_seeds.sh``, seeds 1 to 20, two at a time beside the release run, 2
hours 10 minutes). Every draw passed with 0 markers beyond the stock rules
(36,073 to 39,281 stock markers a draw)::

    build/signoff_record13: 73 windows, 73 new, 73 in all
    build/drc_seed_1: 73 windows, 50 new, 123 in all
    ...
    build/drc_seed_19: 73 windows, 4 new, 270 in all
    build/drc_seed_20: 73 windows, 3 new, 273 in all
    covered 273 of 361 windows

``flow/drc_missing.py`` on the windows never drawn (written by
``flow/drc_windows.py`` with ``DRC_MISSING`` set)::

    drc_missing: 88 windows never drawn: 50 overlap an SRAM, 12 lie on the die's edge, 16 both, 10 elsewhere
    drc_missing: 1 of them hold a cell of a changed net: 16 1 (158.2-168.1, 9.8-19.6 um, SRAM)

The draws weigh windows by their wiring, so those over an SRAM's black box
and at the die's edge come rarely; the last ten seeds added 23 windows.
The one window with a cell of the patch that no draw reached lies beside
the south SRAM row under cluster 4; the router's rule check on the spliced
database (route stage) covered it, and found no marker beyond the base's.
The 88 windows are not checked by the sign-off deck.

Release run
===========

``make signoff`` in a fresh clone of ``a4bb958``, started at 00:04, is run
record "Release 1.3".
