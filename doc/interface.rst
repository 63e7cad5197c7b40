.. ============================================================================
.. interface.rst: ports, registers, load map and reset behaviour
.. ============================================================================

==========================
Amaranth-HGE Interface
==========================

1 Overview
==========

The block ``hge`` takes batches of four candidate samples on the west edge and
returns, for each sample that survives the occupancy test, 16 BF16 features on
the east edge, in the order in which the survivors arrived. Tables are loaded
between frames through the table-load port, and resolutions and status are
reached through the register port on its own clock. This document gives what
is seen at the ports and registers, fully enough to verify the block from it.

2 Ports
=======

2.1 Port list
-------------

All ports are listed in the table below. Every stream output is driven
directly from a flip-flop, and every stream input is captured in a flip-flop.

============== ===== ======= ========== =========================================================
Port           Dir   Width   Clock      Function
============== ===== ======= ========== =========================================================
core_clk       in    1       (clock)    core clock, 1.2 GHz (833 ps); 1.0 GHz in release 1.3
cfg_clk        in    1       (clock)    register port clock, 200 MHz, asynchronous
core_rst_n     in    1       core_clk   core reset, active low, synchronous
cfg_rst_n      in    1       cfg_clk    register port reset, active low, synchronous
in_valid       in    1       core_clk   candidate batch valid
in_ready       out   1       core_clk   candidate batch accepted
in_data        in    256     core_clk   four candidate lanes
out_valid      out   1       core_clk   feature sample valid
out_ready      in    1       core_clk   feature sample accepted
out_data       out   256     core_clk   16 BF16 features
out_tag        out   14      core_clk   tag of the sample
load_valid     in    1       core_clk   table word valid
load_ready     out   1       core_clk   table word accepted
load_addr      in    12      core_clk   word address (section 4)
load_data      in    64      core_clk   word data
cfg_req        in    1       cfg_clk    register request (four-phase)
cfg_we         in    1       cfg_clk    1 for a write, 0 for a read
cfg_addr       in    8       cfg_clk    byte address of the register
cfg_wdata      in    32      cfg_clk    write data
cfg_ack        out   1       cfg_clk    register acknowledge (four-phase)
cfg_rdata      out   32      cfg_clk    read data, valid while cfg_ack is high
scan_en        in    1       (test)     scan enable, 0 in functional mode
scan_in        in    16      (test)     scan chain inputs
scan_out       out   16      (test)     scan chain outputs; no meaning in functional mode
============== ===== ======= ========== =========================================================

2.2 Streams
-----------

The candidate, feature and load ports are valid/ready streams. A transfer
takes place on a rising edge of ``core_clk`` at which both valid and ready are
high. A source must hold valid and its data stable until the transfer. The
block never withdraws ``out_valid`` or changes ``out_data`` and ``out_tag``
before the transfer, except by a reset (section 5). Ready may be low or high
while valid is low, and the block never makes ``in_ready`` or ``load_ready``
wait for the matching valid.

2.3 Candidate lanes
-------------------

Lane i of ``in_data`` is bits [64i+63:64i]. The lane fields are given in the
table below.

======== ========= =========================================================
Bits     Field     Meaning
======== ========= =========================================================
[15:0]   x         unsigned Q0.16 position in the unit cube
[31:16]  y         unsigned Q0.16
[47:32]  z         unsigned Q0.16
[61:48]  tag       passed through to ``out_tag``
[62]     reserved  ignored
[63]     present   1 when the lane carries a candidate
======== ========= =========================================================

A batch may have any set of present lanes, none included. The present lanes
of one batch must lie in at most two bricks, and two such bricks must share a
face (section 3.1). A batch that breaks this rule is still processed as
section 3.1 states.

2.4 Feature samples
-------------------

Feature k of ``out_data`` is bits [16k+15:16k], where k = 2 x level +
feature, for levels 0 to 7 and features 0 and 1 of each level. Each feature
is a BF16 value. ``out_tag`` is the tag of the candidate that produced the
sample. Samples leave in the order in which their candidates arrived: by
batch, and by lane number within a batch.

2.5 Register port
-----------------

The register port uses a four-phase handshake on ``cfg_clk``:

