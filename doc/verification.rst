.. ============================================================================
.. verification.rst: test plan, bench runs and case files
.. ============================================================================

==========================
Amaranth-HGE Verification
==========================

1 Method
========

The reference model (``model/``) is bit-exact for the whole block. It builds
each test's tables, resolutions and candidate traffic, computes the expected
feature samples, and writes both into ``tests/cases/``. The self-checking
top-level bench (``tb/``) reads a case, drives it into the block with its own
timing (random gaps, back-pressure and resets where the run calls for them),
and compares every feature sample, in order, with the expected list. It also
checks the port protocols, the registers and the throughput figures.

2 Bench runs
============

The bench has the runs in the table below. Together they take under 40 s in
Verilator. The last four runs are given to sign-off as extra bench runs, since the
design description holds twelve runs at most. Sign-off leaves an extra bench
out at a release, so ``make own-checks`` runs them as well.

=================================== ===================================================================
Run                                 Content
=================================== ===================================================================
test=workload                       sustained workload (specification, section 5.1); input valid every
                                    cycle, output always ready; prints ``FIGURE cycles_per_sample``
test=peak                           nothing culled, input valid every cycle, output always ready;
                                    prints ``FIGURE peak_cycles_per_sample`` over the steady state
test=random                         random traffic, partial batches, random input gaps, output
                                    back-pressure
test=levels                         R = 0, 1, 9, 10 and 4095, and every bank select q of the base corner
test=numeric                        NaN, subnormal, largest, negative and cancelling features
test=loads                          bursts of feature loads during traffic, reloads that clear bits,
                                    loads to unmapped addresses
test=brick                          batches that break the two-brick rule
test=registers                      every register, W1C, counters, IDLE
test=reset_core                     core reset alone in mid-traffic, in each cycle of a register
                                    transfer, and a transfer in the first cycle after it
test=reset_cfg                      register port reset alone in mid-traffic, in each cycle of a
                                    register transfer, and an access in the first cycle after it
test=reset_both                     both resets at their minimum lengths, together and overlapped,
                                    from a random start state
test=control                        every present lane kept while CONTROL.CULL_BYPASS is 1, with brick
                                    errors and counters as for any candidate, the same batches culled
                                    by the grid once it is 0, writes while the survivor queue is full
                                    and batches wait in the cull, and the value kept through a core
                                    reset and cleared by a register port reset
test=peak +cases=tests/cases/bypass as test=peak, with CULL_BYPASS = 1 and 100 full batches of
                                    workload rays that the grid would mostly cull
test=hold                           CONTROL.COUNT_HOLD over whole frames (every counter's events pass,
                                    counts stay, STATUS is set), counting again from the first event
                                    after the clear, with CULL_BYPASS, and a write between two events
                                    of each counter
test=hold_reset                     core resets while held (counts and COUNT_HOLD kept, also in
                                    mid-traffic), writes in traffic, register port resets while held
test=reset_load                     new table words right after register port resets of 2 to 11
                                    cycles, the first of each taken while the core side is still
                                    flushed, then traffic whose samples read every one of them
=================================== ===================================================================

3 Case files
============

A case is a pair of text files for ``$readmemh``: ``NAME.stim`` and
``NAME.exp``. Each line holds one record of fixed width in hexadecimal, with
no comments. A line of all zeros ends the file.

3.1 Stimulus records
--------------------

A stimulus record is 320 bits (80 hexadecimal digits). Bits [319:312] hold
the operation, [311:256] an argument and [255:0] the data. The bench carries
out the records in order on the input side, while its output side checks
samples concurrently.

==== ============= ============================ ====================================================
Op   Name          Argument                     Action
==== ============= ============================ ====================================================
0x01 BATCH         unused                       send data as one candidate batch (``in_data``)
0x02 LOAD          [11:0] load address          send data[63:0] as one load word
0x03 WRITE         [7:0] register address       register write of data[31:0]
0x04 READ          [7:0] register address,      register read; compare (read ^ data[31:0]) & mask
                   [55:24] mask                 with 0
0x05 DRAIN         unused                       poll STATUS until IDLE reads 1; every sample sent
                                                so far must then have been received
0x06 SECTION       [15:0] section number        start a new section of expected samples
0x07 CORE_RESET    [15:0] length in cycles      pulse ``core_rst_n`` low
0x08 CFG_RESET     [15:0] length in cycles      pulse ``cfg_rst_n`` low
0x09 IDLE          [15:0] cycles                hold the input side idle
0x0A MARK          [15:0] mark number           a place where the bench may add its own reset,
                                                timed into the register transfer that follows
==== ============= ============================ ====================================================

3.2 Expected records
--------------------

An expected record is 288 bits (72 hexadecimal digits). Bits [287:280] hold
the kind, [269:256] the tag and [255:0] the features.

==== ============= ====================================================================
Kind Name          Meaning
==== ============= ====================================================================
0x01 SAMPLE        the next feature sample of the current section
0x02 SECTION       the samples that follow belong to section [15:0]
==== ============= ====================================================================

The section number of a SECTION record is in bits [15:0]. After a MARK the
case starts a new section and loads the coarse planes and RES0 to RES7 again,
so that the section is right whether or not the bench added a reset there.
Samples of a section leave in the listed order. A reset drops the samples of
the current section that have not left, so the samples received from that
section before the reset must be the first ones of its list, in order, and
the bench then moves on to the next section.

4 Planted faults
================

Sign-off plants each fault in the table below in a copy of the project and
its build, and the named check must then fail where it passed before. The
patches are kept in ``tests/cases/faults/``, and the scripts that link a
netlist database or edit the final database are in ``tests/faults/``. An
extra bench run is no item of sign-off's bench check, so the run that catches
``flushed_sram_gate`` is named as the fault's command. The
last three faults need the routed layout, so they are planted only at a
release. The kit's fakeram model is not used for the first fault, because
sign-off corrects its OR write before simulation. The project's own SRAM
model is patched with that write instead.

======================= ================================================= ==========================
Fault                   Change                                            Caught by
======================= ================================================= ==========================
sram_or_write           SRAM model ORs a write into the old word          bench
full_queue_issue        hash issues with the bank queues full             bench
core_reset_registers    core reset clears RES0 to RES7 (design review,    bench, test=reset_core
                        item R4)
unsynchronized_request  register request taken without its synchronizer   crossings
late_gather_return      three registers added in the gather return        ``tests/latency/run.sh``
tail_valid_no_reset     output queue tail flag kept through reset         ``tests/xreset/xreset.sh``
flushed_sram_gate       the flush of either reset holds every SRAM        test=reset_load
                        disabled (design review, item R19)
crossed_scan_chains     chains 3 and 7 swap their scan inputs             ``flow/scan_shift.sh``
mirrored_feature_bank   one feature bank mirrored in place                ``flow/check_floorplan.tcl``
slvt_share              every LVT cell swapped to SLVT                    ``flow/check_vt.tcl``
======================= ================================================= ==========================
