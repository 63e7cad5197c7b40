.. ============================================================================
.. specification.rst: block specification and implementation plan
.. ============================================================================

============================
Amaranth-HGE Specification
============================

1 Design
========

Amaranth-HGE is an occupancy-gated hash-grid encoder for radiance-field
rendering. It takes four candidate samples per cycle, drops those whose cell
is empty in a two-level occupancy grid, and for each survivor looks up eight
levels of a feature grid and emits 16 BF16 features. The block ``hge`` is
hardened flat on ASAP7 at 1.0 GHz (release 1.3) and at 1.2 GHz (the grade
``hge_1g2`` of section 15, which main builds), with ten ``fakeram_256x64`` macros and
about 50,000 placed standard cells, and is signed off at the slow corner. The
renderer carries eight instances, one for each screen region.

The ports, registers, load map and reset behaviour are given in the
interface document (Amaranth-HGE Interface). This document gives the
implementation: the pipeline, the units, the numeric formats, the budgets,
the floorplan and the clocking.

2 Pipeline
==========

2.1 Units
---------

Data flows from west to east through the units in the table below.

================ ============================================ ================================= ========
Unit             Function                                     Main storage                      Stages
================ ============================================ ================================= ========
Cull             brick and cell index, coarse test, fine read  coarse grid (512 flops), OCC0/1  4
Compact          merge survivors with the residual            residual of up to 3 samples       1
Survivor queue   16 samples, up to 4 written a cycle          16 x 62 bits                      1
Hash             scale, corners, bank and index, weights      sample register                   7
Gather           request butterfly, bank queues, bank read,   FB0 to FB7, queues of 4           3
                 return butterfly
Corner columns   entries and weights of the groups in flight  GROUPS x 8 x 29 bits              1
Interpolate      weighted sums, BF16 rounding, assembly       output queue of 2 samples         7
Load             decode and write one word per cycle          load register                     1
Registers        handshake crossing, resolutions, status      about 12 registers                2
================ ============================================ ================================= ========

2.2 Cull
--------

The cull has four stages. Stage C0 is the input register with a skid
register beside it, which takes a batch when ``in_valid`` and ``in_ready`` are
both high. Stage C1 reads the four
coarse bits (four 512:1 selects of the coarse grid) and registers the brick,
the cell and the candidate bit of each lane. Stage C2 picks the reference
lane of each parity and registers the read address and enable of each fine
bank. The address register drives the SRAM, which samples it on the next edge.
Stage C3 takes the SRAM data in the cycle after the read, selects each lane's
bit, and registers the survivors, which then go to the compact stage.

The stages up to C2 can stall; C3 and the compact stage cannot. A batch moves
from C2 into the read only when

    queue_level + reserved + candidates(batch) <= 16

where queue_level is the number of samples in the survivor queue and the
residual, reserved is the sum of candidates over the batches in the read and
in C3, and candidates(batch) counts its lanes that are present with a coarse
bit of 1. Only these lanes can survive, so the queue never overflows and no
SRAM output is held. A fine-bank load in the same cycle also keeps the batch
in C2, since the load takes the SRAM port. ``in_ready`` is a flip-flop. Whether C2 stalls depends on that cycle's
queue level, so it cannot be known a cycle ahead; instead ``in_ready`` is high
while the skid register is empty, and a batch that arrives while C0 is held
lands in the skid register. Each ``in_data`` bit reaches its flip-flop through
one AO21 gate. Each coarse read is a one-hot AND-OR over predecoded brick
coordinates, since a plain 512:1 select driven by the index bits has too much
fanout on them.

CONTROL.CULL_BYPASS reaches the cull as one level from the register block.
Stage C1 samples it with the batch, forces the batch's candidate bits to its
present bits, and carries the sampled value through C2 and the read stage to
C3, where it forces the fine test to keep every candidate. The stall rule
therefore counts the lanes that can survive under either value. One sample
serves all four lanes, so a batch never mixes the two rules.

2.3 Compact and survivor queue
------------------------------

The survivors of a batch, in lane order, are appended to the residual, oldest
first. When four or more samples are held, the first four are written to the
queue and the rest, at most three, stay as the residual. The residual is
written to the queue as a partial group when the queue is empty or when no
batch with a survivor arrives, so no sample waits behind a gap in the input.
The merge takes one cycle, register to register: the selects of each of the
four output lanes choose one of seven sources (three residual entries and
four survivors).

The survivor queue is a 16-entry circular buffer of samples (x, y, z and tag,
62 bits), written up to four entries per cycle and read one entry at a time
by the hash.

2.4 Hash
--------

The hash holds one sample in its sample register and issues its eight level
groups in eight successive cycles, level 0 first; the sample leaves the queue
when its last level enters H1. For each level it forms the base corner, the
fraction and the eight corner weights and addresses of section 3 of the
interface document. No whole product fits in one cycle at the slow corner, so
each product is split into two slices of its second operand, registered, and
summed in the next stage . The eight corner weights take five products, using
identities such as (fx * (4096 - fy)) >> 12 = fx - ceil(fx * fy / 4096), which
are exact. Its stages are:

===== ==================================================================
Stage Work
===== ==================================================================
S     sample register; level count
H1    select RESl; slices of x * R, y * R, z * R
H2    sum the slices; c0, f; dense or hashed mode
H3    slices of the fx * fy product; halved corner coordinates
H4    sum; the four wxy; dense or hashed index
H5    slices of the wxy * wz products
H6    sum; the eight w; bank, word and lane of each corner
G     the group register, which offers the group to the gather
===== ==================================================================

A group is issued from H5 when the gather has a free corner-column slot and
room in the bank queues. Otherwise the whole hash holds, with its stage
registers behind clock gates.

2.5 Gather and corner columns
-----------------------------

Corner d of a level falls in bank d ^ q, where q = {c0z[0],c0y[0],c0x[0]} is
the bank select of the base corner. q is a 3-bit vector and is not the 1-bit
brick parity of the cull. The request crossbar is a three-stage butterfly
that routes corner d to bank d ^ q, one stage for each bit of q. Each bank
has a request queue of four entries (word and lane, 10 bits). All eight banks
dequeue together, so one occupancy count serves the eight queues and the
banks always serve the same group in the same cycle. The return crossbar is
the inverse butterfly, which brings bank b's entry to corner column b ^ q.

The hash issues a group only when a corner-column slot and a queue entry are
both free, so a held gather never overflows a queue. Groups finish in issue
order, and the corner columns are a first-in first-out store of ``GROUPS``
slots. A slot holds, for each corner, the 13-bit weight written at issue and
the 16-bit entry written on return, and the level and tag of the group.

The round trip, from leaving a bank queue to the corner-column write, is
given in the table below . The budget is 5 cycles.

===== ====================================================================
Cycle Action
===== ====================================================================
1     the queue head drives the SRAM address; the SRAM samples at the end
2     SRAM data, 4:1 lane select, bank output register
3     return butterfly and wire to the corner columns; column write
4, 5  spare, for wire stages that placement may need
===== ====================================================================

A feature-bank load holds every bank queue for one cycle, since the load
takes one bank's port and the queues move in lock step.

2.6 Interpolate and output
--------------------------

The interpolator reads the oldest corner-column slot into its read register
once the slot's entries have returned, and frees the slot. Each stage holds
at most one carry-propagate adder, since a 16-bit or 34-bit adder maps to
12 to 20 gates at the slow corner. Its stages are:

===== ==================================================================
Stage Work
===== ==================================================================
R     read register; the slot is freed
I1    decode 16 E4M3 values; products w * (8 + m) or w * m as sum and carry
I2    16-bit product adders
I3    exponent shift, complement, eight-term carry-save sum
I4    34-bit sum adder
I5    absolute value beside leading-sign detection
I6    normalize and round to nearest even; result register
===== ==================================================================

The sum needs 34 bits for any eight terms with weights up to 4096, so the
bound holds without relying on the weights of a level summing to 4096.

After level 7 the 16 features and the tag are written to the output queue of
two samples, whose head drives ``out_valid``, ``out_data`` and ``out_tag``
from flip-flops. A sample reserves an output queue entry when its level 0
is read into the read register, so the interpolator never holds a stage.
From read to the output queue is seven cycles, the most that two entries
allow at one sample every eight cycles. The tag is captured when level 7 is
read, which relies on that latency staying below eight cycles. The head
register of the output queue is fixed, so ``out_ready`` reaches the clock-gate
enables of both entries and a few control flip-flops in the same cycle; it is
kept off the 270-bit select.

2.7 Load
--------