1. The requester sets ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds all four stable until ``cfg_ack`` is high.
2. The block performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` holds the register value from the first ``cfg_clk`` edge on
   which ``cfg_ack`` is high until ``cfg_ack`` falls.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack``.

``cfg_ack`` rises on the third ``cfg_clk`` edge after the first edge that
samples ``cfg_req`` high and falls on the third edge after the first edge that
samples it low, whatever the phase of the two clocks. A new request may be
raised on the edge that first samples ``cfg_ack`` low, so an access by a
requester that reacts on the next edge takes 10 cycles. The byte address must
be a multiple of 4; other addresses read 0 and ignore writes. ``cfg_rdata`` is
0 while ``cfg_ack`` is low (from the second edge of the power-up reset on),
and 0 for a write.

3 Function
==========

3.1 Cull
--------

For a present lane, the brick and the cell within the brick are taken from
the coordinates as below, with the same split for y and z.

============ ============ ==================================================
Field        Bits of x    Use
============ ============ ==================================================
bx           x[15:13]     brick column, 0 to 7
fx           x[12:11]     cell within the brick, 0 to 3
============ ============ ==================================================

The coarse grid holds one bit for each of the 512 bricks, at index
{bz,by,bx}. The fine grid holds one bit for each of the 32768 cells, in two
banks. A brick has parity p = bx[0] ^ by[0] ^ bz[0]; the fine bank p holds
the brick at word {bz,by,bx[2:1]}, and the cell at bit {fz,fy,fx} of that
word. Two bricks that share a face always have opposite parity.

The cull decides each lane of a batch as follows:

1. A lane is a candidate when it is present and its coarse bit is 1.
2. For each parity p, the reference lane is the lowest-numbered candidate of
   parity p. Its brick's fine word is read.
3. A candidate whose brick is the reference brick of its parity survives when
   its fine bit is 1, and is dropped otherwise.
4. A candidate whose brick differs from the reference brick of its parity is
   a brick-rule error. It survives without a fine test, is counted in
   BRICK_ERRORS and sets STATUS.BRICK_ERROR.

A lane that is not present, or whose coarse bit is 0, is dropped. A lane is
never dropped unless its coarse or fine bit was read as 0. A core reset
clears the coarse grid, so every lane is dropped until the coarse grid is
loaded again.

While CONTROL.CULL_BYPASS is 1, step 1 takes every present lane as a
candidate and step 3 keeps every candidate of the reference brick whatever
its fine bit. Steps 2 and 4 are unchanged, so a batch that breaks the
two-brick rule still counts its brick-rule errors, and CANDIDATES, SURVIVORS
and SAMPLES count as for any batch. A batch takes CULL_BYPASS once, when it
enters the coarse test, and uses that value for all four lanes.

3.2 Hash and weights
--------------------

For each survivor and each level l from 0 to 7, the resolution R = RESl
(12 bits) scales each coordinate. For x, with y and z alike:

============ =============================== ==============================
Name         Formula                         Width
============ =============================== ==============================
s            x * R                           28 bits, unsigned Q12.16
c0           s[27:16]                        12 bits, base corner
f            s[15:4]                         12 bits, fraction
c1           c0 + 1                          13 bits, far corner
============ =============================== ==============================

Since x < 1, c0 < R and c1 <= R, whatever R is. Corner d = {dz,dy,dx}, with
d from 0 to 7, has coordinates xc = c0x + dx, yc = c0y + dy, zc = c0z + dz.
Its axis weights are wx = f_x when dx = 1 and wx = 4096 - f_x when dx = 0,
and likewise wy and wz (13 bits, U1.12). The corner weight is

    wxy = (wx * wy) >> 12,   w = (wxy * wz) >> 12

truncated at each step, so that w is 13 bits and at most 4096, and the eight
weights of a level sum to at most 4096.

The corner's table address uses the halved coordinates xh = xc >> 1,
yh = yc >> 1 and zh = zc >> 1:

- dense level, when R <= 9: idx = xh + Rh * (yh + Rh * zh), with
  Rh = (R >> 1) + 1. idx is at most 124.
- hashed level, when R >= 10: idx = (xh ^ (yh * 2654435761) ^
  (zh * 805459861)) mod 128, which equals (xh ^ 49 * yh ^ 21 * zh) mod 128.

The corner's entry is in feature bank b = {zc[0],yc[0],xc[0]}, at word
{l, idx[6:2]} (3 + 5 bits) and 16-bit lane idx[1:0] of that word. The
eight corners of one level always fall in eight different banks.

3.3 Interpolation
-----------------

Each entry holds two E4M3 features, feature 0 in bits [7:0] and feature 1 in
bits [15:8]. E4M3 follows the OCP FP8 E4M3FN format: sign bit 7, exponent
bits [6:3] with bias 7, mantissa bits [2:0], no infinities, and NaN for
exponent 15 with mantissa 7. In units of 2^-9, a feature with exponent e and
mantissa m has magnitude m when e = 0, and (8 + m) * 2^(e-1) otherwise, so
the largest magnitude is 448 (229376 units). Both 0x00 and 0x80 are zero.

For each level and feature, the sum S = sum over d of w_d * v_d, where v_d is
the signed feature value of corner d in units of 2^-9, is formed exactly in
units of 2^-21. The magnitude of S is below 2^30. The result is:

- 0x7FC0 when any of the eight corners' features of that number is NaN,
  whatever its weight;
- 0x0000 when S = 0;
- otherwise S * 2^-21 rounded once, to nearest with ties to even, to BF16
  (sign, 8 exponent bits with bias 127, 7 mantissa bits). No result is
  subnormal, infinite or out of range.

4 Load map
==========

The load port writes one 64-bit word per transfer. The address decodes as
given in the table below.

=============== ======================================= ==========================================
load_addr       Target                                  Word layout
=============== ======================================= ==========================================
0x000 to 0x7FF  feature bank addr[10:8], word addr[7:0] four 16-bit entries, entry 0 in [15:0]
0x800 to 0x9FF  fine bank addr[8], word addr[7:0]       bit {fz,fy,fx} of one brick
0xA00 to 0xA07  coarse plane bz = addr[2:0]             bit {by,bx}
0xA08 to 0xFFF  none                                    dropped; LOAD_DROPS and STATUS.LOAD_DROP
=============== ======================================= ==========================================

A write replaces the whole word. A word that has never been written after
power-up reads as an unknown value, so every word that a sample can read must
be loaded first. The tables keep their contents through both resets, except
the coarse grid, which a core reset clears.

The load port accepts a word on every cycle outside reset. Words take effect
in the order in which they were accepted, so of two loads to one address the
later one stays.

5 Resets
========

5.1 Core reset
--------------

``core_rst_n`` is sampled on rising edges of ``core_clk``. Let edge A be the
first edge at which it is sampled low. Then:

- A candidate or load transfer on edge A is dropped, is not counted and sets
  no STATUS bit. A load accepted before edge A is written. ``in_ready`` and
  ``load_ready`` are low after edge A and stay low until the reset ends.
- A feature transfer on edge A completes normally. ``out_valid`` is low after
  edge A and stays low until a new sample is ready after the reset.
- Every candidate, survivor and load word inside the block is discarded, the
  coarse grid is cleared, and STATUS.IDLE reads 1.
- The feature and fine tables, the resolutions, the counters, STATUS.BRICK_ERROR
  and STATUS.LOAD_DROP are kept. The register port keeps working, and an
  access that is in progress completes.

Let edge B be the first edge at which ``core_rst_n`` is sampled high again.
``in_ready`` and ``load_ready`` are high after edge B+1, so that the first
transfer can take place on edge B+2.

The minimum length of a core reset is 2 ``core_clk`` cycles (sampled low at
two successive edges). One edge registers the reset and the next clears
every control flip-flop of the core together, so no pipeline or handshake of
the core needs more. The register port is not touched.

5.2 Register port reset
-----------------------

``cfg_rst_n`` is sampled on rising edges of ``cfg_clk``. It resets the
register port at once, and the register block, the core side of the port
handshake and the candidate path through a synchronizer into ``core_clk``,
about three ``core_clk`` cycles later. Its effects are:

- ``cfg_ack`` is low after the first ``cfg_clk`` edge at which ``cfg_rst_n``
  is sampled low, and a request is not answered until the reset has ended.
  An access in progress is abandoned. A write that it carried may or may not
  take effect before the registers are reset, and is then overwritten by the
  reset values. A request still high when the reset ends is served as a new
  access.
- The resolutions are reset to 0, STATUS bits and counters to 0.
- While the register block is in reset, ``in_ready`` is low and every
  candidate and survivor inside the block is discarded, since the hash depends
  on the resolutions. ``out_valid`` is low. The coarse grid and the tables are
  kept, and the load port keeps working.
- After the reset, the resolutions must be written again before candidates
  are sent. A batch held on ``in_valid`` through the reset is taken when
  ``in_ready`` rises and uses the resolutions then in force.

The minimum length of a register port reset is 2 ``cfg_clk`` cycles. The
core side of the handshake is reset within four ``core_clk`` periods of the
first edge at which the reset is sampled low, so its acknowledge is low
before the register port leaves reset, with at least 6 ns to spare (4 and
6 ns at 1.0 GHz, 3.3 and 6.7 ns in the 1.2 GHz grade). After the register
port leaves reset, the core side stays in reset for up to four ``core_clk``
periods more. A request raised on the first ``cfg_clk`` edge after the reset
ends reaches the core side at least one ``cfg_clk`` period and two
``core_clk`` periods after that edge (7 ns at 1.0 GHz, 6.7 ns in the grade),
so it is served.

After ``cfg_rst_n`` is sampled high again, ``in_ready`` is high within 6
``core_clk`` cycles if the core is not in reset itself.

5.3 Both resets
---------------

The two resets may be asserted in any order and overlap in any way. Each has
the effects above while it is asserted. A power-up reset must hold both
resets for at least their minimum lengths, with both clocks running.

6 Registers
===========

6.1 Register map
----------------

The registers are listed in the table below. Addresses that are not listed
read 0, and writes to them are ignored. Register fields not listed read 0.

======= ============== ====== =========== ===========================================
Address Name           Access Reset       Function
======= ============== ====== =========== ===========================================
0x00    ID             R      0x48474531  block identifier
0x04    STATUS         R/W1C  0x00000001  status bits, table 6.2
0x08    CANDIDATES     R      0           present lanes that reached the cull decision,
                                          coarse-culled ones included
0x0C    SURVIVORS      R      0           lanes that survived the cull
0x10    SAMPLES        R      0           feature samples transferred out
0x14    BRICK_ERRORS   R      0           candidates kept by the brick rule (3.1)
0x18    LOAD_DROPS     R      0           loads to addresses 0xA08 to 0xFFF
0x20    RES0           RW     0           resolution of level 0, bits [11:0]
0x24    RES1           RW     0           resolution of level 1
0x28    RES2           RW     0           resolution of level 2
0x2C    RES3           RW     0           resolution of level 3
0x30    RES4           RW     0           resolution of level 4
0x34    RES5           RW     0           resolution of level 5
0x38    RES6           RW     0           resolution of level 6
0x3C    RES7           RW     0           resolution of level 7
0x44    CONTROL        RW     0           bit 0 CULL_BYPASS: keep every present lane (3.1);
                                          bit 1 COUNT_HOLD: hold the five counters (6.3)
======= ============== ====== =========== ===========================================

CONTROL, like RES0 to RES7, is reset by the register port reset only, and
keeps its value through a core reset. Its bits 31 to 2 are not stored and
read 0.

The counters are 32 bits wide and wrap. They are reset by the register port
reset only. A counter read returns its value at some core cycle during the
access. While CONTROL.COUNT_HOLD is 1 they keep their values (6.3).

6.2 STATUS
----------

The STATUS bits are given in the table below. W1C bits are cleared by writing
1 to them; if their event comes in the same cycle as the clear, the bit stays
set.

===== ============= ====== ================================================================
Bit   Name          Access Meaning
===== ============= ====== ================================================================
0     IDLE          R      no candidate, survivor or load word is inside the block
1     BRICK_ERROR   W1C    a candidate was kept by the brick rule
2     LOAD_DROP     W1C    a load to an unmapped address was dropped
3     CORE_RESET    R      the core is in reset
===== ============= ====== ================================================================

IDLE is 1 from edge T+1, where T is the edge of the last feature transfer,
or from edge L+2, where L is the edge on which the last load word was
accepted, whichever is later, with edges counted as in section 6.3. It is
also 1 while the core or the register block is in reset.

6.3 COUNT_HOLD
--------------

While CONTROL.COUNT_HOLD is 1, CANDIDATES, SURVIVORS, SAMPLES, BRICK_ERRORS
and LOAD_DROPS keep their values: an event in those cycles is not counted,
then or later. A driver that sets COUNT_HOLD, reads the five counters one
access at a time and clears it again reads one consistent set of counts.

- The write takes effect in one core cycle of its access, the same cycle in
  which the core side raises its acknowledge, so the hold is in force for
  every event that reaches a counter after ``cfg_ack`` rises for the write.
  An event in flight during the access may be counted or not.
- Counting resumes the same way: every event that reaches a counter after
  ``cfg_ack`` rises for the write that clears COUNT_HOLD is counted. Events
  that came while it was 1 are never counted afterwards.
- STATUS.BRICK_ERROR, STATUS.LOAD_DROP, STATUS.IDLE and CULL_BYPASS are not
  affected.
- The register port reset clears the counters and COUNT_HOLD. A core reset
  clears neither: the counters keep their values through it, held or not,
  and a held count stays held.

In core cycles: let edge W be the ``core_clk`` edge on which the write takes
effect. A count made on edge W+1 or later follows the new value, one made
on edge W or earlier the old one. An event is counted one or two edges
after it happens: a feature transfer on edge E on edge E+1, a load to an
unmapped address accepted on edge E on edge E+2, and a batch's candidates,
survivors and brick-rule errors two edges after the batch leaves the cull.
``cfg_ack`` rises at least one ``cfg_clk`` edge after edge W.

7 Ordering and shared resources
===============================

Requests can meet on one address or resource in the cases below. The table
gives the outcome, or says that the order is free.

=============================================== =============================================================
Case                                            Outcome
=============================================== =============================================================
Two loads to one address                        the later accepted load stays
Load to a feature or fine word that a sample    free: the sample sees the old or the new word. Each level of
in flight reads                                 a sample reads each of its words once
Load to a coarse plane while batches pass       free: each lane sees the old or the new plane
Write of RESl while samples are in flight       free: each level of a sample uses the old or the new value
                                                for all three axes
Write of CONTROL while batches pass             a batch accepted after ``cfg_ack`` rises for the write uses
                                                the new value; an earlier batch uses the old or the new value
                                                for all four lanes
Load and a feature-bank or fine-bank read in    the load takes the bank; the read waits one cycle and then
the same cycle                                  reads, so no sample is lost or repeated
Write of CONTROL.COUNT_HOLD while events pass   an event that reaches a counter after ``cfg_ack`` rises for
                                                the write is held (1) or counted (0); an event during the
                                                access may be counted or not
W1C write and a STATUS event in one cycle       the bit stays set
Register write and STATUS events during the     the write takes effect once, in one core cycle of the access;
access                                          events after that cycle set the bit again
Counter read and a count in one cycle           the read returns the value before or after the count
Register write and a core reset                 the write takes effect; the register block is not reset
Candidate or load transfer on a reset edge      dropped (section 5)
=============================================== =============================================================

To load tables or change resolutions between frames, the user stops the
candidate stream, waits until STATUS.IDLE reads 1 and every expected sample
has been taken, and then loads or writes. Samples sent after the last load
has been accepted see the new tables, and after ``cfg_ack`` of the last
resolution write, the new resolutions.

8 Throughput
============

With no bank conflict and no load, the block emits one sample every 8
``core_clk`` cycles while survivors are waiting, which is the rate of the
hash: one level of one sample per cycle. The sustained workload, defined in
the specification, gives no more than 11 cycles per sample. A batch with no
candidate costs one cycle at the input. Candidates reserve survivor queue
room before the fine test, so a batch of fine-culled candidates can wait
while the queue is nearly full.

A feature-bank load holds the gather for one cycle, and a fine-bank load
holds the cull's read for one cycle. Output back-pressure stops the block
without loss. With the RTL parameter ``GROUPS`` at 8, the delivered value,
and with ``out_ready`` held low and every lane surviving, the block takes
exactly 32 survivors and then holds ``in_ready`` low: two in the output
queue, one in the corner columns, 13 in the survivor queue (whose head is
being hashed), and four batches in the cull's input, skid and C1 and C2
registers.
