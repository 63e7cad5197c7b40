.. ============================================================================
.. integration.rst: notes for placing hge in the renderer
.. ============================================================================

===============================
Amaranth-HGE Integration Notes
===============================

1 Block and views
=================

Sections 1 to 11 describe release 1.3, the 1.0 GHz block. The 1.2 GHz grade
``hge_1g2``, which drops into the same tile, is described by its changes in
section 12.

``hge`` is one flat hard block on ASAP7 with ten ``fakeram_256x64`` macros and
about 54,000 placed standard cells (54,182 in run record "Release 1.2", 575
of them spare cells). The
core runs on ``core_clk`` at 1.0 GHz and the register port on ``cfg_clk`` at
200 MHz. Setup is signed off at SS (0.63 V, 100 C), and hold at SS and at FF
(0.77 V, 0 C), in the functional mode (``func``) and the scan shift mode
(``shift``). The renderer carries eight identical instances, one per screen
region, and each figure below holds for every instance. Ports, registers and
reset behaviour are specified in the interface document, and clocking and
floorplan in the specification.

``make views`` writes the hand-off views of the final layout into
``build/views``. They are listed in the table below.

================ ============================================================
View             Content
================ ============================================================
hge.gds          layout of the final database
hge.lef          abstract, with M1 to M9 obstructed over the whole outline
hge.v            netlist, without taps and fill
hge.spef         parasitics of the final layout, one set for all corners,
                 since the kit has one set of extraction rules
hge_SS.lib       timing model at SS
hge_FF.lib       timing model at FF
hge_func.sdc     constraints of the functional mode
hge_shift.sdc    constraints of the scan shift mode
model_slow.sdc   the functional constraints as the SS model was written from
                 them
model_fast.sdc   the functional constraints as the FF model was written from
                 them
================ ============================================================

Each timing model is written in a session that loads only its own corner, so
the FF model carries no SS delay. Both are written from the functional
constraints with the SDC's driving cell removed and with ideal input edges
(zero transition), because a driver in the SDC would be folded into every
input arc. The top level adds its driver, and since the output arcs are tables
over the load, the top level's load applies too. The clock ports carry the
internal insertion delay as minimum and maximum clock tree paths. A model
holds only the paths that begin or end at a port, so checks inside the block,
such as the shift-mode crossings of section 6, are not in it.

The committed SDCs take the reference register of their port delays from
``at_mean_arrival``, a procedure of the installed sign-off command that finds
the register nearest the mean clock arrival (section 7). The hand-off SDCs
stand alone. ``make views`` reads each committed SDC on the final layout with
the SS, TT and FF libraries, as the flow reads it after the clock tree, and
writes a copy that names the chosen register of each clock as
``-reference_pin`` and sets the clocks propagated. Its first line names the
two registers. The registers change with every layout, so a copy holds only
for the netlist and parasitics that it was written with.
``tests/handoff/check_sdc.sh`` reads both copies in a plain OpenROAD session
on those views and fails on any error or warning.

2 Outline and pins
==================

The die is 187.92 um wide and 185.76 um high (34,908 um2), and the core is
183.60 x 181.44 um, which leaves a margin of 2.16 um with no cells inside each
edge (the specification, section 8). Every signal pin is 0.024 um wide and
reaches 0.24 um into the outline. Along its edge, each pin centre lies
0.012 um plus a multiple of 0.048 um from the lower-left corner, which puts it
on the kit's M4 and M5 tracks in R0 when that corner is on the 0.048 um grid.

The ports lie on the edges in R0 as given in the table below, west and east
from north to south, south and north from west to east. Positions are pin
centres in the abstract of run record "Scan ports by their chains", as heights
above the south edge on the west and east edges and as distances from the west
edge on the south edge.

====== ===== ============================================ ==================
Edge   Layer Ports, in order                              Position (um)
====== ===== ============================================ ==================
West   M4    ``in_data[0]`` to ``in_data[127]``           182.3 to 93.9
West   M4    ``in_valid``, ``in_ready``                   93.2, 92.6
West   M4    ``in_data[128]`` to ``in_data[255]``         91.8 to 3.5
West   M4    ``scan_in[0]`` to ``scan_in[14]``            157.5 to 35.1
East   M4    ``out_data[0]`` to ``out_data[127]``         182.3 to 98.5
East   M4    ``out_valid``, ``out_ready``                 97.8, 97.2
East   M4    ``out_tag[0]`` to ``out_tag[13]``            96.5 to 87.9
East   M4    ``out_data[128]`` to ``out_data[255]``       87.3 to 3.5
East   M4    ``scan_out[0]`` to ``scan_out[14]``          138.4 to 18.4
East   M4    ``scan_in[15]``, ``scan_out[15]``            7.8, 8.4
South  M5    ``load_valid``, ``load_ready``,              3.5 to 52.6
             ``load_addr[11:0]``, ``load_data[63:0]``
