.. ============================================================================
.. index.rst: table of implementation runs
.. ============================================================================

=================
Amaranth-HGE Runs
=================

The table lists every run that decided something, newest last. Slack is
worst setup slack at SS with 5% OCV and 30 ps uncertainty; hold is the worst
over the corners and modes that the run timed. Figures that rest on the
fakeram's typical-only view are estimates.

=== ================================================ ========= ====== ====== ======= ======== ======= ============= =========================
Run Record                                           Stage     WNS ps TNS ps Hold ps Overflow DRC     Cell area um2 Note
=== ================================================ ========= ====== ====== ======= ======== ======= ============= =========================
001 Trial placement at 1.0 GHz                       place     +11.6  0      n/a     n/a      n/a     7,491         48,712 cells, 42.6% util.
002 Clock trees and routing, first pass              route     +54.8  0      -9.2    0        0       8,531         59,518 cells, 45.6% util.
003 First complete sign-off run                      sign-off  +55.3  0      -174.1  0        0       8,531         27 of 29 checks pass
004 Shift-mode hold ECO, stopped                     ECO route n/a    n/a    -43.4   0        584,480 n/a           stopped, not converging
005 Clock tree trials                                CTS       +22.8  0      +8.2    n/a      n/a     8,522         gate delay rejected
006 First clean make signoff                         sign-off  +22.7  0      +3.7    0        0       8,618         slew at FF, 7 pins over
007 Clean rebuild to sign-off                        sign-off  +16.6  0      +3.5    0        0       8,618         SIGNOFF PASS
008 Scan ports by their chains                       sign-off  +34.2  0      +3.7    0        0       8,255         56,065 cells, record renewed
009 Release 1.0                                      release   +34.2  0      +3.7    0        0       8,255         SIGNOFF PASS, 9 faults caught
010 Clock tree from the gating                       ECO       +30.2  0      +3.0    0        0       8,133         spread 44.2 ps, 2,110 hold cells
011 Release 1.1                                      release   +31.1  0      +3.0    0        0       8,133         SIGNOFF PASS, 9 faults caught
012 CONTROL.CULL_BYPASS as an ECO                    sign-off  +27.6  0      +3.1    0        0       8,211         122 new nets unrouted
013 Release 1.2                                      release   +31.2  0      +3.0    0        0       8,211         SIGNOFF PASS, 9 faults caught
014 CONTROL.COUNT_HOLD, metal-only ECO               sign-off  +31.1  0      +3.0    0        0       8,211         trial, SIGNOFF PASS, record
015 Release 1.3                                      release   +31.1  0      +3.0    0        0       8,211         SIGNOFF PASS, 9 faults caught
016 Work list at 833 ps                              CTS       +11.0  0      +2.7    n/a      n/a     8,100         revision 2, 51,317 cells
017 First full pass of hge_1g2                       sign-off  -7.8   -7.8   +1.5    0        0       8,118         slack, faults, record fail
018 Release 1.3 rebuilt from its commit              GDS       n/a    n/a    n/a     n/a      n/a     8,211         GDS digests of 1.1 to 1.3 hold
019 Second full pass of hge_1g2                      sign-off  +6.9   0      +3.1    0        0       8,106         SIGNOFF PASS, spread missed
020 Third full pass of hge_1g2                       sign-off  +3.3   0      +3.1    0        0       8,104         SIGNOFF PASS, spread 36.0
021 Release 2.0                                      release   +3.3   0      +3.1    0        0       8,104         SIGNOFF PASS, 9 faults caught
022 Power work list of release 2.0                   sign-off  +3.3   0      +3.1    0        0       8,104         66.6 mW, macro clocks 32.3
023 First full pass of release 2.1                   sign-off  +5.5   0      +3.1    0        0       8,089         record only; 45.1 mW
024 Release 2.0 rebuilt from its commit              GDS       n/a    n/a    n/a     n/a      n/a     8,104         GDS digest of 2.0 holds
025 Release 2.1                                      release   +5.5   0      +3.1    0        0       8,089         SIGNOFF PASS, 10 faults caught
026 Register port crossings of releases 1.3 and 2.1  GDS       +5.5   0      +3.1    0        0       8,089         cfg_ack margin 979 ps, 1.3
=== ================================================ ========= ====== ====== ======= ======== ======= ============= =========================
