.. ============================================================================
.. 002_clock_route.rst: clock trees, repair and routing of the first pass
.. ============================================================================

=============================================
Run 002: Clock trees and routing, first pass
=============================================

The stitched placement of run 001 was taken through ``cts.tcl``,
``route.tcl`` and ``gds.py`` at 1.0 GHz, with 4 threads and 8 for detailed
routing.

Clock trees
===========

The tree builder put the ten SRAMs on a macro tree of their own. Before
repair the first build read -242.7 ps of setup and -155.4 ps of hold at FF,
most of it between the SRAM clock pins and the registers. The SRAM clock
pins were then taken off the tree before building it and hung, each through
its own buffer, on the tree net whose arrival comes nearest the mean
register arrival. The SRAM pins then arrive within 15 ps of that mean at
SS::

    core_clk mean register arrival slow   343.4 ps
    gather.bank[3].memory.memory/clk  slow   328.6 ps,  -14.7 ps from the mean

Setup and hold were then repaired with SS and FF loaded together.

Results
=======

The figures are given in the table below, in ps, functional mode.

================================= ========== ========== ========== ==========
Point                             Setup SS   Hold SS    Setup FF   Hold FF
================================= ========== ========== ========== ==========
After the tree, before repair     -53.0      -77.5      228.6      -44.5
After the tree, repaired          +22.8      +20.8      216.3      +8.2
Global route, repaired            +3.5       +23.4      201.6      +6.0
Final, extracted (own report)     +54.8      -9.2       231.5      -0.1
================================= ========== ========== ========== ==========

Global routing finished with no overflow (13.5% of the M2 to M7 resources
used). Detailed routing fell from 15,426 markers in the first iteration to 0
after the fifth, in about 45 minutes on 8 threads at 25 GB. The final layout
has 59,518 standard cells besides taps and fill, a cell area of 8,531 um2,
45.6% utilization and 17.4% SLVT cells.

The tree has 152 ps of skew at SS on ``core_clk`` (268.7 to 421.0 ps of
latency), and ``cfg_clk`` arrives at about 130 ps, 170 ps before
``core_clk``. Hold repair added about 10,000 buffers, which is why the cell
count is 20% above the synthesized one. Both point at the tree as the next
work. Figures that depend on the SRAM rest on its typical-only view and are
estimates.