South  M5    ``core_rst_n``, ``core_clk``                 104.8, 109.8
South  M5    ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,     162.0 to 184.6
             ``cfg_we``, ``cfg_addr[7:0]``,
             ``cfg_wdata[31:0]``, ``cfg_ack``,
             ``cfg_rdata[31:0]``
North  M5    ``scan_en``                                  west of the north
                                                          feature banks
====== ===== ============================================ ==================

Only ``scan_en`` is on the north edge. Each scan port stands beside the end
of its chain (the specification, section 6). The core chains are 15 bands of
equal flip-flop count from north to south, chain 0 northmost. Each
``scan_in[0]`` to ``scan_in[14]`` is on the west edge near the height of its
chain's first flip-flop and each ``scan_out[0]`` to ``scan_out[14]`` on the
east edge near the height of its last. The grade ``hge_1g2`` keeps every pin
of release 1.3 on its layer and at its position, as the pin table
``constraints/hge_pins.txt`` gives them, so it drops into the same tile.
Chain 15 holds the ``cfg_clk``
flip-flops, which lie in the south-east corner by the register port, and both
its ports are on the east edge near that corner. Each scan pin keeps at least
0.3 um from its neighbours. The west edge carries 273 pins, the east edge 289,
the south edge 157 and the north edge one. Exact positions are in the LEF.

3 Orientation
=============

The four orientations of the table below are allowed. The table gives the edge
on which each group of ports lies in each of them.

=========== ========= ========= ===================== ======= ============================
Orientation Candidate Feature   Loads, register port, scan_en Order along the edges
            stream    stream    clocks, resets
=========== ========= ========= ===================== ======= ============================
R0          west      east      south                 north   as in section 2
MY          east      west      south                 north   south edge reversed,
                                                              register port at the west
                                                              end
MX          west      east      north                 south   west and east edges
                                                              reversed, chain 0 southmost
R180        east      west      north                 south   every edge reversed
=========== ========= ========= ===================== ======= ============================

The core chains' ``scan_in`` pins go with the candidate stream, and their
``scan_out`` pins and both ports of chain 15 with the feature stream. Chain
15's ports therefore stay near the register port's corner in every
orientation.

R0 suits an instance with the ray marcher to its west, the MLP engine to its
east and the DMA to its south. MY suits an instance whose ray marcher is to its
east and MLP engine to its west, MX one whose DMA lies to its north, and R180
one with both changes. Two instances that face one DMA channel, for example,
are placed R0 above it and MX below it.

Quarter turns (R90, R270 and their mirrors) are not allowed. The west and east
pins are on M4, which runs horizontally in the kit, and the south and north
pins on M5, which runs vertically, so each pin is reached straight along its
layer from outside. After a quarter turn the M4 pins would stand on the
south and north edges across the M4 direction, and the M5 pins on the west and
east edges across the M5 direction, off the top level's tracks. The block's
standard-cell rows are horizontal, as the kit's rows are, and would become
vertical. The supply straps follow the kit's directions as well: M8 straps run
horizontally and the M9 straps that carry the pins run vertically, under the
horizontal layer above M9. Turned, the M9 pins would lie across the M9
direction and parallel to the layer above.

The abstract states ``SYMMETRY X Y``, so a placer that reads the allowed
orientations from the LEF accepts all four.

The outline is a whole number of 0.048 um pitches wide and high, and the first
track lies 0.012 um in, so mirroring moves the pin centres half a pitch off the
tracks. The lower-left corner of a placed instance is therefore put on the grid
of the table below, which holds the pins on the kit's M4 and M5 tracks (offset
0.012 um, pitch 0.048 um, counted from the top level's origin) and the corner
on the kit's rows (0.27 um) and sites (0.054 um).

=========== =============================== ==============================
Orientation x of the lower-left corner      y of the lower-left corner
=========== =============================== ==============================
R0          multiple of 0.432 um            multiple of 2.16 um
MY          0.216 um + multiple of 0.432 um multiple of 2.16 um
MX          multiple of 0.432 um            1.08 um + multiple of 2.16 um
R180        0.216 um + multiple of 0.432 um 1.08 um + multiple of 2.16 um
=========== =============================== ==============================

4 Spacing
=========

No top-level wire can cross an instance, because the abstract obstructs M1 to
M9 over the whole outline. Every connection reaches a pin at the outline from
outside. Inside the outline the block keeps its cells 2.16 um from each edge.
Outside it the top level must place end caps and taps at the ends of the rows
that the instance cuts, a port buffer for each signal pin, and the wire that
brings each pin onto a track. The pin density of each edge is given in the
table below (abstract of run record "Scan ports by their chains").

====== ===== ===== ========================== ======================
Edge   Layer Pins  Pitch of the stream pins   Tracks per pin
                   (um)