The load register takes a word when ``load_valid`` and ``load_ready`` are
high. In the next cycle the word is written: to one feature bank through the
gather's port mux, to one fine bank through the cull's port mux, or to one
coarse plane. A load wins its SRAM port over reads. ``load_ready`` is high
outside reset.

2.8 Registers and crossing
--------------------------

The register port front end runs on ``cfg_clk``. It registers ``cfg_req``,
``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. The registered request level
crosses into ``core_clk`` through a two-flop synchronizer (``hge_sync``);
address, write enable and write data are held stable by the handshake and
are taken by the core side only after the synchronized request rises. The
core side performs the access in one cycle, holds the read data in a
register and raises its acknowledge level, which returns to ``cfg_clk``
through another ``hge_sync``. The front end then loads ``cfg_rdata`` and
raises ``cfg_ack``, but only while its own registered request is high, so an
acknowledge left over from an access that a reset cut short never raises
``cfg_ack``. When the request falls, the core side lowers its acknowledge and
the front end lowers ``cfg_ack`` and clears ``cfg_rdata``. The event inputs of
the counters and STATUS come from distant units and are registered once in
the register block, so counts lag the events by one cycle.

The register block and the core side of the handshake are reset by the
register port reset through a two-flop synchronizer into ``core_clk``, not by
the core reset, so the register port is never backed by logic in reset
unless it is in reset itself.

A write of CONTROL takes effect on the ``core_clk`` edge on which the core
side raises its acknowledge. That level needs at least one ``cfg_clk`` edge
to reach ``cfg_ack``, so every batch accepted after ``cfg_ack`` rises enters
C1 after the write and uses the new value. A batch accepted earlier can wait
in C0 or the skid register during the write and take either value.

CONTROL.COUNT_HOLD (release 1.3) is held in ``regs.count_hold``, written on
the same edge. Each counter's clock gate takes the enable ``reset |
(event & ~count_hold)``, so a count made on the edge after the write follows
the new value and an event that comes while the bit is 1 is dropped, not
delayed. The events are registered once before counting (above), so a
feature transfer on edge E is counted on edge E+1 and a dropped load, whose
flag the load unit registers too, on edge E+2. Both lie after the write's
edge once ``cfg_ack`` has risen, which gives the interface's rule (interface,
section 6.3). The change request asked that a core reset still clear the
counters; in this block only the register port reset ever has (interface,
section 5.1, held by the locked cases ``reset_core`` and ``reset_both``), so
a core reset keeps both the counts and COUNT_HOLD, and the register port
reset clears both.

3 Unit interfaces
=================

Each unit is one module. The signals between units are given here so that
the units can be built and read apart. All run on ``core_clk`` (``clock``)
and take ``scan_en`` for their clock gates. ``reset`` is active high and
synchronous. Every valid below is a one-cycle qualifier unless stated.

3.1 Resets at the top
---------------------

=================== ===================================================================
Signal              Meaning
=================== ===================================================================
core_reset          ~core_rst_n registered once in ``core_clk``
config_reset_core   the register port reset, synchronized into ``core_clk``
flush               core_reset | config_reset_core: resets the datapath
reset_pin           ~core_rst_n straight from the port, used only by the ready and
                    valid output flops so that they fall one cycle sooner
=================== ===================================================================

3.2 hge_cull
------------

================== ====== ======= ==========================================================
Signal             Dir    Width   Meaning
================== ====== ======= ==========================================================
reset              in     1       flush
grid_reset         in     1       core_reset: clears the coarse grid
stop               in     1       reset_pin | config_reset_core: in_ready falls next cycle
in_valid           in     1       port
in_ready           out    1       port, from a flip-flop
in_data            in     256     port
coarse_write       in     1       load of a coarse plane
fine_write         in     1       load of a fine word
load_address       in     12      load address (plane in [2:0]; bank in [8], word in [7:0])
load_data          in     64      load data
queue_level        in     5       samples in the survivor queue and residual
survivor_valid     out    1       C3 holds a batch
survivor_mask      out    4       lanes that survive
survivor_data      out    4x62    lane i in [62i+61:62i]: {tag, z, y, x}
candidate_count    out    3       present lanes of the batch in C3 (for CANDIDATES)
brick_error        out    4       lanes of the batch in C3 kept by the brick rule
busy               out    1       some stage holds a batch
================== ====== ======= ==========================================================

3.3 hge_compact
---------------

================== ====== ======= ==========================================================
Signal             Dir    Width   Meaning
================== ====== ======= ==========================================================
reset              in     1       flush
survivor_*         in             from the cull
queue_level        out    5       queue entries plus residual
sample_valid       out    1       the queue is not empty
sample_data        out    62      head sample {tag, z, y, x}
sample_take        in     1       pop the head
busy               out    1       queue or residual not empty
================== ====== ======= ==========================================================

3.4 hge_hash
------------

================== ====== ======= ==========================================================
Signal             Dir    Width   Meaning
================== ====== ======= ==========================================================
reset              in     1       flush
sample_*           in/out         from and to the compact unit
resolution         in     8x12    RESl in [12l+11:12l]
group_valid        out    1       a level group is offered
group_ready        in     1       the gather takes it in this cycle
group_word         out    8x8     word of corner d in [8d+7:8d]
group_lane         out    8x2     lane of corner d
group_weight       out    8x13    weight of corner d
group_select       out    3       q, the bank select of the base corner
group_level        out    3       level
group_tag          out    14      tag of the sample
busy               out    1       some stage holds a group
================== ====== ======= ==========================================================

group_ready may depend only on gather state, never on group_valid.

3.5 hge_gather
--------------

================== ====== ======= ==========================================================
Signal             Dir    Width   Meaning
================== ====== ======= ==========================================================
reset              in     1       flush
group_*            in/out         from and to the hash
feature_write      in     1       load of a feature word
load_address       in     11      bank in [10:8], word in [7:0]
load_data          in     64      load data
column_valid       out    1       the oldest slot has its entries
column_entry       out    8x16    entry of corner d
column_weight      out    8x13    weight of corner d
column_level       out    3       level of the slot
column_tag         out    14      tag of the slot
column_take        in     1       free the oldest slot
busy               out    1       some queue, stage or slot is in use
================== ====== ======= ==========================================================

3.6 hge_interp
--------------

================== ====== ======= ==========================================================
Signal             Dir    Width   Meaning
================== ====== ======= ==========================================================
reset              in     1       flush
stop               in     1       reset_pin | config_reset_core: out_valid falls next cycle
column_*           in/out         from and to the gather
out_valid          out    1       port, from a flip-flop
out_ready          in     1       port
out_data           out    256     port, from flip-flops
out_tag            out    14      port, from flip-flops
sample_sent        out    1       a feature transfer took place (for SAMPLES)
busy               out    1       some stage, the assembly or the output queue holds data
================== ====== ======= ==========================================================

3.7 hge_load
------------

================== ====== ======= ==========================================================
Signal             Dir    Width   Meaning
================== ====== ======= ==========================================================
reset              in     1       core_reset
stop               in     1       reset_pin: load_ready falls next cycle
load_valid         in     1       port
load_ready         out    1       port, from a flip-flop
load_addr          in     12      port
load_data          in     64      port
feature_write      out    1       write a feature word this cycle
fine_write         out    1       write a fine word this cycle
coarse_write       out    1       write a coarse plane this cycle
write_address      out    12      registered load address
write_data         out    64      registered load data
load_dropped       out    1       a load to an unmapped address was dropped
busy               out    1       the load register holds a word
================== ====== ======= ==========================================================

3.8 hge_regs and hge_cfg_port
-----------------------------

``hge_cfg_port`` is the ``cfg_clk`` front end; ``hge_regs`` is the core side
and the register block. Between them run the registered request level,
write enable, address and write data (cfg to core, held), and the
acknowledge level and read data (core to cfg, held). ``hge_regs`` takes the
event inputs of the counters and STATUS (candidate_count, survivor_mask,
brick_error, sample_sent, load_dropped), the busy outputs and core_reset, and
drives ``resolution``.

4 Numeric formats
=================

The formats are given in the table below.

=============== ================ ==========================================================
Quantity        Format           Notes
=============== ================ ==========================================================
coordinate      U0.16            x, y, z of a candidate
resolution      U12              RESl, 0 to 4095
scaled          U12.16           s = x * R, 28 bits
fraction        U0.12            f = s[15:4], truncated
axis weight     U1.12            13 bits, 0 to 4096
corner weight   U1.12            13 bits, truncated after each product
feature         E4M3FN           OCP FP8; NaN S.1111.111; subnormal m x 2^-9
product         signed, 2^-21    w * v, magnitude below 2^30
sum             signed 34 bits   exact; eight products
result          BF16             rounded once, to nearest even; NaN 0x7FC0; zero +0
=============== ================ ==========================================================

