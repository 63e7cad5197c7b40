.. ============================================================================
.. 026_port_crossings.rst: register port checks on releases 1.3 and 2.1
.. ============================================================================

==========================================================
Run 026: Register port crossings of releases 1.3 and 2.1
==========================================================

Three figures of the register port were taken on final layouts: the
structure check of the grade with its unread-input waiver narrowed to the
twenty write data bits that no register reads, the shift-mode clock window
of release 2.1, and the crossing delays of release 1.3 against the stated
``cfg_ack`` edge. The build folder was empty, so both layouts were rebuilt
first, and each matches its recorded GDS digest. The runs were made at
commit ``92ea414``, whose stage inputs equal release 2.1's, with
flow/crossing_delays.tcl as commit ``9fa9852`` holds it.

Builds
======

Release 2.1's layout was rebuilt on main by ``make report`` and ``make
final`` at 4 threads, 8 for the detailed route. Since the release commit
``9a64828`` no stage input has changed, and the GDS digest holds::

    gds: wrote build/flow/7_eco.gds, 210 cells
    gds_digest: PASS build/flow/7_eco.gds equals the recorded layout but for time stamps

Release 1.3 was rebuilt by ``make release13``, which rebuilds releases 1.1
and 1.2 inside its tree (run record "Release 1.3 rebuilt from its commit")::

    eco_route13: clean after round 3
    gds_digest: PASS build/base/flow/9_eco.gds equals the recorded layout but for time stamps
    gds_digest: PASS build/base/src/build/base/flow/7_eco.gds equals the recorded layout but for time stamps
    gds_digest: PASS build/release13/flow/11_eco.gds equals the recorded layout but for time stamps

The two rebuilds ran side by side. A watcher stopped each later detailed
route process (SIGSTOP) until the earlier one had ended, so that no two of
the 25 GB routes held memory together. Its first version looked for the
wrong process name, and release 2.1's route ran for about five minutes
beside release 1.1's, in its pin access at 1.4 GB, before it was stopped by
hand. A stopped router resumes where it stood, and every digest above
holds. The stage times in the table below are wall time, stops included.
This machine routed about 1.5 times slower than the one of run record
"Release 1.3 rebuilt from its commit" (release 1.1's route 4,140 s against
2,779 s, with no other route beside it but for those five minutes).

=============================== ========= ============ ==========================
Stage                           Time s    Peak memory  Note
=============================== ========= ============ ==========================
release 2.1, route              7,539.0   24.9 GB      about 3,400 s of it stopped
release 1.1, detailed route     4,140.0   25.1 GB
release 1.2, ECO route          9,239.3   25.8 GB      about 3,540 s of it stopped
release 1.3, metal route        1,148.8   10.4 GB
=============================== ========= ============ ==========================

Unread-input waiver
===================

The waiver of the grade's configuration had named ``cfg_wdata[2*]`` and
``cfg_wdata[3*]``, which in sign-off's names also match ``cfg_wdata[2]`` and
``cfg_wdata[3]``. Those two bits are read (RES0 to RES7 take bits 11 to 0,
and a STATUS write clears LOAD_DROP with bit 2), so the waiver was wider
than its reason. It now names ``cfg_wdata[12]`` to ``cfg_wdata[31]`` one by
one, with the four reserved ``in_data`` bits. No other name of the
configuration has a wildcard after a digit. ``signoff run
signoff/hge_1g2.toml --only logic`` on the rebuilt layout gave::

    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 43 s
            note: unread inputs that are listed: 24
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  crossings    7 of 7 items passed, 90 s
    PASS  rtl          6 of 6 items passed, 108 s
    SIGNOFF PARTIAL hge_1g2 (not signed off): 5 passed; not applicable: frozen; not run: lock, ...

Shift-mode window of release 2.1
================================

The report stage's table of hold between the clocks, in shift mode with
extracted parasitics, reads on release 2.1's final layout::

    Clock arrival at the registers, shift mode, extracted parasitics
    clock     corner    pins   mean_ps    min_ps    max_ps
    core_clk  SS        9624     289.8     282.6     318.7
    core_clk  FF        9624     177.8     168.4     198.9
    cfg_clk   SS          58     304.4     292.7     306.2
    cfg_clk   FF          58     175.0     171.4     175.9

    Hold between the clocks, shift mode
    crossing             corner    hold_ps  endpoint
    cfg_clk to core_clk  SS           99.4  regs.level[4].value[3]_reg/D
    cfg_clk to core_clk  FF           30.1  regs.cull_bypass_reg/D
    core_clk to cfg_clk  SS           10.6  cfg_port.cfg_rdata[9]_reg/D
    core_clk to cfg_clk  FF            8.6  cfg_port.cfg_rdata[9]_reg/D

A scan clock that reaches ``cfg_clk`` early eats the hold slack from
``cfg_clk`` to ``core_clk``, and one that reaches it late the slack back, so
the window at FF runs from 30 ps before to 8 ps after ``core_clk``. The
integration notes had given release 1.2's window, 26 ps before to 11 ps
after; the late side is 3 ps narrower on release 2.1.