====== ===== ===== ========================== ======================
West   M4    273   0.672 to 0.720             14 to 15
East   M4    289   0.624 to 0.672             13 to 14
South  M5    157   0.624 to 0.672 (loads),    13 to 14 (loads), 6 to
                   0.288 to 0.336 (register   7 (register port)
                   port)
North  M5    1     none                       none
====== ===== ===== ========================== ======================

On the west and east edges there is one pin about every 2.5 rows of 0.27 um,
so one column of port buffers (``BUFx2_ASAP7_75t_R`` is 0.27 um wide,
``BUFx4_ASAP7_75t_R`` 0.378 um) beside a tap or end cap (0.108 um) serves an
edge. The spacing given in the table below is a recommendation derived from
these figures and from the supply pins of section 5. It is not a rule of the
kit.

========================== ============================ ==================================================
Place                      Recommendation               Reason
========================== ============================ ==================================================
Every edge                 a band of 2.16 um that holds room for one column of port buffers and a tap,
                           only end caps, taps and the  with space to legalize them, and one step of the
                           port buffers of the instance grid of section 3, which keeps the rows and tracks
                                                        of the top level in step
Two instances side by side 6.48 um between the outlines origins 194.4 um apart, the smallest multiple of
                                                        the 21.6 um supply pin pitch above the width, put
                                                        the M9 pins of two instances of one orientation on
                                                        one grid (section 5), and the gap holds both bands
                                                        with 2.16 um between them
South edge                 the band, and a routing      the 78 table-load wires to the DMA, the 77
                           channel wherever a block     register port wires and the clock and reset wires
                           stands in the way of the     cannot cross a block in their way
                           south-edge wires
West and east edges        the band only                the M4 pins are reached straight along their
                                                        tracks, so the ray marcher and the MLP engine can
                                                        stand at the outer edge of the band
========================== ============================ ==================================================

5 Supply
========

``VDD`` and ``VSS`` are pins on the block's M9 straps, nine shapes for each
net. The straps are 1.6 um wide on a 21.6 um pitch, with 1.6 um between each
``VSS`` strap and the ``VDD`` strap east of it, and run vertically over about
the height of the core (exact shapes in the LEF). In R0 the centres of the
``VSS`` straps lie 7.56 um + n x 21.6 um from the west edge and those of
``VDD`` 3.2 um further east, for n = 0 to 8. The ``VSS`` straps are symmetric
about the middle of the outline and keep their places under MY and R180, while
each ``VDD`` strap moves to 3.2 um west of its ``VSS`` strap. Horizontal M8
straps of the same width and pitch lie under the pins and are connected inside
the block.

The top level must feed all nine shapes of each net, because the block's
IR-drop figure assumes an ideal supply at each of them. The abstract leaves the
layer above M9 unobstructed, so a top-level mesh on that layer can cross an
instance and connect to its straps.

The static IR-drop limit is 2% of the supply per rail (14 mV of the 0.7 V
typical supply), for the block and the top level together, since their drops
add. The block's share and the share left to the top level are given in the
table below (run record "Release 1.1", estimates).

====== ================== ======================
Rail   Block              Left to the top level
====== ================== ======================
VDD    0.73% (5.08 mV)    1.27% (8.92 mV)
VSS    0.66% (4.65 mV)    1.34% (9.35 mV)
====== ================== ======================

The drop is static, with an ideal supply at each of the nine M9 pin shapes per
net, at the typical corner on the sustained workload. On that workload the
block draws 55.6 mW (about 79 mA at 0.7 V), and eight instances about 445 mW.
Of the 55.6 mW, 43.3 mW is SRAM power, which makes both figures estimates.
Sign-off counts each SRAM at the power of its typical-only Liberty view on the
workload (2.83 mW) plus the 1.5 mW per SRAM set in the specification's limits,
4.33 mW in all. The requirement counts each SRAM at 1.5 mW, so the block's
figure is higher than that rule alone would give.

6 Clocks
========

The figures of this section are those of release 1.2. Sections 12 and 13
give the grade's insertion delays, and section 13 the shift-mode window of
release 2.1.

The insertion delay of each clock, from its port to the mean arrival at its
registers, is given in the table below (sign-off's report of run record
"Release 1.2"). Both modes time the same trees, so the figures are
equal in ``func`` and ``shift``.

========== ========== ========== ==========
Clock      SS (ps)    TT (ps)    FF (ps)
========== ========== ========== ==========
core_clk   315.5      230.7      182.9
cfg_clk    318.1      229.8      178.6
========== ========== ========== ==========

The ``core_clk`` registers spread over 44.2 ps at SS (299.7 to 343.9 ps). At
SS the registers on port paths lie within 26 ps of the mean for ``core_clk``
and within 12 ps for ``cfg_clk`` (release 1.1, whose tree the ECO keeps). The
worst clock-pin slew is 41.0 ps at TT. The
ten SRAM clock pins hang on the tree near the mean register arrival (the
specification, section 6). Both clock ports are on the south edge (section 2).

