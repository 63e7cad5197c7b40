.. ============================================================================
.. 015_release.rst: release 1.3, metal-only ECO on release 1.2 and the release bars
.. ============================================================================

=========================================
Run 015: Release 1.3
=========================================

``make signoff`` was run in a fresh clone of the release commit ``a4bb958``
with an empty build folder and an empty home folder, and the clone stayed
on that commit from start to end; no file came into it from elsewhere. The
run took 2 hours 58 minutes at 26.4 GB (10,711 s, 00:04 to 03:03), beside
the trial's twenty DRC draws for the first two hours::

    start Sat Dec 26 00:04:19 UTC 2026 at a4bb958e521d81b102533434cb20ca6e5934c5a4
    make signoff exit 0 at Sat Dec 26 03:02:51 UTC 2026

Base
====

``make base`` rebuilt release 1.2 from ``6bbf917``, which rebuilt release
1.1 from ``91ad74f``; release 1.1's route took 3,163 s and release 1.2's
route of every signal net 3,656 s (26.4 GB). ``make base-check``, run by the
own checks::

    gds_digest: PASS build/base/flow/9_eco.gds equals the recorded layout but for time stamps
    gds_digest: PASS build/base/src/build/base/flow/7_eco.gds equals the recorded layout but for time stamps

ECO
===

The stages repeated the trial of run record "CONTROL.COUNT_HOLD as a
metal-only ECO on 1.2"::

    eco_spares: PASS 40232 register, macro and clock gate inputs of the new netlist (both sets of patterns) have the same signature in the patched base
    eco_rewire: spare_4_sdfh_0 on clknet_4_10__leaf_core_clk_regs (M1 M2 M3), scan ahead of regs.drop_flag_reg, 21.8 um away
    eco_rewire: changed net _42560_ has wires on M1 M2 M3 M4 M5
    eco_rewire: 32 nets change their pins, 18 of them lose their wires
    eco_rewire: 14 spares used, 14 new nets
    eco_markers: PASS no marker names a changed net, and every other marker is the base's
    eco_route13: clean after round 3

The route stage took 877 s at 10.4 GB. Its GDS equals the trial's, and the
digest is recorded in ``runs/release_1.3_gds.sha256`` (the path is given
here from the clone's root)::

    gds_digest: PASS build/flow/11_eco.gds equals the recorded layout but for time stamps

Sign-off
========

The command's run inside ``make signoff`` (``build/signoff/hge``)::

    PASS  lock, size, coverage, structure, bench, design, mutants, equiv,
          placement, grid, macros, crossings, frozen (19 of 19), gatesim,
          parasitics, electrical, slack, corners, rtl, lvs, power, ir, drc,
          routing, exceptions, clocks, constrained, sdc, goals,
          faults (6 of 6), record (17 of 17)
    SIGNOFF PASS hge: 31 passed; not applicable: antenna, rebuilt, levels

Frozen figures: cells added 0, removed 0, resized 0, moved 0; nets rerouted
33. Every own check passed after it: floorplan and scan targets, SLVT share
19.1%, scan shift through the 16 chains and its failure on crossed chains,
gather round trip and merge, four-state reset, the bypass rate run, the
hold and hold_reset runs, the COUNT_HOLD mutants (9 of 9, and the check
failing on a mutated RTL), and both base digests.

``signoff run signoff/hge.toml --release`` on that build, with an empty home
folder (``build/signoff_release``):

    PASS  faults       9 of 9 items passed, 222 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hge: 31 passed; not applicable: antenna, rebuilt, levels

The nine planted faults were caught as on the trial, with the fault
scripts and patches of ``a4bb958`` (brought to the final database of this
release, ``build/flow/11_eco.odb``, before the trial), and nothing was
changed between the runs. signoff/pending is empty.

Figures
=======

The figures of release 1.3 are those of the trial (run record
"CONTROL.COUNT_HOLD as a metal-only ECO on 1.2", section Before and after),
since the layout is the same but for time stamps: setup +31.1 ps at SS, hold
+14.3 ps at SS and +3.0 ps at FF, SRAM input hold +3.7 ps beyond the 10 ps
margin, core_clk spread 44.2 ps and mean insertion 315.5 ps at SS, 2,110
hold cells, 54,182 cells with 561 spares free, 46.2% utilization, 55.58 mW
at TT, 33 nets rerouted, M1 to M4 and V1 to V3 changed, and M5 and V4 on one
net.

Not checked: 88 of the 361 DRC windows were never drawn (run record
"CONTROL.COUNT_HOLD as a metal-only ECO on 1.2", section DRC draws), and the
kit has no antenna rules. SRAM figures rest on the macro's typical-only view
and are estimates.