5 Budgets
=========

5.1 Throughput
--------------

The hash issues one level group per cycle, so the peak is one sample every 8
cycles, measured with no candidate culled. Each sample holds a corner-column
slot for L cycles, from issue to the interpolator's read. With the round
trip of section 2.5, L = 5 (issue, SRAM read, bank register, column write,
interpolator read). With ``GROUPS`` slots the gather serves GROUPS / L groups
per cycle, so a sample takes 8 L / GROUPS cycles, and the peak stays at 8
cycles while GROUPS >= L. GROUPS = 8 leaves three cycles for wire stages. L
is measured after placement and recorded.

The sustained workload is defined by the ray marcher's traversal, since the
limit of 11 cycles holds only for a stated order of survivors. Each ray has
132 samples, sent in order, four to a batch (33 batches). The survivors of a
ray form one run of consecutive samples, whose length is uniform over 2 to 6
and whose start is uniform over the ray. This culls 96.97% of candidates.
The input is valid in every cycle and the output is always ready. Survivors
then arrive at 0.121 per cycle against a hash rate of 0.125. A run of at
most 6 survivors fits in the queue, so the stall that the cull applies costs
little, and the hash idles mainly while the queue is empty. The queue model
(``model/queue_model.py``, 20,000 rays, GROUPS = 8, L = 5) gives 8.30 cycles
per sample on this workload, and 10.00 with GROUPS = 4.

A traversal that sends long runs of survivors is slower than 11 cycles for
any bounded queue: 64 survivors in 16 full batches followed by 517 empty
batches (97% culled too) take 14.0 cycles per sample by the queue model, because the
input is stalled while the queue is full and the hash then idles through
the empty batches. The 11-cycle figure is therefore stated for the workload
above, and the bench measures it on that workload.

5.2 Gather round trip
---------------------

Three of the five cycles are used (section 2.5). The SRAM's clock to output
(218 ps, typical view only, derated 10%) and the 4:1 lane select leave about
500 ps for the bank output register's path at the slow corner.

5.3 Merge
---------

One cycle, register to register. Each output lane's 7:1 select drives 62
bits, and synthesis buffers the select fanout within the cycle.

6 Clocks, resets and test
=========================

``core_clk`` (1.0 GHz, or 1.2 GHz in the grade of section 15) clocks
everything but the register port front end,
which runs on ``cfg_clk`` (200 MHz, asynchronous). The register access
crosses by the port's four-phase handshake through two ``hge_sync``
synchronizers, and the register port reset crosses through a third.

Both resets are synchronous to their own clocks. ``core_rst_n`` is
registered once before its fanout, and ``cfg_rst_n`` once in ``cfg_clk``
before it resets the front end and enters the synchronizer. Only control
state is reset; data registers are qualified by a reset valid bit.

The sign-off modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is
held at 0. In ``shift`` it is a timed input with 40% of the 10 ns period, and
both clock ports carry the 100 MHz scan clock. There are 16 scan chains: 15
in the ``core_clk`` domain and chain 15 in the ``cfg_clk`` domain. Every
flip-flop is a scan flip-flop (SDFHx1, which has only an inverted output, so
the data inverts at each stage of a chain). The chains are stitched by
location after global placement. The ``core_clk`` flip-flops are split into
15 bands of equal count from north to south (631 or 632 each), and each band
is ordered west to east in a serpentine over 6 um columns. Chain 15 holds the
58 ``cfg_clk`` flip-flops, which lie in the south-east corner by the register
port, and runs from east to west. Up to release 1.3 each scan port was placed
beside the end of its chain: ``scan_in`` on the west edge at the height of
the band's first flip-flop and ``scan_out`` on the east edge at the height of
its last, and both ports of chain 15 on the east edge, so no scan wire crosses
the core. The grade keeps those pins where release 1.3 placed them (section
15.6), and its bands are stitched to them.
No chain ends on the first stage of a synchronizer. Clock gates are
``ICGx1_ASAP7_75t_R`` behind the wrapper ``hge_clock_gate``, with the test
enable on ``scan_en``, one for each pipeline register group.

The ``core_clk`` tree is balanced over the flip-flops, the clock gates and
the ten SRAM clock pins together. The SRAM pins are taken off the net before
the tree is built and hung, each through its own buffer, on the tree net
whose arrival comes nearest the mean register arrival, since the tree
builder otherwise clocks them on a tree of their own, well before the
registers. In shift mode both clock ports carry one clock, so the register
port crossings have hold checks there, and the ``cfg_clk`` tree must have
the insertion delay of the ``core_clk`` tree. The ``cfg_clk`` tree is built
alone (about 140 ps at SS) and then delayed at its root by a chain of
``BUFx2`` cells until its registers' mean arrival is within one buffer of
the ``core_clk`` registers' mean (about 340 ps at SS). The flow leaves
``scan_en`` free so that shift paths are repaired, and does not repair its
setup against the ``core_clk`` period, since in shift it has the 10 ns period. It
also removes the functional hold exceptions between the two clocks before
hold repair, so that one repair meets both modes.

The ``core_clk`` tree is gated at 94 clock gates. The tree builder takes the
gates' clock pins as macro sinks, clusters them four to a buffer over up to
84 um and balances their branches on its own delay model. On release 1.0 the
registers of one gate lay within 5.4 ps of each other (median, 25.6 ps at
most), while the groups' mean arrivals ran from 259.6 to 328.3 ps at SS, so
the 88 ps spread of the register arrivals lay between the gates (run record
"Clock tree from the gating").

Once the tree is built and the SRAM clocks are hung on it, every group whose
mean arrival at SS lies outside a window 30 ps wide is moved to the window's
nearer edge. An early group gets ``BUFx2`` delay buffers between its gate and
the gate's branch, where the clock runs only while the gate is enabled. A late
one gets a ``BUFx4`` of its own, fed from a net higher up its driver chain.
The window holds the ungated registers, whose tree the builder balanced the
gates against, and is placed where it leaves the fewest registers outside.
Where the registers of one group launch five or more paths with less than 15
ps of hold slack at FF into another group, the launching group is moved at
least as far as the other, so that the skew that covers those paths is kept.
Moving each group into the window alone removed that skew from the cull and
hash pipelines, whose later stages the builder had clocked earlier, and left
2,018 hold cells at the tree stage against 1,585 with the order kept (run
record "Clock tree from the gating"). Both are the counts that the repair
printed. The resizer sets its printed count to zero when it takes back an
insertion, so they are lower bounds: the tree stage of release 1.1 printed
1,585 and left 1,965 (run record "Release 1.2").

The tree stage's estimate of a group's mean arrival can be up to 17 ps off
once routed, so the ECO stage trims the extracted spread: while the registers'
arrivals at SS spread over more than 45 ps, the buffers below the earliest
group's gate are swapped to the next slower threshold, nearest the gate first,
which needs no new wiring. On release 1.1 six swaps took the spread from 54.9
to 44.2 ps, and the mean arrival is 314.5 ps at SS, 6% over that of release
1.0 (run record "Release 1.1").