In ``func`` the two clocks are asynchronous. The register port crosses by its
four-phase handshake through synchronizers, and each crossing path is bounded
by one ``core_clk`` period whatever the latencies, so the top level needs no
phase or latency relation between the two ports.

In ``shift`` one 100 MHz scan clock drives both clock ports, and the register
port crossings are timed for setup and hold. The ``cfg_clk`` tree is delayed at
its root by a chain of ``BUFx2`` cells to the mean register arrival of
``core_clk`` (the specification, section 6), so the top level must deliver the
scan clock to the two ports with matched latency. The hold slack of the
crossings bounds the mismatch, as given in the table below (shift-mode hold
timing of the report stage, with extracted parasitics, in run record
"Release 1.2").

=================== ============================== ======== ======== ==========================
Crossing            Worst endpoint                 Hold SS  Hold FF  Limit on the cfg_clk port
                                                   (ps)     (ps)
=================== ============================== ======== ======== ==========================
cfg_clk to core_clk ``regs.drop_flag_reg``         92.5     26.5     at most 26 ps earlier than
                                                                     core_clk
core_clk to cfg_clk ``cfg_port.cfg_rdata[16]_reg`` 19.9     11.8     at most 11 ps later than
                                                                     core_clk
=================== ============================== ======== ======== ==========================

The slacks already include the block's 8 ps hold uncertainty and 5% OCV. The
scan clock must therefore reach ``cfg_clk`` between 26 ps before and 11 ps
after it reaches ``core_clk`` at FF, with the top level's variation on the
two branches counted in. The timing models cannot check this, since the
crossings lie inside the block, so it is checked at the top level with these
figures or with the netlist and SPEF.

In ``shift`` there are 16 chains, 0 to 14 on ``core_clk`` and 15 on
``cfg_clk``. Every flip-flop is an ``SDFHx1``, whose only output is inverted,
so the data inverts at each stage of a chain (the specification, section 6).

7 Port budgets
==============

The budgets that the block assumes at its ports are those of its two SDCs.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. Delays are given in ps as maximum / minimum, and in ``shift`` every port
has 40% of the 10 ns period. Each table below also gives what the port meets
at the block boundary in the RTL. In the netlist each port also passes a port
buffer, and many inputs pass hold buffers.

7.1 Candidate stream
--------------------

The candidate stream on the west edge has the budgets in the table below.

=================== === ======== =========== =========== ================= ==========================================
Port                Dir Clock    func (ps)   shift (ps)  Drive or load     At the boundary
=================== === ======== =========== =========== ================= ==========================================
``in_valid``        in  core_clk 450 / 0     4000 / 0    BUFx4_ASAP7_75t_R through logic to the transfer enables of
                                                                           the skid and C0 registers and to
                                                                           ``in_ready``
``in_data[255:0]``  in  core_clk 450 / 0     4000 / 0    BUFx4_ASAP7_75t_R skid register directly, C0 register
                                                                           through one AO21 gate. Bits 62, 126, 190
                                                                           and 254 are not read.
``in_ready``        out core_clk 450 / 0     4000 / 0    10 fF             flip-flop
=================== === ======== =========== =========== ================= ==========================================

7.2 Feature stream
------------------

The feature stream on the east edge has the budgets in the table below.

=================== === ======== =========== =========== ================= ==========================================
Port                Dir Clock    func (ps)   shift (ps)  Drive or load     At the boundary
=================== === ======== =========== =========== ================= ==========================================
``out_ready``       in  core_clk 400 / 0     4000 / 0    BUFx4_ASAP7_75t_R through logic to the clock-gate enables of
                                                                           the output queue and its control
                                                                           flip-flops
``out_valid``       out core_clk 400 / 0     4000 / 0    10 fF             flip-flop
``out_data[255:0]`` out core_clk 400 / 0     4000 / 0    10 fF             flip-flop
``out_tag[13:0]``   out core_clk 400 / 0     4000 / 0    10 fF             flip-flop
=================== === ======== =========== =========== ================= ==========================================

7.3 Table load
--------------

The table-load stream on the south edge has the budgets in the table below.

=================== === ======== =========== =========== ================= ==========================================
Port                Dir Clock    func (ps)   shift (ps)  Drive or load     At the boundary
=================== === ======== =========== =========== ================= ==========================================
``load_valid``      in  core_clk 550 / 0     4000 / 0    BUFx4_ASAP7_75t_R through logic to the clock-gate enable of
                                                                           the load register and to the write strobes
``load_addr[11:0]`` in  core_clk 550 / 0     4000 / 0    BUFx4_ASAP7_75t_R load register directly, and the write
                                                                           strobes through the address decode
