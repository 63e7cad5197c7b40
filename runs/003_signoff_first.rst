.. ============================================================================
.. 003_signoff_first.rst: first complete sign-off run
.. ============================================================================

=====================================
Run 003: First complete sign-off run
=====================================

``signoff run signoff/hge.toml`` was run on the routed database of run 002.

A first attempt stopped in every check that reads the final netlist::

    ERROR: Cannot add cell `\sram_clock_0' because a signal with the same
    name was already created

The clock-tree stage had named each SRAM clock buffer after the net that it
drives. ``eco.tcl`` was added as a scripted stage on the routed database and
renames the ten buffers, leaving the layout unchanged. The GDS was streamed
again from the renamed database.

The second attempt ran every check. 27 passed, among them equivalence with
the synthesized netlist and with the RTL, gate-level simulation of all eleven
bench runs, crossings, structure, DRC (0 markers outside the stock rules),
LVS, routing, grid, IR drop (0.74%, estimate), power (56.0 mW, estimate) and
clocks. Two failed::

    FAIL  slack  hold/func/SS: -0.007884 ns, scan_in[9] to
                 cull.coarse_plane[5].bits[3]_reg/SI; 1 of 19901 endpoints
                 hold/func/FF: -0.000133 ns, regs.counter[1].value[0]_reg/QN
                 to regs.batch_event_reg/SI; 1 of 19901 endpoints
                 hold/shift/SS: -0.17406 ns, cfg_port.request_reg/QN to
                 regs.request_sync.first_stage_reg/D; 108 of 29534 endpoints
    ERROR record runs/signoff.csv has no row for hge

The shift-mode misses come from the two trees. In shift both clock ports
carry the one scan clock, so the register port crossings are timed for hold,
and ``cfg_clk`` arrives about 170 ps before ``core_clk``. The flow repairs
with the functional SDC, in which the crossings carry no hold check, so no
stage saw them. The functional misses are scan inputs reaching an SI pin
within 8 ps of the hold edge.

Figures
=======

The figures are given in the table below.

======================== =========================== ==================
Figure                   Value                       Limit
======================== =========================== ==================
setup slack              +55.3 ps (func, SS)         >= 0
hold slack               -174.1 ps (shift, SS)       >= 0
clock skew               92 ps                       (reported)
port skew                47 ps                       (clocks check passed)
clock slew               44.4 ps                     <= 60 ps
placed cells             59,518                      about 50,000 planned
utilization              45.6%                       48% at freeze
IR drop                  0.74% (estimate)            <= 2%
power                    55.96 mW (estimate)         (reported)
cycles per sample        9.05 and 8.00 (peak)        <= 11 and <= 8
======================== =========================== ==================

The hold misses were taken into the ECO stage (run 004). A third whole run
with ``--record`` gave the same results and wrote ``runs/signoff.csv``;
with the two rows of ``signoff/pending`` in place, ``--only slack`` reads
SIGNOFF PARTIAL with slack OPEN, so a whole run would end SIGNOFF OPEN.
