.. ============================================================================
.. design_review.rst: findings of the plan's reviews and their cover
.. ============================================================================

===========================
Amaranth-HGE Design Review
===========================

1 Scope
=======

The architecture plan was reviewed against the requirements alone, before any
design work, by working concrete cases through it: ordinary operation; limits,
errors and mode changes; and the budgets. A second reading of the plan and the
requirements added cases S1 to S3. The plan was then fixed as the
specification and the interface document state. After the first full pass
to sign-off, what had landed was read again against the requirements, which
added R12 to R15 (section 3). The speed grade's plan added G12 to G16
(section 4), and the power recovery's plan R17 to R21 (section 5). Each
finding names the test or run that covers it.

2 Findings
==========

The findings are listed in the table below. Bench runs are named as in the
verification document, section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM model ORs a write into the old word: a fine word loaded with bit 0 then bit 1 reads both set, and a feature reload with fewer ones keeps the old ones
     - serious
     - Own macro model with a true write, named as the macro's model for sign-off
     - bench test=loads (reloads with fewer ones, then traffic that reads them)
   * - R2
     - Back-to-back feature loads hold the gather while the hash keeps issuing; the fifth group finds full queues and the corner columns pair entries with the wrong group
     - serious
     - The hash issues only when a slot and a queue entry are both free; one count serves the eight lock-step queues
     - bench test=loads (bursts of feature loads during traffic)
   * - R3
     - With GROUPS = 4 and a slot loop of 6 cycles a sample takes 12 cycles, over the limit of 11
     - serious
     - GROUPS is at least the slot loop L measured after placement
     - bench test=peak and test=workload figures; L recorded in the run records
   * - R4
     - A register write acknowledged just before a core reset is lost while cfg_ack still completes
     - serious
     - The register block and the core side of the handshake belong to the register port reset
     - bench test=reset_core (a core reset in each cycle of a register transfer)
   * - R5
     - scan_en held at one value in every mode leaves the scan enable tree untimed
     - serious
     - scan_en is held at 0 only in func; in shift it is a timed input with 40% of the period
     - sign-off timing checks in the shift mode (first full pass)
   * - R6
     - M6 and M8 both horizontal and no M7 straps: the top mesh reaches the lower grid only where straps overlap
     - serious
     - Vertical M7 straps, with via cut pitches that keep the kit's spacing
     - sign-off grid and ir checks (first full pass)
   * - R7
     - "Parity" meant both the 1-bit brick parity and the 3-bit bank select; base corner (1,1,0) went to the wrong bank
     - minor
     - The gather's bank select q is the 3-bit vector of the base corner's low bits
     - bench test=levels (every q at every level)
   * - R8
     - scan_out in func had no output delay, an unconstrained endpoint
     - minor
     - Every scan port has 40% of its clock's period in both modes
     - CI constraint check and sign-off sdc and constrained checks
   * - R9
     - An asynchronous reset with a synchronizer kept in_ready high for three edges after the pin fell
     - minor
     - Both resets are synchronous and timed; the edge on which a reset acts and the transfer dropped on it are stated
     - bench test=reset_core and test=reset_cfg
   * - R10
     - The cull stall could not keep the hash busy with survivors at 0.12 per cycle against 0.125
     - minor
     - The stall threshold counts only candidates (coarse bit set) and is judged against the 11-cycle figure
     - bench test=workload figure; queue model of the specification, section 5.1
   * - R11
     - The core sized at 48% from the synthesized count reads about 50% after scan, tree and hold repair
     - minor
     - Utilization measured on the final layout; the outline is sized from the measured area at RTL freeze
     - CI floorplan check; final-layout check, 47.5% on the frozen outline (run record "Clean rebuild to sign-off")
   * - S1
     - The user cannot tell when a frame has drained, so a table load corrupts the last queued samples
     - serious
     - STATUS.IDLE; loads and resolution writes are made only with the input stopped and IDLE read as 1
     - bench test=registers and every DRAIN of the cases (IDLE polled)
   * - S2
     - A register port reset alone clears RESl while the candidate port keeps accepting samples
     - serious
     - While the register block is in reset, in_ready is low and the candidate path is flushed; RESl reset to 0 and must be written again
     - bench test=reset_cfg
   * - S3
     - Long runs of survivors (16 full batches, then 517 empty) give 13.6 cycles per sample at 97% culled
     - serious
     - The sustained workload is defined by the ray traversal (runs of 2 to 6 survivors); the long-run figure is stated as outside it
     - bench test=workload; queue model

3 Findings after the first full pass
====================================