``load_data[63:0]`` in  core_clk 550 / 0     4000 / 0    BUFx4_ASAP7_75t_R load register directly
``load_ready``      out core_clk 550 / 0     4000 / 0    10 fF             flip-flop
=================== === ======== =========== =========== ================= ==========================================

7.4 Register port
-----------------

The register port on the south edge runs on ``cfg_clk`` and has the budgets in
the table below.

=================== === ======== =========== =========== ================= ==========================================
Port                Dir Clock    func (ps)   shift (ps)  Drive or load     At the boundary
=================== === ======== =========== =========== ================= ==========================================
``cfg_req``         in  cfg_clk  2500 / 0    4000 / 0    BUFx4_ASAP7_75t_R through logic to the request register
                                                                           (past its reset gate) and to the
                                                                           clock-gate enable of the field registers
``cfg_we``          in  cfg_clk  2500 / 0    4000 / 0    BUFx4_ASAP7_75t_R field register directly
``cfg_addr[7:0]``   in  cfg_clk  2500 / 0    4000 / 0    BUFx4_ASAP7_75t_R field register directly
``cfg_wdata[31:0]`` in  cfg_clk  2500 / 0    4000 / 0    BUFx4_ASAP7_75t_R field register directly. Bits 12 to 31 are
                                                                           not read.
``cfg_ack``         out cfg_clk  2500 / 0    4000 / 0    10 fF             flip-flop
``cfg_rdata[31:0]`` out cfg_clk  2500 / 0    4000 / 0    10 fF             flip-flop
=================== === ======== =========== =========== ================= ==========================================

7.5 Resets
----------

The two resets are synchronous inputs with the budgets in the table below.

=================== === ======== =========== =========== ================= ==========================================
Port                Dir Clock    func (ps)   shift (ps)  Drive or load     At the boundary
=================== === ======== =========== =========== ================= ==========================================
``core_rst_n``      in  core_clk 400 / 0     4000 / 0    BUFx4_ASAP7_75t_R core reset register, and through logic the
                                                                           next state of ``in_ready``,
                                                                           ``load_ready``, ``out_valid`` and the load
                                                                           write strobes
``cfg_rst_n``       in  cfg_clk  2500 / 0    4000 / 0    BUFx4_ASAP7_75t_R register port reset register, and through
                                                                           logic the next state of ``cfg_ack``
=================== === ======== =========== =========== ================= ==========================================

7.6 Scan
--------

The scan ports have the budgets in the table below. In ``func``, ``scan_en`` is
held at 0 and ``scan_out`` has no meaning.

=================== === ======== =========== =========== ================= ==========================================
Port                Dir Clock    func (ps)   shift (ps)  Drive or load     At the boundary
=================== === ======== =========== =========== ================= ==========================================
``scan_en``         in  core_clk held at 0   4000 / 0    BUFx4_ASAP7_75t_R scan enable of every flip-flop and test
                                                                           enable of every clock gate
``scan_in[14:0]``   in  core_clk 400 / 0     4000 / 0    BUFx4_ASAP7_75t_R scan input of the first flip-flop of the
                                                                           chain
``scan_in[15]``     in  cfg_clk  2000 / 0    4000 / 0    BUFx4_ASAP7_75t_R scan input of the first flip-flop of the
                                                                           chain
``scan_out[14:0]``  out core_clk 400 / 0     4000 / 0    10 fF             last flip-flop of the chain
``scan_out[15]``    out cfg_clk  2000 / 0    4000 / 0    10 fF             last flip-flop of the chain
=================== === ======== =========== =========== ================= ==========================================

7.7 Reference edge
------------------

Each delay is set against the clock edge at the block register nearest that
clock's mean arrival, which the committed SDCs find with
``at_mean_arrival`` and the hand-off SDCs name outright (section 1). The
budgets therefore count from the edge as it reaches the block's registers, not
from the clock port. A maximum input delay of 450 ps gives the outside 450 ps
from that edge to the port, and a maximum output delay of 400 ps leaves the
outside 400 ps from the port to the next such edge. The minimum of 0 means that
the block meets hold for an outside path of zero delay from the same edge.

The top level must therefore clock the neighbour's registers together with the
block's registers, not with the block's clock port. Its tree treats each clock
port as a sink with the insertion delay of section 6, which the timing models
carry as clock tree paths, and reaches the port that much earlier than the
neighbour's registers. A tree balanced to the port itself would clock the
block's registers about 296 ps (SS) after the neighbour's. That time would be
lost from every output budget and added to the hold need of every input.

8 Resets and table loads
========================

8.1 Resets
----------

Each reset is sampled on the rising edges of its clock, so the top level must
assert and release it in that clock's domain within the budget of section 7.
The minimum lengths and the effect of each reset alone are given in the table
below (the interface document, section 5).

