.. ============================================================================
.. 001_trial_place.rst: first full-size placement at 1.0 GHz
.. ============================================================================

===================================
Run 001: Trial placement at 1.0 GHz
===================================

The first full-size synthesis of every unit (GROUPS = 8) was taken through
floorplan, power grid, scan-flop swap and timing-driven placement with
repair, at 1.0 GHz, with ``make place`` and 4 threads.

Cause and choices
=================

Two earlier trials on the same RTL decided the synthesis script. Yosys's own
delay script left the hash's products as ripple chains and read -109 ps
before placement; the platform's ``abc_speed`` script kept the adder
structure and read +176 ps, for about 10% more cells, so the flow uses it.
A placement density of 0.60 packed the logic into the middle band between
the macro rows; 0.45 spread it, with about 10% more wire and a slack change
of about 1 ps, and was kept.

The ten worst endpoints are scan-enable pins of the survivor queue, reached
from ``scan_en`` through six buffer levels to about 9,500 loads. They exist
only because the flow leaves ``scan_en`` free so that shift paths are
repaired; sign-off holds it at 0 in func. The worst functional paths are in
the hash's product slices, at +96.5 ps.

Report lines
============

::

    worst_setup_slack_ps  11.6
    setup_tns_ps          0.0
    cells                 48712
    taps                  6101
    utilization_pct       42.57
    compact.queue_entry[3].sample[21]_reg/SE (SDFHx1_ASAP7_75t_L)  910.2  898.6   11.6 (MET)

Figures
=======

The figures are given in the table below.

=================== ==================
Item                Value
=================== ==================
Synthesized cells   49,530
Placed cells        48,712 and 6,101 taps
Cell area           7,491 um2
Core                185.76 x 185.76 um
Utilization         42.6%
Vt mix              SLVT 20.8%, LVT 28.4%, RVT 50.8%
Setup WNS at SS     +11.6 ps (estimate)
Run time            synth 112 s, floorplan 12 s, pdn 67 s, place 158 s
=================== ==================

Not checked: clock tree, hold, routing, IR drop. The chains were not yet
stitched, so the floorplan check's scan item failed on this database.
