.. ============================================================================
.. integration.rst: notes for placing hge in the renderer
.. ============================================================================

===============================
Amaranth-HGE Integration Notes
===============================

1 Block
=======

``hge`` is one flat hard block with ten ``fakeram_256x64`` macros inside.
The renderer carries eight instances, one per screen region. Ports and
registers are given in the interface document, and the sizes, clocks and
floorplan in the specification.

2 Views
=======

``make views`` writes the hand-off views of the final layout into
``build/views``. They are listed in the table below.

================== ============================================================
File               Content
================== ============================================================
hge.gds            layout, streamed from the final database
hge.lef            abstract, with the occupied layers blocked
hge.v              netlist, without taps and fill
hge.spef           parasitics from the kit's extraction rules
hge_SS.lib         timing model at SS, 0.63 V, 100 C
hge_FF.lib         timing model at FF
hge_func.sdc       functional mode constraints
hge_shift.sdc      scan shift mode constraints
================== ============================================================

Each timing model is written in a session with only its own corner loaded,
so the fast model does not carry the slow corner's delays. The models are
written with ideal input drive, so the driver at the top must be added
there. Every figure that passes through an SRAM rests on the macro's
typical-only view and is an estimate.

3 Outline and pins
==================

The die is 187.92 um wide and 185.76 um high, with a 2.16 um margin around
the core. Signal pins lie on M4 on the west and east edges and on M5 on the
south and north edges, as listed in the table below.

========== ===== ========================================================
Edge       Layer Ports
========== ===== ========================================================
West       M4    ``in_valid``, ``in_ready``, ``in_data``
East       M4    ``out_valid``, ``out_ready``, ``out_data``, ``out_tag``
South      M5    ``load_*``, ``cfg_*``, ``core_clk``, ``core_rst_n``
North      M5    ``scan_en``, ``scan_in``, ``scan_out``
========== ===== ========================================================

Signals use M1 to M7 inside the block. M8 and M9 carry only the supply
meshes, and ``VDD`` and ``VSS`` are pins on the M9 straps (1.6 um wide, on a
21.6 um pitch). The block's own static drop is given in the run records and
must be shared with the top's.

4 Clocks
========

``core_clk`` arrives at the registers about 340 ps after the port at SS, and
``cfg_clk`` is delayed inside the block to the same mean arrival, so that in
scan shift, where one clock drives both ports, the register port crossings
meet hold. At the top the two clock ports must therefore be driven with
matched latency in shift mode. Port budgets in the SDC count from the mean
register arrival, as the timing models do.