============== ======== ====================== ==================================================
Reset          Clock    Minimum length         Effect of this reset alone
============== ======== ====================== ==================================================
``core_rst_n`` core_clk 2 cycles (low at two   From the first edge that samples it low,
                        successive edges)      ``in_ready`` and ``load_ready`` are low and a
                                               candidate or load transfer on that edge is
                                               dropped, uncounted and without a STATUS bit. A
                                               load accepted on an earlier edge is written. A
                                               feature transfer on that edge completes, then
                                               ``out_valid`` is low. Every other candidate,
                                               survivor and load word is discarded, the coarse
                                               grid is cleared and STATUS.IDLE reads 1. The
                                               feature and fine tables, resolutions,
                                               counters, STATUS.BRICK_ERROR and STATUS.LOAD_DROP
                                               are kept, and the register port keeps working.
``cfg_rst_n``  cfg_clk  2 cycles               The register port is reset at once, and about
                                               three ``core_clk`` cycles later, through a
                                               synchronizer, the register block, the core side of
                                               the handshake and the candidate path. ``cfg_ack``
                                               is low after the first edge that samples the reset
                                               low, and no request is answered until the reset
                                               ends. An access in progress is abandoned, and the
                                               resolutions, STATUS bits and counters go to 0. A
                                               request still high when the reset ends is served
                                               as a new access.
                                               While the register block is in reset, ``in_ready``
                                               and ``out_valid`` are low and every candidate and
                                               survivor is discarded. The tables and the coarse
                                               grid are kept, and the load port keeps working.
============== ======== ====================== ==================================================

When ``core_rst_n`` is first sampled high at edge B, ``in_ready`` and
``load_ready`` rise after edge B+1, so the first transfer can take place on
edge B+2. After ``cfg_rst_n`` is released, ``in_ready`` is high within 6
``core_clk`` cycles if the core is not in reset itself, and a request raised on
the first ``cfg_clk`` edge after the reset is served. A batch held on
``in_valid`` through a register port reset is taken when ``in_ready`` rises
and uses the resolutions then in force.

The two resets may be asserted in any order and may overlap. At power-up both
must be held for at least their minimum lengths with both clocks running.
Before candidates are sent, the resolutions (RES0 to RES7) must be written,
because a register port reset sets them to 0, and the feature, fine and coarse
tables must be loaded, because a table word is unknown until it is written.
Every core reset clears the coarse grid, so the coarse planes are loaded after
the last core reset. Until then every lane is dropped.

8.2 Table loads and resolution writes
-------------------------------------

Tables are loaded and resolutions written between frames, with the block
drained. The candidate stream is stopped, STATUS.IDLE (bit 0 of STATUS, at
0x04) is read until it is 1, and every expected sample has been taken from the
feature stream before the first load or write. IDLE is 1 from the edge after
the last feature transfer, or from the second edge after the last load is
accepted, whichever is later (the interface document, section 6.2). It is
also 1 while the core or the register block is in reset, so a reading taken
during a reset does not mean that the block has drained (STATUS.CORE_RESET,
bit 3, shows a core reset). Samples sent after the last load has been accepted
see the new tables, and samples sent after ``cfg_ack`` of the last resolution
write see the new resolutions. Loads and writes during traffic are legal, but
a sample in flight may then see the old or the new value at each level (the
interface document, section 7).

9 Estimates
===========

The SRAM macro has a typical-only timing view, which sign-off uses at SS and FF
alike with its delays derated by 10% instead of the cells' 5%. The figures that
rest on that view, or on the SRAM's assumed power, are estimates. They are
given in the table below (run record "Release 1.2").

================================ ================================= ========================================
Figure                           Value                             Basis
================================ ================================= ========================================
Setup and hold at the SRAM pins  worst input hold +3.7 ps at FF    typical-only view, derated 10%, with
                                 beyond a 10 ps margin, 12 of 740  its hold figure of 50 ps at every corner
                                 input pins below 10 ps            and 10 ps of margin in the SDCs
SRAM clock to output             218 ps, derated (the              typical-only view, derated 10%
                                 specification, section 5.2)
Power                            55.6 mW at TT on the sustained    SRAM at its typical Liberty power plus
                                 workload, 43.3 mW of it SRAM      1.5 mW each. Activity comes from a
                                                                   simulation without cell delays, which
                                                                   leaves glitch power out.
Static IR drop                   0.73% on VDD, 0.66% on VSS        the power above
================================ ================================= ========================================

No path of the port budgets or of the timing models passes through an SRAM,
because every port is at least one register away from a macro. The worst
setup path of that run (+31.2 ps at SS) runs from an input port to a
register, and its worst hold path (+3.0 ps at FF) ends at a scan input. The
SRAM inputs keep +3.7 ps at FF beyond 10 ps of margin on the macro's
typical-only hold figure (the specification, section 10).

10 Changes in release 1.2
=========================

Release 1.2 is an ECO on the layout of release 1.1. Outline, pins, pin
order, macro places, the power grid and the clock tree are those of 1.1, so
the floorplan of the renderer needs no change. What the SoC team sees is
listed in the table below.