The findings on the signed-off layout of the first full pass (run record
"Clean rebuild to sign-off") are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Rows R4 and S2 of the table above had a letter of "bench" moved into the fix column
     - minor
     - Rows mended
     - this table
   * - R13
     - The scan inputs needed a flow-only hold margin of 50 ps because their wires ran from pins on the north-west to bands as far as the south edge (34 to 301 um, with 3 to 7 buffers each)
     - minor
     - Each scan port stands beside the end of its chain, and the margin is removed (specification, section 6)
     - scan input table of the report stage, with wire lengths and hold slacks, and sign-off slack in both modes (run record "Scan ports by their chains")
   * - R14
     - The FF hold slack of +3.5 ps rests on two SRAM clock buffers made faster and on the macro's typical-only hold figure of 50 ps
     - serious
     - None in the design. The slack at every SRAM input pin at FF and SS, and what a hold figure 10 ps larger would leave, are stated in the specification, section 10
     - SRAM pin table of the report stage (run record "Scan ports by their chains")
   * - R15
     - About 8,900 hold buffers, 21% over the planned cell count; two thirds of the hold-buffer chains of the tree trial ended at scan inputs between flip-flops of different clock gates
     - minor
     - Each chain is ordered by clock arrival within its 6 um columns once the tree is built (specification, section 6)
     - hold buffer counts of the tree stage and placed cells at sign-off (run record "Scan ports by their chains")


4 Findings on the speed grade
=============================

The plan of the 1.2 GHz grade ``hge_1g2`` was reviewed in the same way
before its RTL work. Its findings, numbered R12 to R16 in that review, are
listed as G12 to G16 in the table below, apart from section 3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G12
     - The first draft dropped the 48% utilization: the core of 33,312 um2 leaves about 8,800 um2 for cells at 48%, against 8,211 um2 on release 1.3, and 60,000 cells read about 49%
     - serious
     - The grade keeps the outline, the pins and 48%, so cell area may grow by about 586 um2; retime before adding stages, SLVT before upsizing, recover buffers (specification, section 15.4)
     - floorplan check on the grade's final layout, with the pin and outline items against release 1.3's pin table
   * - G13
     - Release 1.3's worst stage, one 17-gate adder behind 180 ps of buffering from a 32-load register, is about 170 ps short at 833 ps under a rule of one adder a stage
     - serious
     - Every stage is held to about 600 ps at SS with its fanout. The fresh placement at 833 ps showed that the adders fit once sized, and that the stages bound by fanout buffering need copied registers (specification, section 15.2)
     - work list (run record "Work list at 833 ps") and placed timing of the grade
   * - G14
     - A third output entry or a deeper hash raises the survivors held with out_ready low above 32, which the locked bench checks
     - serious
     - Each holding place added lowers the stall threshold by one. Revision 2 adds none, so the threshold stays 16 (specification, section 15.3)
     - locked peak case's held-survivor check (32) and the workload figure
   * - G15
     - Sign-off holds registers on port paths within 5% of the period (41.7 ps) of the mean arrival; a 50 ps spread target no longer covers it
     - serious
     - Spread target 40 ps at SS, trimmed from 35 ps; port-path registers within 35 ps at every corner (specification, section 15.5)
     - spread report and sign-off's clocks check at every corner
   * - G16
     - The register block was called unchanged, but only the cfg_clk front end runs at 200 MHz; the register block and counters run on core_clk
     - minor
     - The specification says so (section 15.2)
     - sign-off's timing of the grade

5 Findings on the power recovery
================================

The plan for release 2.1, a clock gate on every SRAM macro of ``hge_1g2``,
was reviewed the same way before its RTL. The findings are listed in the
table below, with the specification's section for each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The block's ``ICGx1`` driving the macro's 25 fF clock pin gives a rising slew of about 230 ps at TT against sign-off's 60 ps clock-pin limit, and the tree stage, which takes every macro clock pin off its net, would cut a gate in the RTL out of the clock path
     - serious
     - Each macro keeps its own ``BUFx4`` at its pin, driven by the gate; the tree stage takes the gate's clock pin off the net and hangs it at the arrival that keeps the macro's pin where release 2.0 had it (specification, section 16.6)
     - sign-off's slew and timing checks, the tree stage's SRAM clock lines, ``make gate-enables``
   * - R18
     - A feature bank's gate enabled by ``dequeue`` alone gets no edge in a load cycle, since ``dequeue`` is low then and the queue is empty between frames, so all 2,048 feature words are lost
     - serious
     - Each gate's enable is the macro's whole ``ce_in`` term, write or read; the registered superset that the plan allowed is not needed, since the enables meet timing (specification, section 16.2)
     - every locked case, each of which loads its tables first
   * - R19
     - A gate held closed by the flush of a register port reset loses the load words taken in the flush (about six core cycles for each ``cfg_clk`` cycle of the reset) without a flag; sign-off's two-state gate-level run and the four-state check would not show it
     - serious
     - No reset holds a gate closed: the enable is ``ce_in``, whose load term takes the core reset alone (specification, section 16.3)
     - test=reset_load, and the fault ``flushed_sram_gate`` that it catches while every locked run passes
   * - R20
     - The register-gating rule "idle for more than half the workload" reaches the synchronizers, whose levels hold for most of it; an enable from the register port's request register would be an unsynchronized path into a gate's latch
     - serious
     - The synchronizers, the core reset register and the ``cfg_clk`` front end are never gated, and release 2.1 adds no register gate (specification, section 16.4)
     - sign-off's crossings check, test=registers and the reset runs
   * - R21
     - 2,579 of the workload's 6,210 cycles after reset are the opening table load, where most of the macro-gating saving falls, so the workload figure overstates the gain in a long frame
     - minor
     - The workload's energy is reported split into load and stream parts for releases 2.0 and 2.1, beside the idle power (specification, section 16.7)
     - ``make power-parts`` on each release's sign-off netlist and parasitics