After the balance, the flip-flops within each 12 um strip of a chain (two of
the stitching's 6 um columns) are grouped by clock gate and then by leaf
buffer, and the gates, the leaves within a gate and the flip-flops within a
leaf are each put in order of falling clock arrival at FF. Two flip-flops on
one leaf share their whole clock path and need no hold buffer between them.
Chain membership and ports stay as stitched, and a chain now steps to a
later clock only between gates, between leaves or between strips. Hold is
repaired with the kit's ``HB4xp67`` delay cells, which the platform keeps
out of repair with every other ``xp`` cell, and with 10 ps of margin at
functional endpoints but 5 ps at scan inputs (section 10).

7 Memories
==========

The ten macros are ``fakeram_256x64`` behind the wrapper ``hge_sram_256x64``:
OCC0 and OCC1 in the cull, FB0 to FB7 in the gather. A write replaces the
whole word, as the macro's Liberty memory group describes it. The kit's
simulation model ORs a write into the old word, so the project keeps its own
model with a true write and names it as the macro's model for sign-off. Read
data is valid only in the cycle after the read, so no stage holds an SRAM
output.

8 Floorplan
===========

The floorplan follows the data flow from west to east. The occupancy banks
stand in the west third, pin edges toward the cull. The eight feature banks
stand in two rows of four around the hub, as mirrored pairs whose pin edges
face a shared channel, and the hub (bank queues, butterflies, corner columns
and interpolator) lies between the rows. The candidate stream enters on the
west edge, the feature stream leaves on the east edge, loads, registers,
clocks and resets enter on the south edge, and ``scan_en`` on the north
edge. The scan ports stand beside the ends of their chains (section 6), at
release 1.3's heights in the grade (section 15.6).

Utilization is the area of cells, taps and macros over the core area, fill
and decap excluded, measured on the final layout. Until the RTL is frozen
the core is sized from the latest measured area; at the freeze the outline is
fixed so that the final layout reads 48% with an aspect within 1.25:1.

The RTL is frozen as of commit ``f6e16e8``, the last change to ``rtl/``.
The final layout of that RTL (run record "First complete sign-off run")
measured 15,731.5 um2: 8,531.2 um2 of standard cells, 177.9 um2 of taps and
7,022.4 um2 of macros. At 48% that area needs a core of 32,774 um2. Core
sides are multiples of 2.16 um, which keeps rows (0.27 um), sites
(0.054 um) and the M4 and M5 tracks (0.048 um) in step, and the die adds a
2.16 um margin on each side. The square of 181.44 um would read 47.8% and
leave 0.2 points for the variation of the tree, hold and repair buffers
between runs, so the core is made one step wider. The frozen outline is
given in the table below.

==================== ============ ============ ============
Item                 Width um     Height um    Area um2
==================== ============ ============ ============
Core                 183.60       181.44       33,312.98
Die                  187.92       185.76       34,908.02
==================== ============ ============ ============

The aspect is 1.012:1, and the measured area reads 47.2% in this core. The
flow takes the outline from ``CORE_AREA_FIXED``, and the sign-off
configuration holds the die's width and height and the utilization as goals.

9 Power grid
============

The grid has M1 rails with M2 followpins, M5 and M6 straps over the rows and
the macros, vertical M7 straps, and M8 and M9 meshes with the block pins on
M9. M6 and M8 both run horizontally, so the M7 straps join the top mesh to
the lower grid. The M6 to M7 and M8 to M9 via arrays are given cut pitches
that keep the kit's via spacing. Signals use M1 to M7.

10 Constraints
==============

Each mode has its own SDC, arranged by clock and interface. Port budgets
count from the mean clock arrival at the registers. The exceptions are given
in the table below, each with its reason.

============================================= ====== ==============================================================
Exception                                     Mode   Reason
============================================= ====== ==============================================================
set_case_analysis 0 on scan_en                func   scan is idle in functional mode
set_max_delay of one period,                  func   the clocks are asynchronous; the handshake holds address, data
cfg_clk to core_clk and back                         and read data until a synchronized level has moved, and the
                                                     bound keeps the edge of ``cfg_ack`` (below)
set_false_path -hold, cfg_clk to core_clk     func   no fixed phase between the clocks, so a hold check has no
and back                                             meaning; the maximum delay above still bounds each path
============================================= ====== ==============================================================

The bound D keeps ``cfg_ack`` on the ``cfg_clk`` edge that the interface
states (interface, section 2.5). From the ``cfg_clk`` edge that registers the
request, the request takes up to D to the ``core_clk`` synchronizer, up to
one ``core_clk`` period T until an edge takes it, and two more edges until
the acknowledge register rises. The acknowledge takes up to D back to the
``cfg_clk`` synchronizer, which must take it on the next ``cfg_clk`` edge. In
the grade, 2D + 3T is 4,165 ps, which leaves 835 ps of the 5 ns period for
setup and the 30 ps uncertainty. At 1.0 GHz, 2D + 3T is the whole period, so
the bound alone does not keep the edge, and release 1.3 rests on its layout.
Its worst crossing takes 798 ps from ``cfg_clk`` to ``core_clk`` and 162 ps
back at SS, setup included. With three ``core_clk`` periods, 30 ps of
uncertainty at each capture and the clock skew between the four flops, the
acknowledge reaches its synchronizer 979 ps before the edge it needs (run
record "Register port crossings of releases 1.3 and 2.1").

In shift mode both clock ports carry the one 10 ns scan clock and no
exception is set, so paths between the two domains are timed for setup and
hold. There is no multicycle path and no false path inside one clock.

The flow times with the functional SDC and changes it in three ways, none of
which reaches sign-off. ``scan_en`` is left free and its setup is not
repaired against the ``core_clk`` period. The hold exceptions between the clocks are removed so
that shift-mode hold is repaired. Fanout is capped at 32 with 10% of the slew
limit in hand, because a 90-load net read 157 ps of slew at placement and
321 ps at FF once routed (run record "First clean make signoff").

Hold repair keeps 10 ps of margin at functional and SRAM inputs and 5 ps at
scan inputs, with the ``HB4xp67`` delay cell. On release 1.0 the extracted
hold slack at a scan input came within 4.3 ps of the tree stage's estimate
at 99% of the inputs whose estimate was under 20 ps, and at a functional
input within 11.2 ps, so each margin covers its kind (run record "Clock
tree from the gating"). The global route's estimate was no closer, and the
route stage keeps the same margins. ``make scan-margin`` repeats the
comparison on any build.

SRAM inputs are the closest hold endpoints at FF. The macro has a typical
view only, whose hold figure of 50 ps serves every corner, and its cell
delays are derated by 10%. Both SDCs therefore time every SRAM input with
10 ps of hold margin on top of the 8 ps of clock uncertainty, as 18 ps of
hold uncertainty on the ten SRAM clock pins. An uncertainty on a pin
replaces that of its clock, so the pins' setup uncertainty of 30 ps is given
again. Sign-off and the flow both read the margin, and the report stage
times every SRAM input with and without it: the hold requirement grows by
10.0 ps at each of the 740 inputs at SS and at FF, in both modes (run record
"Release 1.1"). On the layout of release 1.0 the margin would have left 30
inputs below zero at FF, the worst at -6.3 ps, which sign-off confirmed.

The table below gives the worst slack over each macro's 74 signal inputs
(address, chip enable, write enable and write data) on the final layout of
release 1.1, in the functional mode, with the margin. Shift mode gives the
same hold figures. The report stage lists every pin. The last column counts
the inputs whose FF hold slack is below 10 ps.

================ =========== ========== ========== ==================== ==========
Macro            Setup SS ps Hold SS ps Hold FF ps Worst FF pin         Below 10 ps
================ =========== ========== ========== ==================== ==========
OCC0             318.6       77.8       12.2       wd_in[1]             0
OCC1             324.1       73.9       3.7        wd_in[39]            3
FB0              88.6        91.3       12.2       addr_in[1]           0
FB1              105.8       75.3       5.3        addr_in[1]           2
FB2              200.5       100.6      25.7       addr_in[3]           0
FB3              201.5       99.8       28.1       addr_in[4]           0
FB4              157.1       55.2       4.9        wd_in[57]            5
FB5              160.7       70.2       3.7        wd_in[58]            2
FB6              95.1        81.9       14.1       addr_in[1]           0
FB7              234.0       83.9       13.3       addr_in[0]           0
================ =========== ========== ========== ==================== ==========

The worst input holds 3.7 ps beyond the margin, so 13.7 ps beyond the
view's own figure. A macro view with its own hold figures at SS and FF
would replace the margin.

11 Size
=======

The first synthesis gave the cell counts by unit in the table below
(run record "Trial placement at 1.0 GHz", GROUPS = 8).

=============== ======== ========== ========
Unit            Cells    Area um2   Flops
=============== ======== ========== ========
Cull            7,956    1,144      2,094
Compact, queue  5,283    756        1,199
Hash            10,326   1,343      1,022
Gather, columns 9,976    1,383      2,513
Interpolate     14,094   1,944      2,257
Load            182      29         81
Registers       1,685    234        386
Total           49,530   6,836      9,555
=============== ======== ========== ========

Placement with repair gave 48,712 standard cells besides taps. The first
routed layout holds 59,518 (run record "First complete sign-off run"): the
clock trees and hold repair added about 10,000 buffers, most of them hold
buffers behind 152 ps of skew at SS. Each step of GROUPS moves the count by
about 800, and GROUPS may not fall below the slot loop L = 5, so GROUPS = 5
would come nearest 50,000 placed cells at about 57,000. The tree trials did
not reduce the hold buffers, and three fewer groups would save about 2,400
cells at the cost of the throughput margin on the sustained workload, so
GROUPS stays at the planned 8 and is frozen with the RTL. The clean rebuild
held 60,603 placed cells, of which 8,902 were hold buffers (run record
"Clean rebuild to sign-off"). With the scan chains ordered by clock arrival
the final layout holds 56,065, of which 4,708 are hold buffers, 12% over the
plan (run record "Scan ports by their chains"). With the clock branches
balanced, hold repaired with delay cells and the chains grouped by clock
gate, release 1.1 holds 53,548, of which 2,110 are hold cells, 7% over the
plan (run record "Release 1.1"). The planned size of 50,000 is corrected to
about 54,000 placed cells. Release 1.2 adds 59 cells of its patch and 575
spare cells (section 12), 54,182 in all (run record "Release 1.2").

The plan's split by unit is close except for the interpolator, whose seven
stages hold about 500 more flip-flops than the plan's four.

12 Engineering change of release 1.2
====================================

Sections 12 and 13 describe the ECOs of releases 1.2 and 1.3 as their
commits (``6bbf917`` and ``a4bb958``) hold them. The files and make targets
that they name are in those commits; main keeps only ``make release13``,
which rebuilds release 1.3 and both of its bases from their commits.

Release 1.2 adds CONTROL.CULL_BYPASS (interface, section 6.1) as an ECO on
the final layout of release 1.1, whose placement, clock tree, pins and
outline are kept. The RTL change is recorded against the frozen RTL of
release 1.1 in ``eco/cull_bypass.patch``, and ``make eco-rtl`` applies it to
a copy of that RTL and compares the result with ``rtl/``. ``make base``
rebuilds release 1.1 from commit ``91ad74f`` in a tree of its own, and the
ECO stages work on its final database.

12.1 Patch
----------

No tool computes a functional patch, so the patch stage compares the new
netlist with the one of release 1.1. Every net of both is given a signature
by simulating 8,192 random patterns, with registers, macros and clock gates
as named inputs. A register, macro or clock gate input whose signature
differs, and every new register, is an end of the patch. The ends of this
change are the four new registers (the CONTROL bit and its three copies
that travel with a batch through C1, C2 and the read stage), the four
``c1_candidate`` bits, the four ``survivor_mask`` bits and bit 0 of the
register block's read data.

For an end whose new function equals its old one while the new register is
0, the patch is a select (AO22 with an inverter on the register) between the
old input and a copy of the new cone with that register at 1. This keeps the
coarse test, whose new cone holds about 450 gates a lane, where it stands.
The cone of a new register, and the copy under the set register, are taken
from the new netlist back to nets whose signatures the old netlist has.
Signatures with fewer than 24 ones or zeros are rare events that random
patterns cannot tell apart, and are never matched. Each select stands
beside its register, since that input path is usually the register's
longest. The other new cells start at the mean of the cells they connect to
and are legalized into free space with every base cell locked.

Each new register is a scan flip-flop. It takes the clock leaf and the scan
enable net of the nearest register behind the same clock gate, and enters
that register's chain just ahead of it. The route stage repairs slew and
hold on the patch's nets only, with every other net held, and routes the
patch's nets globally. With the base wires kept, detailed routing stopped at
scan inputs of nets that the patch never touched (DRT-1231), so every signal
net is laid again along its global route while the clock nets keep their
wires. Sign-off's equivalence check proves the patched netlist against the
new netlist, and its frozen check holds ports, pins, pin order, outline,
placement and clock tree to release 1.1's database.

12.2 Spare cells
----------------

Spare cells stand in 25 clusters of 23 cells on a 5 by 5 grid over the core,
so that every cell of the logic lies within about 26 um of a cluster. A
cluster whose grid point falls on an SRAM stands beside it. Each cluster
holds the cells in the table below, enough for a small state machine, a
two-input select, an AND-OR and a counter bit. The kit has no two-input
multiplexer, so an AO22 with an inverter serves as one.

============== ======= ======= ===================================
Cell           Cluster Total   Inputs tied to
============== ======= ======= ===================================
NAND2x1        4       100     TIEHI
NOR2x1         3       75      TIELO
INVx2          3       75      TIELO
AOI22x1        2       50      TIELO
OAI22x1        2       50      TIELO
AO22x1         2       50      TIEHI
XOR2x1         2       50      TIEHI
SDFHx1         2       50      TIELO (CLK, D, SE and SI)
TIELOx1        2       50
TIEHIx1        1       25
Total          23      575
============== ======= ======= ===================================

All are LVT, about 1.1% of the placed cells. The gates and ties are
dont_touch, so no repair uses them. The flip-flops are left free of
dont_touch, since the tree builder stops at a dont_touch flop, and stand on
no scan chain. A metal-only fix connects a spare's inputs in place of its
tie.

The clusters and the unit with the most registers within 20 um of each are
given in the table below (``make spare-map``).

========== ============== ============== ============== ============== ==============
y um       x 20.5         x 52 to 57     x 94 to 103    x 131 to 134   x 167.4
========== ============== ============== ============== ============== ==============
165.7      20 cull        21 SRAM row    22 SRAM row    23 SRAM row    24 interpolate
129.2      15 cull        16 compact     17 gather      18 interpolate 19 interpolate
93.0       10 cull        11 compact     12 hash        13 interpolate 14 interpolate
56.8       5 cull         6 hash         7 gather       8 gather       9 interpolate
20.3       0 cull         1 load         2 gather       3 SRAM row     4 registers
========== ============== ============== ============== ============== ==============

Clusters 1 to 3 and 21 to 23 stand beside the SRAMs of the south and north
rows, and "SRAM row" marks those with no register within 20 um. Every unit
has a cluster within 26 um of each of its registers, and the farthest cell of
the logic (an SRAM clock buffer) lies 28.6 um from one.

13 Engineering change of release 1.3
====================================

Release 1.3 adds CONTROL.COUNT_HOLD (interface, sections 6.1 and 6.3) as a
metal-only ECO on the final layout of release 1.2: no cell is added,
removed, moved or resized, fillers included, and only nets whose pins change
get new wires, on M1 to M4 and the vias between them. The RTL change is
recorded against release 1.2's RTL in ``eco/count_hold.patch``, and ``make
eco-rtl`` applies it to a copy of that RTL and compares the result with
``rtl/``. ``make base`` rebuilds release 1.2 from commit ``6bbf917`` in a tree
of its own (which rebuilds release 1.1 from ``91ad74f`` in turn), and ``make
base-check`` compares both GDS files with their recorded digests.

13.1 Patch
----------

The change is small enough to write by hand, so the patch is a recipe
(``eco/count_hold.json``) that gives each spare cell its function, and
``flow/eco_spares.py`` checks it with the signature method of section 12.1.
It lists the ends, the inputs whose signature differs between the netlist of
the base layout and the new netlist: the new register, the enables of the
five counters' clock gates (three nets, since the three batch counters share
one) and bit 1 of the read data. It fails unless the patched base then
gives every register, macro and clock gate input of the new netlist its
signature, under random patterns and under patterns that hold the register
address at 0x44 (the recipe's ``focus``). For each input that the recipe
takes from the base by function, it lists every base net of that signature,
and the rewire stage takes the one whose driver is nearest. Random patterns
can't see rare events such as the 0x44 decode, so sign-off's equivalence
check is the proof.

The spares of cluster 4 (section 12.2), beside the register block, carry the
whole patch:

================= ============ ================================================
Function          Spare        Connection
================= ============ ================================================
COUNT_HOLD        SDFHx1       D from the next state, QN the held value
                               inverted; ungated leaf, scan enable and chain
                               place of its nearest register
count_hold        INVx2        the true value from QN
control_write     INVx2        the write strobe of CONTROL from the inverted
                               strobe that the release 1.2 patch made
hold_select       AOI22x1      inverted select of write data bit 1 or the value
hold_select_n     INVx2        the select
hold_next         NOR2x1       the select, cleared by the register port reset
batch_enable      AO22x1       enable of the batch counters' gate, and with
                               COUNT_HOLD clear or the reset set (B2 tied high)
count_keep        NAND2x1      COUNT_HOLD clear or the reset set
sample_enable     NAND2x1 and  enable of the SAMPLES gate, and with count_keep
                  AOI22x1      (the AOI22, all inputs on one net, inverts)
drop_enable       NAND2x1 and  the same for LOAD_DROPS (the NOR2 inverts)
                  NOR2x1
control_read      NOR2x1       the 0x44 read decode, from two parts of the
                               release 1.2 patch's read select cone
read_bit1         AO22x1       bit 1 of the read data: old value, or
                               COUNT_HOLD at 0x44 (B2 tied high)
================= ============ ================================================

The cluster holds two AO22 cells, which take the read and the batch enable;
the other two enables are NAND2 pairs with an inverter, so that every spare
comes from the one cluster. The old enable drivers stay in use as inputs of
the new ones, and their reset input moves to an equal net one buffer from
the reset synchronizer (a rewire in the recipe), since the buffer tree's
later branches arrive too late for the gates that the patch adds after them.
Used spares lose dont_touch; the rest of the 575, and the tie nets, keep it.
Cluster 4 has one SDFHx1, two OAI22x1, two XOR2x1 and one NAND2x1 left
besides its ties, and the other 24 clusters are whole.

The 0x44 decode was first taken as the difference of the two inputs of
release 1.2's read select, which the random signatures passed and sign-off's
equivalence check refuted. The script now runs a second set of patterns in
which the register address is held at 0x44 in 15 of 16 patterns (the
recipe's ``focus``), which catches that choice in 816 of 8,192 patterns; the
decode in the table passes both sets.

13.2 Route
----------

Release 1.2's ECO laid every signal net again after the router stopped at
scan inputs of untouched nets that had no access point (DRT-1231). That can't
arise here: the route stage holds every net that keeps its pins as special
wiring of its own shapes, in a scratch session read from the rewired DEF, so
the router sees fixed metal there, has no pin of those nets to reach and no
wire of them to move. It routes the changed nets globally and in detail with
M4 as the top layer and writes their wires, code by code, for
``flow/eco_splice.py``, which encodes them into the rewired database, where
every other wire is still release 1.2's.

The router holds a new wire to spacing rules against a special wire but not
to the corner spacing of the special wire's own corners. The splice check
therefore runs the router's rule check on the spliced database over the
patch's area and compares every marker with the base's over the same area:
a marker that names a changed net sends the neighbour that it names back to
the next round unheld, as a regular net that the router holds to every rule
and may move (``flow/eco_route13.sh``, five rounds at most).

The changed nets are the patch's new nets, the nets that gain or lose a pin
(the old enables, the read data input, the inputs that the spares take, the
reset branches that the rewire moves between, the scan enable net and scan
input net at the new register, and the clock leaf), and the three tie nets
of cluster 4: 32 on the trial, and one neighbour that the router moved. The
clock leaf ``clknet_4_10__leaf_core_clk_regs`` is the nearest ungated leaf
to the flop whose wires lie on M1 to M3, so that routing it again leaves the
upper layers alone, and of several equal base nets the rewire stage takes
one whose wires lie below M5. One changed net had wires above M4 and has no
equal: ``_42560_``, bit 1 of the read data from the read select to its
register, which ran on M5. Its register input now comes from the new
select, so the net loses that pin and its M5 wire; M5 and V4 change there
and nowhere else. Changing the read select ahead of that net instead does not
work, since at 0x44 release 1.1's select forces the bit to 0 in its last
gate.

13.3 Timing and exceptions
--------------------------

The patch adds no path that the tree or the constraints did not already
time: its gates sit on the register block's core_clk paths, and the flop on
an ungated leaf. Setup at SS is +31.1 ps (release 1.2: +31.2 ps), and hold
is unchanged at both corners. The flop's next state takes the register
port's write data and address, so its data input is one more endpoint of the
cfg_clk to core_clk crossing, under the SDC's ``set_max_delay`` of one
core_clk period and its hold false path. Each ECO has added one such
endpoint, counted in both modes (``make excepted-endpoints``):
``regs.cull_bypass_reg/D`` in release 1.2 (346 to 348 excepted endpoints)
and ``spare_4_sdfh_0/D`` in release 1.3 (348 to 350). The exception holds for
both as for every other register of the block: the write data and address
are registered in cfg_clk and held by the four-phase handshake from before
the request rises until the acknowledge has returned, so they are stable for
at least two core_clk cycles before the synchronized request lets the core
side take them (section 2.8, the ``qualified`` crossing of the sign-off
configuration).

14 Known weaknesses
===================

The final layout of release 1.3 meets every target, with the weaknesses in
the table below (run records "CONTROL.COUNT_HOLD as a metal-only ECO on 1.2"
and "Release 1.3" unless stated).

=========================== ================================================= ============
Weakness                    Figure                                            Section
=========================== ================================================= ============
Release 1.2's ECO routing   every signal net of release 1.2 was laid again    12.1
                            (35,669 nets); release 1.3 keeps those wires and
                            changes 33 nets
Upper layers of 1.3         M5 and V4 change on one net (``_42560_``, bit 1   13.2
                            of the read data), whose old M5 wire goes since
                            its register pin moves to the new select
Corner spacing              the router does not hold a new wire to a held     13.2
                            wire's corners, so the route stage needs rounds
                            (three) and may move a neighbour (one moved,
                            ``net5471``)
Signature check             random signatures missed a wrong read decode      13.1
                            that sign-off's equivalence check found; the
                            focused second set catches it, and events rare
                            under both sets rest on the equivalence check
Core reset and counters     the change request asked that a core reset clear  2.8
                            the counters; in this block only the register
                            port reset ever has, and 1.3 keeps that
CULL_BYPASS in traffic      no case can show whether a batch mixes the two    2.2
                            values, since only batches that cull alike under
                            both may pass during a write
COUNT_HOLD in traffic       counts after a write of COUNT_HOLD with events    interface
                            in flight are not checked by the bench (mask 0),  6.3
                            as the interface leaves those events free
Register arrival spread     44.2 ps at SS over the 94 clock gates (run record 6
                            "Release 1.2"); the tree stage's estimate of a
                            group can be 17 ps off
Cell count                  54,182 placed cells, 575 of them spare (561 left  11
                            free), against the planned 50,000
SRAM view                   typical only, so SRAM timing, power and IR drop   7, 10
                            are estimates; FF hold at an SRAM input is
                            +3.7 ps beyond a 10 ps margin
DRC coverage                the default draw and twenty further draws cover
                            273 of the die's 361 windows of 10 um; 66 of the
                            88 left overlap an SRAM and 28 lie on the edge
=========================== ================================================= ============

The grade ``hge_1g2`` of section 15 has the further weaknesses in the table
below (run records "First full pass of hge_1g2", "Second full pass of
hge_1g2" and "Third full pass of hge_1g2").

=========================== ================================================= ============
Weakness                    Figure                                            Section
=========================== ================================================= ============
Hash products               each product stage holds 514 to 660 ps of logic   15.2
                            and closes by sizing and threshold alone, so the
                            setup margin of the grade lies in the hash
Scan input setup in func    the cells' SI check has an unconditional arc, so  6, 15.2
                            sign-off times it at 833 ps with scan_en at 0; a
                            chain link with hold cells can then miss setup
Scan ports                  release 1.3's pin heights, so a chain's first     15.6
                            and last flip-flops need not stand beside them
Register arrival spread     met at 36.0 ps at SS only through the ECO stage's  15.5
                            leaf trim on the extracted layout, which can only
                            slow a leaf; the tree stage estimated 44.2 ps, so
                            a layout whose latest register comes later than
                            the trim can follow would miss the 40 ps target
Setup margin                +3.3 ps at SS on the third full pass, since the   15.2, 15.5
                            ECO stage's setup swaps and the trim's guard stop
                            at 3 ps
DRC coverage                the default draw and twenty further draws cover   15
                            268 of the 361 windows of release 2.0, all
                            clean; 72 of the 93 left overlap an SRAM and 28
                            lie on the edge
=========================== ================================================= ============

Release 2.1 of the grade (section 16) has the further weaknesses in the
table below (run records "First full pass of release 2.1" and "Release
2.1").

=========================== ================================================= ============
Weakness                    Figure                                            Section
=========================== ================================================= ============
Power figures               the limits' assumed 18.0 mW is 40% of the 45.1    16.1
                            mW, and the macros' own power rests on their
                            typical-only view, so every power and energy
                            figure is an estimate
Energy goal and the load    the workload's opening table load is 2,604 of     16.7
                            its 6,235 cycles; the stream alone comes to
                            176.3 nJ, 0.641 nJ a sample
Flush window of the load    the bench offers no load while ``cfg_rst_n`` is   16.3
case                        low, so test=reset_load puts only the first word
                            after each register port reset into the flush;
                            a fault that dropped loads only while the pin is
                            low would pass every case
Own power runs              OpenSTA carries no activity along the macro's     16.7
                            clock-to-output arc, so the runs price the read
                            data from a run-time copy of the view in which
                            ``rd_out`` also follows ``ce_in``
Port-path registers         the project's tree check finds its port-path      15.5
                            registers within 11.2 ps of the mean at SS, and
                            sign-off's clocks check within 20.0 ps
                            (``cull.c2_lane[211]``); on release 2.0 both read
                            22.2 ps, and the difference is not traced
Register arrival spread     36.0 ps at SS after the ECO stage's trim of 706   15.5
                            buffers; before it the extracted registers
                            spread over 51.8 ps
Global route repair         the incremental router stopped with GRT-0228, so  16.6
                            the stage routes the whole design again after
                            its repair
DRC coverage                the default draw and twenty further draws cover   16
                            271 of the 361 windows of release 2.1, all
                            clean; 68 of the 90 left overlap an SRAM and 26
                            lie on the edge
=========================== ================================================= ============

15 Speed grade hge_1g2
======================

15.1 Grade
----------

The SoC's faster bin runs its eight encoder tiles at 1.2 GHz. The grade
``hge_1g2`` is this block at a ``core_clk`` period of 833 ps, with the same
function, register map, ports and macros, in the outline and with the pins of
release 1.3, so that it drops into the same tile. The cycle targets stay
(peak 8 and sustained 11 cycles a sample, gather round trip at most 5 cycles,
merge one cycle), so the grade gives 20% more samples a second. Main builds
the grade; release 1.3 stays the 1.0 GHz block and is rebuilt from its own
commit by ``make release13``.

The grade's budgets are given in the table below. Every ``core_clk`` port
budget scales with the period, since the neighbours close at the same clock.

======================= =============== ================================
Item                    Release 1.3     hge_1g2
======================= =============== ================================
core_clk period         1,000 ps        833 ps
``in_*`` budget         450 ps          45% of the period, 374.9 ps
``out_*`` budget        400 ps          40%, 333.2 ps
``load_*`` budget       550 ps          55%, 458.2 ps
``cfg_*`` budget        2.5 ns          2.5 ns on ``cfg_clk``
Resets and scan         40% of the      40% of the port's clock
                        port's clock
SRAM power for IR       1.5 mW each     1.8 mW each, scaled with the clock
Planned size            50,000 cells    58,000 cells, at most 116,000
Register arrival spread 50 ps at SS     40 ps at SS, trimmed to 35 ps
======================= =============== ================================

The SDC writes the stream budgets as shares of ``core_period`` and bounds
the register port crossings by one ``core_clk`` period (833 ps), as at
1.0 GHz (section 10).

15.2 Stage budget and work list
-------------------------------

A stage has about 833 - 30 (uncertainty) - 75 (clock to output) - 40
(setup) - 5% OCV, about 650 ps at SS, for logic, fanout buffering and wire.
Each stage is held to about 600 ps at SS so that the tree and routing have
room.

The work list was taken two ways (run record "Work list at 833 ps"). Release
1.3's final layout, timed at 833 ps with its extracted parasitics and no
change, fails at 247 endpoints, worst -129.3 ps. Its worst stages are fanout
trees that its flow built for 1,000 ps: the corner-column read, whose 3-bit
pointer reaches the 246-bit slot select through eight buffers (579 ps of
buffering), the bank addresses (442 ps), the survivor queue's head select
(381 ps) and the register port reset (577 ps). The hash products carry 565
to 690 ps of logic. The RTL of release 1.3, synthesized and placed afresh at
833 ps with the grade's SDC, scan flops, clock gates, OCV and uncertainty,
meets the period on placement estimates (+2.1 ps, ideal clocks) and after
the tree stage's repair (+1.5 ps), at 49,537 placed cells and 7,550 um2,
because the placement repair sizes and buffers those trees for 833 ps. The
plan took its list from the first kind alone, so its expected RTL work
overstates what the period needs.

Revision 2 of the RTL therefore changes only the stages that fanout
buffering binds, each by copies of a register, and leaves every cycle count
as it was. The table below gives each unit's change against the plan's.

============ ======================================================= ===============================================
Unit         Plan                                                    Revision 2
============ ======================================================= ===============================================
Hash         split the adders; copy wide-fanout registers            unchanged: each stage holds 514 to 660 ps of
                                                                     logic with at most 156 ps of buffering at
                                                                     placement, inside the stage budget; a split
                                                                     would add a stage ahead of the issue point,
                                                                     which the held count would have to absorb
Interpolate  split the 34-bit sum and the normalize and round stage  unchanged: no interpolator stage is within 42 ps
                                                                     of the period at placement
Gather       wire stages across the hub where the butterflies can't  the oldest slot is selected by nine one-hot
             close                                                   registers, one for each corner column's 29
                                                                     bits and one for the tag, in place of a 3-bit
                                                                     pointer; each bank takes its address by its
                                                                     own copy of the queue read pointer
Cull         coarse select and stall rule in one cycle               unchanged: both close at placement
Compact      merge stays one cycle                                   merge unchanged; the queue head is a one-hot
                                                                     select with a copy for each 16-bit quarter of
                                                                     the sample
Ports        a flop within a few microns of each stream pin          unchanged (interface, section 2.1)
Registers    held to 833 ps like the rest                            unchanged; the register block, its counters
                                                                     and the core side of the handshake run on
                                                                     ``core_clk`` and are timed at 833 ps
============ ======================================================= ===============================================

The copies carry a keep attribute, which synthesis passes to their flops,
since it would otherwise merge registers with equal inputs back into one.
Each copy and its select are written in a generate block of their own,
since Icarus, which runs the four-state reset check, rejects a part select
of a packed array indexed by a variable.
With revision 2 the fresh placement meets 833 ps at +1.8 ps with 46,417
cells besides the spares and 7,418 um2, 3,120 cells and 132 um2 fewer than
the RTL of release 1.3, and no stage outside the hash is within 30 ps of
the period.

The grade's RTL is frozen as of the first full pass (run record "First
full pass of hge_1g2", commit ``215221e``). The one change after it, the
generate form above (commit ``8eaddca``), keeps the function and the flop
count and was asked for by the four-state check, which could not build the
frozen RTL.

15.3 Capacity
-------------

Revision 2 adds no holding place: no stage, no output queue entry and no
queue entry. The stall threshold of the cull therefore stays 16, and the
block still holds exactly 32 survivors with ``out_ready`` low and every lane
surviving (interface, section 8), as the locked bench checks. The latency
check gives a round trip of 3 cycles and a one-cycle merge, so the slot
loop stays L = 5 and ``GROUPS`` stays 8. The bench gives 8.00 cycles a
sample at peak and 9.05 on the sustained workload.

15.4 Area
---------

The core is 33,312.4 um2, so 48% allows 15,990.0 um2. The ten macros take
7,022.4 um2 and the taps 170.6 um2, which leaves 8,797.0 um2 for standard
cells. Release 1.3 holds 8,211.3 um2 of cells (54,182 cells, 575 of them
spare), so the grade may grow by about 586 um2 (7%).

15.5 Clock tree
---------------

The tree keeps the balance of section 6, built from SLVT buffers
(``BUFx4``, ``BUFx8`` and ``BUFx12``), since the LVT tree of release 1.3
put the mean register arrival of revision 2 at 380 ps at the tree stage,
against 333 ps with SLVT buffers, and needed 2,102 hold cells there against
1,891 (run record "Work list at 833 ps"). The grade's targets at SS are an
arrival spread of at most 40 ps over the ``core_clk`` registers, a mean
insertion of at most 325.3 ps and at most 2,350 hold cells (release 1.1's
targets). Sign-off holds every register on a port path within 5% of the
period (41.7 ps) of the mean arrival at every corner, and the target for
port-path registers is 35 ps at every corner.

The tree builder leaves about a hundred registers more than 20 um from the
buffer of their leaf net, and between the tree stage's estimate and the
extracted layout the leaf nets' arrivals move by different amounts, over a
range of about 22 ps (run records "Second full pass of hge_1g2" and "Third
full pass of hge_1g2"). So the spread is made in two places:

- at the tree stage, before the balance of the gate groups, a register more
  than 20 um from its leaf buffer moves to the leaf net of its own branch
  (the same clock gate, or the same clock port) whose buffer lies nearest,
  where that one is at least 10 um nearer. All leaves of a branch carry the
  same clock.
- in the ECO stage, on the extracted layout, the buffer of each leaf net
  whose earliest register lies more than 36 ps before the latest register
  is swapped one threshold slower, or the buffer above it once the leaf
  buffer is RVT, unless an SRAM or a clock gate hangs below; a swap that
  would pass the latest register, or leave a new setup path under 3 ps or a
  new hold path under 0 ps, is taken back. The tree's buffers are SLVT, so
  the latest register sets the window and nothing is made faster.

The third full pass met the spread at 36.0 ps, with the mean at 305.3 ps
and the port-path registers within 22.2 ps of it.

15.6 Floorplan and pins
-----------------------

The outline is release 1.3's (section 8). Every pin is placed from the pin
table ``constraints/hge_pins.txt``, which ``flow/pin_table.tcl`` writes from
release 1.3's final database (``make pin-table``), on its layer and at its
box in database units. The floorplan check compares the die and every pin
with that table, and fails on a copy with one pin moved by 0.5 um. The scan
ports therefore stand where release 1.3 put them, and the chains of the
grade are stitched to them as placed. The macros stand where release 1.3
put them, since the placement closes without a move. What fills the
congested south-west between OCC1 and the west edge, and what release 2.1's
SRAM gates add there, is given in section 16.6.

16 Power recovery of hge_1g2 (release 2.1)
==========================================

16.1 Target and account
-----------------------

The renderer carries eight tiles in a headset, so the grade's energy a
sample is the next target after its speed. Release 2.0 draws 66.6 mW on the
workload at TT, 346.2 nJ for its 275 samples (1.259 nJ a sample). Release
2.1 must take the workload below 0.90 nJ a sample (247.5 nJ, sign-off's
``workload_energy_nj``), with every target of release 2.0 kept. The figure
stands as a goal in the project's sign-off configuration, beside the
utilization goal.

The account by kind is given in the table below for release 2.0 and for
release 2.1 (``make power-split`` on each release's final layout and
sign-off's instance table, run records "Power work list of release 2.0"
and "First full pass of release 2.1"). Macro clock-pin power is the
macro's Liberty energy of 1.345 pJ on each rising and each falling clock
edge, times the edges at its pin. The limits' assumed power of 1.8 mW a
macro is added by sign-off on top of the macro's Liberty power.

========================== ======== ======== ===================================
Kind                       2.0 mW   2.1 mW   Where
========================== ======== ======== ===================================
Macro clock pins           32.25    11.03    3.23 mW a macro in every cycle;
                                             by enabled cycles in 2.1
Macros' other power        1.39     1.38     reads, writes and leakage
Limits' macro power        18.00    18.00    1.8 mW at each macro
Register clock pins        2.71     2.71     9,732 flip-flops
Registers' other power     2.18     2.20
Clock tree                 4.58     4.31     buffers and clock gates
Logic                      5.26     5.25     combinational and hold cells
Leakage                    0.22     0.20     standard cells
Total                      66.59    45.08
Workload energy            346.2 nJ 234.4 nJ 0.852 nJ a sample in 2.1
========================== ======== ======== ===================================

Two thirds of the total is macro power, and half is the macros' clock pins,
which are charged on every edge whether the macro is enabled or not. The
macro clocks of release 2.0 are not gated, while a feature bank is enabled
in 2,456 of the workload's 6,210 cycles after reset (39.5%) and the
occupancy banks in 826 and 837 (13.3% and 13.5%), counted on the RTL by
``make enable-shares``. A gate on each macro's clock, open exactly when the
macro is enabled, removes about 21.2 mW, which gives about 45.4 mW and
0.86 nJ a sample; the layout gave 45.08 mW and 0.852 nJ. The registers are
already gated (97.1% of them sit behind
one of the 96 clock gates), so register gating has little left to take
(section 16.4).

16.2 SRAM clock gates
---------------------

Each wrapper ``hge_sram_256x64`` clocks its macro through its own
``hge_clock_gate``, whose enable is the macro's whole ``ce_in`` term and
whose test enable is ``scan_en``, as at every other gate. The enable terms
are given in the table below.

=========================== ===============================================
Macro                       Gate enable, equal to ``ce_in``
=========================== ===============================================
Feature bank FB0 to FB7     load write of the bank, or ``dequeue``
Occupancy bank OCC0, OCC1   fine load write of the bank, or the C2 stage's
                            read of the bank as the batch moves on
=========================== ===============================================

A gate enabled by the read term alone would lose every table load, since
no read is pending while the tables are loaded (design review, item R18).
The plan allowed a registered superset of the read term, ORed with the
load's write strobe, where the read term misses timing. It is not used,
because the enables meet timing as they are: the worst enable slack is
+88.4 ps at placement with ideal clocks, +35.7 ps after the tree stage and
+50.2 ps on the final layout (``make gate-enables``), against +96.5 ps,
+165.8 ps and +161.5 ps at the same macros' ``ce_in``. The gate's clock
pin comes before the macro's by the gate's and the pin buffer's delay, and
the gate's latch needs its enable earlier than the macro needs ``ce_in``,
so on the final layout the enable has 98 to 120 ps less slack than
``ce_in`` at each macro.

The ``ICGx1`` cell cannot drive the macro's 25 fF clock pin within the
clock slew limit, so the macro keeps its own ``BUFx4`` clock buffer at the
pin, now driven by the gate (design review, item R17). The gate and the
buffer stand beside the macro's clock pin (section 16.6).

16.3 Resets
-----------

No reset holds a macro's gate closed. Its enable is ``ce_in`` itself, whose
sources are the load unit's write strobes, reset by the core reset alone,
and the gather's and cull's read terms, reset by the core's flush. A
register port reset flushes the core for about six ``core_clk`` cycles for
each ``cfg_clk`` cycle of the reset, while the load port keeps working
(interface, section 5.2), so a load word taken in the flush still reaches
its macro (design review, item R19). The bench run ``test=reset_load``
sends new table words at once after register port resets of 2 to 11
``cfg_clk`` cycles, the first of each taken while the flush is still
asserted, and reads every one of them back through samples. It fails on a
copy whose macro enables are held low by the flush, on which every locked
run still passes (fault ``flushed_sram_gate``). Every enable source is
reset, so the enables are low from the second edge of the core reset.

16.4 Blocks never gated
-----------------------

The synchronizers, the core reset register and the ``cfg_clk`` front end
are never gated, since their inputs are asynchronous or must act in every
cycle (design review, item R20). Release 2.1 adds no register gate beyond
the ten macro gates. The 280 ``core_clk`` flip-flops on the ungated clock are
valid bits, pointers and counters, the synchronizers and the one-hot select
copies of revision 2 (72 in the gather's oldest-slot select, 64 in the
survivor queue's head select, 16 bank read pointers). Their clock pins draw
0.41 mW on the workload (0.6% of release 2.0's power). A gate on the select
copies would take part of that, and its enable would stand on the paths
that the copies were made to shorten, so none is added.

16.5 Macro model with a gated clock
-----------------------------------

The macro model sets ``rd_out`` to unknown on a clock edge with ``ce_in``
low, and keeps it when no edge comes. With the gate, an idle macro sees no
edge and keeps its last word. The design captures ``rd_out`` only in the
cycle after an access (section 7), so the function is unchanged, and the
bench's back-to-back cases still catch a read that comes a cycle late.

16.6 Clock tree and floorplan
-----------------------------

The placement stage puts each macro's gate beside the macro's clock pin, a
buffer's width out from the macro's halo, on the pin's side. The tree stage
takes each gate's clock pin, not the macro's, off the net before the tree
is built, puts the macro's ``BUFx4`` between the gate and the pin, and hangs
the gate on the tree net that brings the macro's clock pin nearest the mean
register arrival, as release 2.0 did with the pin's buffer. The macro pins
therefore stand where release 2.0 had them against the registers, so the
SRAM input hold (10 ps beyond the view's figure) and the macro-output paths
keep their margins. The spread, insertion and port-path figures count
registers only, so the macro gates leave them where they are.

The global route stage repairs timing on the first global route and then
routes the whole design again. On the first pass of release 2.1 the
router's incremental update stopped that repair with GRT-0228, an edge
whose usage had wrapped below zero, while the first route had no overflow.

The congestion map's hottest region lies in the south-west, between OCC1
and the west edge (about 2 to 30 um east and 55 to 100 um north of the
die's corner). It is the cull's own ground: on release 2.0's final layout
its cells are 90% cull by area, at 43% density, with 201 of the coarse
grid's 512 flip-flops and their four read ports, and about 480 flip-flops
of the candidate lanes in the skid buffer, stages C0 to C3 and the survivor
output (``flow/region_cells.tcl``). OCC1's clock pin lies at its north-west
corner, at the edge of that region, so its gate stands there beside the
pin buffer that release 2.0 already had. The gate adds one cell of
0.26 um2, and no new net crosses the region, since its enable is the net
that already ran to the macro's ``ce_in`` beside it and its clock pin
takes the tree's feed in place of the buffer. The final layout's figures
are in run record "First full pass of release 2.1".

16.7 Load, stream and idle
--------------------------

The workload opens with a full table load (2,579 of the 6,210 cycles after
reset), in which the feature banks are written one at a time, so most of
the macro-gating saving falls there (design review, item R21). A renderer
loads its tables between frames, so both parts are real, but the gain per
sample in a long frame is smaller. The project therefore reports the
workload's energy split into its load and stream parts, and the power at TT
with no traffic (both resets released, tables loaded, no candidate,
``out_ready`` high), for releases 2.0 and 2.1, from runs of its own on the
sign-off netlist and parasitics (``make power-parts``). These figures have
no target. Sign-off's power figure stays the workload's.