=============================== =========== ===========
Figure                          Release 1.2 Release 2.1
=============================== =========== ===========
cfg_clk to core_clk, hold FF    26.5 ps     30.1 ps
core_clk to cfg_clk, hold FF    11.8 ps     8.6 ps
cfg_clk to core_clk, hold SS    92.5 ps     99.4 ps
core_clk to cfg_clk, hold SS    19.9 ps     10.6 ps
cfg_clk less core_clk mean, SS  +2.6 ps     +14.6 ps
cfg_clk less core_clk mean, FF  -4.3 ps     -2.8 ps
=============================== =========== ===========

Release 2.0's window was not measured, since its layout was not rebuilt.

Crossing delays of release 1.3
==============================

``cfg_ack`` must rise on the third ``cfg_clk`` edge after the first edge
that samples ``cfg_req`` high. The request crosses to the core
synchronizer, waits up to one ``core_clk`` period for an edge, the
acknowledge register rises two edges later, and the acknowledge must cross
back before the next ``cfg_clk`` edge. Each crossing is bounded by the
functional SDC to one ``core_clk`` period, so at 1.0 GHz the bound alone
gives 2D + 3T = 5,000 ps, the whole ``cfg_clk`` period. ``make
crossing-delays`` (flow/crossing_delays.tcl) measures what each crossing
takes on release 1.3's final layout, with its own SDC and parasitics
extracted in the script's session as in the report stage: the period less the maximum-delay slack, which counts the data
delay with 5% OCV and the capture flop's setup. It adds three ``core_clk``
periods, the 30 ps setup uncertainty at each of the two captures and the
clock arrival differences between the four flops of the loop. The worst
crossing of each direction is used, which is a data path rather than the
request or acknowledge itself::

    core_clk period 1000.0 ps, cfg_clk period 5000.0 ps, setup uncertainty 30.0 ps

    corner crossing               slack_ps  used_ps  start -> end
    SS     cfg_clk worst             201.7    798.3  cfg_port.address[3]_reg/QN -> regs.cull_bypass_reg/D
    SS     cfg_clk request           672.6    327.4  cfg_port.request_reg/QN -> regs.request_sync.first_stage_reg/D
    SS     core_clk worst            838.0    162.0  regs.read_data[2]_reg/QN -> cfg_port.cfg_rdata[2]_reg/D
    SS     core_clk acknowledge      869.8    130.2  regs.acknowledge_reg/QN -> cfg_port.acknowledge_sync.first_stage_reg/D
    FF     cfg_clk worst             584.2    415.8  cfg_port.address[3]_reg/QN -> regs.cull_bypass_reg/D
    FF     cfg_clk request           841.8    158.2  cfg_port.request_reg/QN -> regs.request_sync.first_stage_reg/D
    FF     core_clk worst            918.3     81.7  regs.read_data[2]_reg/QN -> cfg_port.cfg_rdata[2]_reg/D
    FF     core_clk acknowledge      933.7     66.3  regs.acknowledge_reg/QN -> cfg_port.acknowledge_sync.first_stage_reg/D

    Handshake count, worst crossing of each direction
    corner   request acknowledge core_wait uncertainty      skew     total    margin  verdict
    SS         798.3       162.0    3000.0        60.0       0.5    4020.8     979.2  PASS
    FF         415.8        81.7    3000.0        60.0       0.3    3557.8    1442.2  PASS
    CROSSING PASS

The report's clock arrival lines were cut from the table above. At SS the
request leaves its flop at 307.0 ps and meets the synchronizer at 331.2 ps,
and the acknowledge leaves at 331.2 ps and meets its synchronizer at
306.5 ps, so the skew around the loop is 0.5 ps. The worst path from
``cfg_clk`` is the read of an address into CONTROL.CULL_BYPASS, through the
cells of the release 1.2 patch, 798.3 ps with setup. Taken with the worst
return path, the acknowledge reaches its ``cfg_clk`` synchronizer 979.2 ps
before the edge that the stated count needs at SS and 1,442.2 ps at FF. The
request and acknowledge alone take 327.4 and 130.2 ps at SS. So on release
1.3's layout ``cfg_ack`` rises and falls on the stated edge at every phase
of the two clocks, although the bound alone would not ensure it.
Specification section 10 cites this run for that reason.

``make crossing-delays-fail`` runs the same measurement with a ``cfg_clk``
period of 3 ns, three ``core_clk`` periods, which no layout can meet::

    SS         798.3       162.0    3000.0        60.0       0.5    4020.8   -1020.8  FAIL
    FF         415.8        81.7    3000.0        60.0       0.3    3557.8    -557.8  FAIL
    CROSSING FAIL: the acknowledge can miss the cfg_clk edge that the stated count needs

Not run
=======

No full sign-off run and no ``--release`` run were made, and no own check
beyond those above. The grade's constraints and layout are unchanged, so
its crossings were not measured with the new script. Release 1.3's shift
window was not measured either.
