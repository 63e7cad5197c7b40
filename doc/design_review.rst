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
specification and the interface document state. Each finding below names the
test or run that covers it.

2 Findings
==========

The findings are listed in the table below. Bench runs are named as in the
verification document, section 2.

===== ========================================================= ======== ========================================================== ============================================
Item  Failing case                                              Severity Fix                                                        Covered by
===== ========================================================= ======== ========================================================== ============================================
R1    The kit's SRAM model ORs a write into the old word: a     serious  Own macro model with a true write, named as the macro's     bench test=loads (reloads with fewer ones,
      fine word loaded with bit 0 then bit 1 reads both set,             model for sign-off                                         then traffic that reads them)
      and a feature reload with fewer ones keeps the old ones
R2    Back-to-back feature loads hold the gather while the      serious  The hash issues only when a slot and a queue entry are     bench test=loads (bursts of feature loads
      hash keeps issuing; the fifth group finds full queues              both free; one count serves the eight lock-step queues     during traffic)
      and the corner columns pair entries with the wrong group
R3    With GROUPS = 4 and a slot loop of 6 cycles a sample      serious  GROUPS is at least the slot loop L measured after          bench test=peak and test=workload figures;
      takes 12 cycles, over the limit of 11                              placement                                                  L recorded in the run records
R4    A register write acknowledged just before a core reset    serious  The register block and the core side of the handshake     bench test=reset_core (a core reset in each
      is lost while cfg_ack still completes                              belong to the register port reset                          cycle of a register transfer)
R5    scan_en held at one value in every mode leaves the scan   serious  scan_en is held at 0 only in func; in shift it is a timed  sign-off timing checks in the shift mode
      enable tree untimed                                                input with 40% of the period                               (first full pass)
R6    M6 and M8 both horizontal and no M7 straps: the top mesh  serious  Vertical M7 straps, with via cut pitches that keep the     sign-off grid and ir checks (first full
      reaches the lower grid only where straps overlap                   kit's spacing                                              pass)
R7    "Parity" meant both the 1-bit brick parity and the 3-bit  minor    The gather's bank select q is the 3-bit vector of the      bench test=levels (every q at every level)
      bank select; base corner (1,1,0) went to the wrong bank            base corner's low bits
R8    scan_out in func had no output delay, an unconstrained    minor    Every scan port has 40% of its clock's period in both      CI constraint check and sign-off sdc and
      endpoint                                                           modes                                                      constrained checks
R9    An asynchronous reset with a synchronizer kept in_ready   minor    Both resets are synchronous and timed; the edge on which   bench test=reset_core and test=reset_cfg
      high for three edges after the pin fell                            a reset acts and the transfer dropped on it are stated
R10   The cull stall could not keep the hash busy with          minor    The stall threshold counts only candidates (coarse bit     bench test=workload figure; queue model of
      survivors at 0.12 per cycle against 0.125                          set) and is judged against the 11-cycle figure             the specification, section 5.1
R11   The core sized at 48% from the synthesized count reads    minor    Utilization measured on the final layout; the outline is   CI floorplan check; final-layout check
      about 50% after scan, tree and hold repair                         sized from the measured area at RTL freeze                 (first full pass)
S1    The user cannot tell when a frame has drained, so a       serious  STATUS.IDLE; loads and resolution writes are made only     bench test=registers and every DRAIN of the
      table load corrupts the last queued samples                        with the input stopped and IDLE read as 1                  cases (IDLE polled)
S2    A register port reset alone clears RESl while the         serious  While the register block is in reset, in_ready is low     bench test=reset_cfg
      candidate port keeps accepting samples                             and the candidate path is flushed; RESl reset to 0 and
                                                                         must be written again
S3    Long runs of survivors (16 full batches, then 517 empty)  serious  The sustained workload is defined by the ray traversal     bench test=workload; queue model
      give 13.6 cycles per sample at 97% culled                          (runs of 2 to 6 survivors); the long-run figure is
                                                                         stated as outside it
===== ========================================================= ======== ========================================================== ============================================