=================== =====================================================================
Item                Change
=================== =====================================================================
Register map        CONTROL at 0x44, RW, reset 0 by the register port reset. Bit 0
                    CULL_BYPASS keeps every present candidate (interface, sections 3.1,
                    6.1 and 7). Software that never writes 0x44 sees release 1.1's
                    behaviour.
LEF                 unchanged: same size, pins and obstructions
Netlist             four new scan flip-flops, the patch's gates and 575 spare cells; the
                    scan chains that took the new flops are one flop longer
Liberty, SDC        same ports and constraints; the timing figures are those of run
                    record "Release 1.2", and the SDCs name other reference registers
GDS, SPEF           the patched layout
=================== =====================================================================

Spare cells stand in 25 clusters of 23 cells over the whole core, none more
than about 26 um from a register of any unit. The specification, section
12.2, gives the mix and the cluster map, and ``make spare-map`` lists them
from the final layout. Their inputs are tied, the gates are dont_touch and
the flip-flops have their clock tied low, so they draw leakage only. A later
fix in metal only connects a spare in place of its tie.

11 Changes in release 1.3
=========================

Release 1.3 is a metal-only ECO on the layout of release 1.2: no cell is
added, removed, moved or resized, so the placement, the cell masks, the LEF
and the power grid are those of 1.2. What the SoC team sees is listed in the
table below.

=================== =====================================================================
Item                Change
=================== =====================================================================
Register map        CONTROL bit 1 COUNT_HOLD, RW, reset 0 by the register port reset.
                    While it is 1 the five counters keep their values; an event that
                    reaches a counter after ``cfg_ack`` rises for the write is held (1)
                    or counted (0) (interface, sections 6.1, 6.3 and 7). Software that
                    writes only 0 or 1 to CONTROL sees release 1.2's behaviour.
LEF                 unchanged: same size, pins and obstructions
Netlist             14 spare cells of cluster 4 (beside the register block) connected
                    in place of their ties, one of them a scan flip-flop on a core_clk
                    leaf; one scan chain is one flop longer
Masks               only the metal and via layers that the patch's routes use change;
                    run record "Release 1.3" names them and the nets that changed
Liberty, SDC        same ports and constraints; the timing figures are those of run
                    record "Release 1.3"
GDS, SPEF           the patched layout
=================== =====================================================================

Spare cells left after this fix: 561 of 575. Cluster 4 keeps one SDFHx1,
two OAI22x1, two XOR2x1 and one NAND2x1 besides its ties, and the other 24
clusters are whole (specification, section 13.1).

12 The 1.2 GHz grade
====================

The grade ``hge_1g2`` is the same block at a ``core_clk`` period of 833 ps
(1.2 GHz), for the SoC's faster bin. It drops into the tile of release 1.3:
the outline (die 187.92 x 185.76 um), every pin's name, layer and position,
the supply pins, the orientations and the placement grid of sections 2 to 5
are those of release 1.3, as the pin table ``constraints/hge_pins.txt``
holds them and the floorplan check compares them. The function, register map,
reset behaviour and cycle counts are unchanged, so a sample takes the same
number of cycles and the block gives 20% more samples a second. The changes
that the SoC sees are listed in the table below (release 2.0, commit
``84a1537``, run record "Release 2.0", with every target of the grade met).

=================== ===================================================================
Item                Change in the grade
=================== ===================================================================
``core_clk``        833 ps; ``cfg_clk`` stays 5 ns and scan shift 10 ns
Stream budgets      shares of the period, counted as in section 7.7: ``in_*`` 45%
                    (374.9 ps), ``out_*`` 40% (333.2 ps), ``load_*`` 55% (458.2 ps);
                    minimum 0 as before
Other budgets       ``cfg_*`` 2.5 ns; ``core_rst_n`` and the ``core_clk`` scan ports
                    40% of the period (333.2 ps); shift mode as in section 7
Register port       the core-side reset figures of the interface, section 5.2, are
                    four ``core_clk`` periods, 3.3 ns in the grade
Insertion delay     ``core_clk`` 305.3 ps at SS, 229.3 ps at TT, 188.2 ps at FF; ``cfg_clk``
                    306.1, 223.9 and 176.2 ps (SLVT tree buffers); the ``core_clk``
                    registers spread over 36.0 ps at SS, and the registers on port
                    paths lie within 22.2 ps of the mean
Power, workload     66.6 mW at TT on the sustained workload at 1.2 GHz, 51.6 mW of it
                    SRAM at 1.8 mW a macro on top of its Liberty power (estimates);
                    346.2 nJ for the workload's 275 samples against 337.2 nJ at
                    1.0 GHz
IR drop             0.85% (6.0 mV) of the 2% per rail, with 1.8 mW a macro
Scan chains         the 16 chains keep their ports; their flip-flops are those of the
                    grade's placement, so chain lengths differ from release 1.3
