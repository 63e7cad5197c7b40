.. ============================================================================
.. 024_release20_rebuild.rst: release 2.0 rebuilt from its commit
.. ============================================================================

==============================================
Run 024: Release 2.0 rebuilt from its commit
==============================================

Main now builds release 2.1 of the grade, so release 2.0 is rebuilt from
its own commit. ``make release20`` takes commit ``84a1537`` by ``git
archive`` into build/release20/src and runs that commit's ``make final``
there in a clean environment (only ``PATH``, ``HOME`` and ``LANG`` set), at
4 threads and 8 for the detailed route, with its build in
build/release20/flow, and then compares the GDS with the recorded digest.
The folder had no locked limits beside it, and the target runs no sign-off.
It ran once, from 14:32 to 15:39, with release 2.1's RTL work, synthesis,
placement and tree stage beside it; no other detailed route ran beside its
route (release 2.1's first pass waited for its GDS before routing).

The digest holds (the GDS line's absolute path is shortened to the
project's folder)::

    gds: wrote build/release20/flow/7_eco.gds, 208 cells
    python3 flow/gds_digest.py build/release20/flow/7_eco.gds runs/release_2.0_gds.sha256
    gds_digest: PASS build/release20/flow/7_eco.gds equals the recorded layout but for time stamps

The stages are given in the table below.

============== ========= ============
Stage          Time s    Peak memory
============== ========= ============
synth          77.8      0.2 GB
floorplan      8.9       0.6 GB
pdn            51.5      1.0 GB
scan           1.4       0.2 GB
place          152.7     1.3 GB
cts            497.5     1.9 GB
grt            278.5     2.1 GB
route          2,770.0   24.3 GB
fill           24.5      1.9 GB
extract        25.6      1.2 GB
eco            79.7      2.7 GB
gds            10.6      1.0 GB
total          3,978.8
============== ========= ============

``make release13`` was not run again in this session; its last run is run
record "Release 1.3 rebuilt from its commit".
