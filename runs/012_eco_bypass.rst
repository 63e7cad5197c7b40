.. ============================================================================
.. 012_eco_bypass.rst: CONTROL.CULL_BYPASS as an ECO on release 1.1
.. ============================================================================

=====================================================
Run 012: CONTROL.CULL_BYPASS as an ECO on release 1.1
=====================================================

The ECO stages were built and tried on the final database of the release 1.1
build (run record "Release 1.1"), with the netlist of the new RTL from the
synthesis stage. This record gives what each trial showed and what it
changed. The release run that followed is run record "Release 1.2".

Finding the patch
=================

A first comparison matched nets of the two netlists by structure (gate type
over the structures of the inputs). It found 2,389 changed register inputs,
among them the clocks of most cull registers: ABC maps the cull and the
register block afresh when any of their logic changes, so structure says
little outside the other units. Matching by function instead, each net got a
signature from 8,192 random patterns, with registers, macros and clock gates
as named inputs::

    eco_cones: 17 ends, 13 registers (4 new), 1963 gates, 1967 nets created, 1148 nets reused

The 17 ends were the four new registers (each with its D and CLK), the four
``c1_candidate`` bits, the four ``survivor_mask`` bits and bit 0 of the read
data, exactly the registers that the RTL change touches. Copying their cones
would have taken 1,963 gates, 396 to 538 for each ``c1_candidate`` bit,
because the new netlist has no net equal to a coarse bit of the old one.
Each of these nine inputs equals its old function while the new register is
0, so the patch became a select between the old input and the new cone with
the register at 1, which reduces to a present bit, a candidate bit and a
20-gate read-data cone::

    eco_cones: 9 changed inputs, 4 new registers, 46 gates, 50 new nets

Placement and names
===================

With every new cell at the mean of its connections, the four selects of
``c1_candidate`` stood about 40 um from their registers, pulled toward the
CONTROL register in the register block. The placement estimate read::

    cull.c1_candidate[1]_reg/D (SDFHx1_ASAP7_75t_L) 1303.4 1364.1  -60.7 (VIOLATED)

against +177.6 ps on the extracted base. Each select now stands beside the
register that it feeds, and the estimate's worst setup went back to the
base's own worst path (+12.9 ps at ``load.load_dropped_reg``).

Sign-off's netlist reader then refused the patched database, because a
select and its output net had one name, and so had each spare tie cell and
its net::

    ERROR: Cannot add cell `\eco_select_cull_c1_candidate_0_reg_D' because a signal with the same name was already created

Patch and spare nets now end in ``_net``, and the patch stage stops on any
name that is taken. On a copy of the patched database with the names made
unique, ``signoff run --only frozen,structure,equiv,crossings,constrained``
gave equiv 6 of 6 (the patch proved against the new netlist), structure 7 of
7, crossings 7 of 7 and constrained 19 of 19 (no unclocked endpoint with the
spare flops' clocks tied). Frozen passed every kept item and failed only its
own list::

    fail listed: 2 frozen.except names that match no change: eco_*, FILLER*
    note: clock_tree: frozen.except allows 54 changes

Added cells and removed fillers count as no change, so the list now names
the spare flops and the four new registers alone.

Routing
=======

The first route stage kept every base wire and took off only the wires of
the 204 nets whose pins changed. Detailed routing stopped near the end of its
first pass::

    [ERROR DRT-1231] Pin cull.coarse_plane\[6\].bits\[61\]_reg/SI does not have access point

The pin's net is not one of the patch's. The stage then took that net's
wires too and routed again; the first pass passed (3,123 violations), and the
third stopped on another scan input of an untouched net::

    [ERROR DRT-1231] Pin compact.queue_entry\[5\].sample\[31\]_reg/SI does not have access point

``pin_access`` run alone on the patched database gave every connected pin,
these two included, a preferred access point, so the cause lies in the
router's passes over existing wires and was not found. Each attempt cost 12
to 25 minutes at 8 threads and 24 GB, so the route stage now takes the wires
off every signal net and lays them again along their global routes, as the
base was routed, while the 1,668 clock nets keep theirs. The retry on a
missing access point stays as a guard.

With every signal net laid again, detailed routing converged in eight
passes (17,681 violations after the first, 0 after the last) in 58 minutes at
26 GB, one attempt, against 16,434 and 59 minutes for the base's own route.
The trim stage found four scan inputs under 3 ps of hold at FF and swapped
four cells, and its extraction read +26.8 ps setup at SS and +3.1 ps hold at
FF.

First sign-off of the ECO layout
================================

``signoff run signoff/hge.toml`` on that layout passed 27 checks, among them
frozen (7 of 7), equiv, rtl, gatesim, slack, clocks, drc, ir, power and the
six faults that need no layout, and failed three with one cause::

    fail opens: 122 of 54214 signal nets open: eco_07239_net (cull.c1_bypass_reg/QN on M1 at 40.457 79.416 um does not reach eco_52843/A), ...
    SIGNOFF FAIL hge (not signed off): 27 passed; failed: routing, lvs, parasitics

The 122 nets are the 47 that the patch stage created and the 75 spare tie
nets. The incremental global route took up the nets that repair created in
its own session, but none of those made by the patch stage in the session
before, and the detailed router passes over a net without a global route
without a message. The route stage now makes each such net again, under its
name and with its pins, after the incremental route has begun, and stops if
a patch net has no global route or a signal net has no wires. A trial of the
stage up to the global route gave every one of the 195 patch nets a route.
The release run repeated the whole flow with this stage (run record
"Release 1.2").

Figures of this layout, with the 122 nets unrouted, are not release figures
and are not recorded.
