.. ============================================================================
.. 018_release13_rebuild.rst: release 1.3 rebuilt from its commit on main
.. ============================================================================

================================================
Run 018: Release 1.3 rebuilt from its commit
================================================

Main's RTL is revision 2, so the 1.0 GHz block is rebuilt from its own
commit. ``make release13`` takes commit ``a4bb958`` by ``git archive`` into
build/release13/src and runs that commit's ``make final base-check`` there
in a clean environment, with its build in build/release13/flow. That tree
rebuilds release 1.2 from ``6bbf917`` and release 1.1 from ``91ad74f``
inside it, as release 1.3's own sign-off did, and the target then compares
the GDS with the recorded digest. The folder had no locked limits beside it,
and the target runs no sign-off, so no lock check applied; the lock check of
release 1.3 passed at its own release (run record "Release 1.3").

The three digests hold::

    gds_digest: PASS build/base/flow/9_eco.gds equals the recorded layout but for time stamps
    gds_digest: PASS build/base/src/build/base/flow/7_eco.gds equals the recorded layout but for time stamps
    gds_digest: PASS build/release13/flow/11_eco.gds equals the recorded layout but for time stamps

The stages that took the time are given in the table below.

============================== ========= ============
Stage                          Time s    Peak memory
============================== ========= ============
release 1.1, detailed route    2,779.3   25.9 GB
release 1.2, ECO route         3,540.6   26.5 GB
release 1.3, metal route       794.7     10.4 GB
============================== ========= ============

The run was stopped once, after release 1.1's GDS was written, so that the
grade's first full pass could route, and ``make release13`` then went on
from its stamps. The two detailed routes of 26 GB ran with no other detailed
route beside them. The metal route of release 1.3 (10.4 GB, 13 minutes) ran
beside the grade's second detailed route, so this run does not meet the
rule that the rebuild runs beside no other detailed route, and it is to be
repeated alone before release 2.0. Its layout matches the release's all the
same.

Metal stage repeated alone
==========================

The metal stage was then run again with no other detailed route on the
machine: its stamp was removed and ``make release13`` was run, so that the
stages of releases 1.1 and 1.2, whose routes had run alone, stood from their
stamps. The metal route took 766.1 s at 10.4 GB peak. Its route database
came out byte-equal to the earlier one: the stamp of the next stage, which
holds a hash of that database among its inputs, did not change, so the
final and GDS stages of release 1.3 were not run again. The three digests
hold::

    eco_route13: clean after round 3
    gds_digest: PASS build/base/flow/9_eco.gds equals the recorded layout but for time stamps
    gds_digest: PASS build/base/src/build/base/flow/7_eco.gds equals the recorded layout but for time stamps
    gds_digest: PASS build/release13/flow/11_eco.gds equals the recorded layout but for time stamps

With this, every detailed route of the rebuild has run with no other
detailed route beside it. No locked limits were beside the folder, and the
target runs no sign-off, so no lock check applied.