Views               the grade's GDS, LEF, netlist, Liberty at SS and FF, SPEF and SDC
                    come from ``make views`` on a build of release 2.0
=================== ===================================================================

The shift-mode window of section 6 was not measured on release 2.0.
Release 2.1 replaces it, and section 13 gives its window.

The 1.0 GHz block stays release 1.3 (commit ``a4bb958``), which ``make
release13`` rebuilds from its commit.

13 Release 2.1 and its power
============================

Release 2.1 is the grade ``hge_1g2`` with a clock gate on each of its ten
SRAM macros, so that a macro's clock runs only in the cycles that access
it. Outline, pins, supply pins, orientations, function, register map,
reset behaviour, cycle counts and port budgets are those of release 2.0
(section 12), so it replaces release 2.0 in the tile without change. What
the SoC team sees is listed in the table below (release 2.1, commit
``9a64828``, run record "Release 2.1", whose build equals that of run
record "First full pass of release 2.1"; estimates where the SRAM's view or
assumed power enters).

=================== ===================================================================
Item                Change in release 2.1
=================== ===================================================================
Power, workload     45.1 mW at TT on the sustained workload at 1.2 GHz (release 2.0:
                    66.6 mW), 234.4 nJ for its 275 samples, 0.852 nJ a sample
                    (release 2.0: 346.2 nJ, 1.259 nJ)
Insertion delay     ``core_clk`` 289.8 ps at SS, 217.3 ps at TT, 177.8 ps at FF;
                    ``cfg_clk`` 304.4, 222.4 and 175.0 ps; the ``core_clk`` registers
                    spread over 36.0 ps at SS, and the registers on port paths lie
                    within 20.0 ps of the mean at SS (sign-off's port skew in ``func``)
IR drop             0.60% (4.2 mV) of the 2% per rail, with 1.8 mW a macro
Netlist             ten more clock gates (``ICGx1``), one beside each macro's clock pin,
                    test enable on ``scan_en``; chain lengths are those of the new
                    placement
Views               GDS, LEF, netlist, Liberty at SS and FF, SPEF and SDC from
                    ``make views`` on the release's build; the LEF's size, pins and
                    obstructions are those of release 2.0
=================== ===================================================================

The block's power at TT in the four states that the SoC's power budget
needs is given in the table below. The workload figure is sign-off's; the
load, stream and idle figures come from the project's own runs on the
same netlist and parasitics (``make power-parts``), which give the whole
workload within 0.07% of sign-off's. The load part is the workload's
opening table load (2,604 cycles, every table word written once), the
stream part the rest (3,631 cycles, all 275 samples), and idle is both resets released, tables loaded, no candidate and
``out_ready`` high. Every figure carries the limits' assumed 1.8 mW for
each of the ten macros (18.0 mW), on top of the macros' own Liberty power,
so every figure is an estimate until the SRAM has a characterized view.

=============== ============== ============== ============== ==============
State           Release 2.0    Release 2.0    Release 2.1    Release 2.1
                mW             nJ             mW             nJ
=============== ============== ============== ============== ==============
Workload        66.6           346.2          45.1           234.4
Table load      56.0           121.5          26.6           57.8
Stream          74.1           224.4          58.2           176.3
Idle            53.9                          21.4
=============== ============== ============== ============== ==============

In idle the block draws the assumed macro power (18.0 mW), the ungated
part of the clock tree, the registers outside the gates and leakage. For
eight instances on the workload the renderer's budget is 360.6 mW, and
171.5 mW with all eight idle.

In ``shift`` the scan clock must reach ``cfg_clk`` between 30 ps before and
8 ps after it reaches ``core_clk`` at FF, and between 99 ps before and 10 ps
after at SS, with the top level's variation on the two branches counted in,
as in section 6. The limits are the worst shift-mode hold slacks between the
two clocks on release 2.1's final layout, given in the table below (the
report stage's table of hold between the clocks, with extracted parasitics,
8 ps hold uncertainty and 5% OCV, in run record "Register port crossings of
releases 1.3 and 2.1"). The mean arrival of ``cfg_clk`` lies 14.6 ps after
that of ``core_clk`` at SS and 2.8 ps before it at FF.

=================== ==================================== ======== ======== ==========================
Crossing            Worst endpoint (SS, FF)              Hold SS  Hold FF  Limit on the cfg_clk port
                                                         (ps)     (ps)     at FF
=================== ==================================== ======== ======== ==========================
cfg_clk to core_clk ``regs.level[4].value[3]_reg``,      99.4     30.1     at most 30 ps earlier than
                    ``regs.cull_bypass_reg``                               core_clk
core_clk to cfg_clk ``cfg_port.cfg_rdata[9]_reg``        10.6     8.6      at most 8 ps later than
                                                                           core_clk
=================== ==================================== ======== ======== ==========================
