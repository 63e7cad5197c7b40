.. ============================================================================
.. index.rst: table of implementation runs
.. ============================================================================

=================
Amaranth-HGE Runs
=================

The table lists every run that decided something, newest last. Slack is
worst setup slack at SS with 5% OCV and 30 ps uncertainty; hold is at FF
unless stated. Figures that rest on the fakeram's typical-only view are
estimates.

===== ===================================== ============ ======== ======= ======= ========= ====== ============= ===========================
Run   Record                                Stage        WNS ps   TNS ps  Hold ps Overflow  DRC    Cell area um2 Note
===== ===================================== ============ ======== ======= ======= ========= ====== ============= ===========================
001   Trial placement at 1.0 GHz            place        +11.6    0       n/a     n/a       n/a    7,491         48,712 cells, 42.6% util.
===== ===================================== ============ ======== ======= ======= ========= ====== ============= ===========================
