.. ============================================================================
.. 020_third_full_pass.rst: third full pass of the 1.2 GHz grade
.. ============================================================================

====================================
Run 020: Third full pass of hge_1g2
====================================

The third full pass is the third attempt at the grade's spread target of
40 ps at SS, which the second pass missed at 56.6 ps (run record "Second
full pass of hge_1g2"). The RTL is that of the freeze; only the tree stage
and the ECO stage changed. It ran at commit ``12c2ed2`` with the ECO
stage's ten rounds of ``35dfbda`` (the stage inputs of every later commit
up to the release are the same), in build/flow, where every stage ran again
from synthesis, since the kit script's default names changed (``make final
report views``). Sign-off ran with ``--record``, and the own checks
followed.

Causes
======

Two causes of the second pass's spread were found on its databases with
``make clock-leaves`` (run record "Second full pass of hge_1g2", section
"Leaf nets, measured afterwards"):

- a leaf net's registers lie within about 1 ps of each other, but between
  the tree stage's placement estimate and the extracted layout the leaf
  nets moved earlier by 23.6 to 45.7 ps, a range of 22.1 ps. A balance
  judged at the tree stage, as the group balance is, cannot hold the spread
  to a few ps; only a balance on the extracted layout can.
- the latest register of all, ``cull.c1_present[3]_reg`` at 340.2 ps, hung
  on a leaf buffer 56.6 um away, 9.4 ps after any other leaf. The tree
  builder leaves 100 registers more than 20 um from their leaf buffer.

The first attempt (the second pass) balanced the gate groups by their mean
at the tree stage and trimmed only the earliest group. The second (a gate
for each half of the cull's lane registers, judged at the tree stage,
record 019) narrowed the cull's groups but not the ungated tree. This third
attempt takes up both causes.

Changes
=======

- Tree stage (``flow/clock_sinks.tcl``, before the group balance): a
  register more than 20 um from its leaf buffer moves to the leaf net of its
  own branch (the same clock gate, or the same clock port for ungated
  registers) whose buffer lies nearest, where that one is at least 10 um
  nearer. Every leaf of a branch carries the same clock, so the function is
  unchanged::

      Clock sinks: 72 registers more than 20 um from their leaf buffer moved to a nearer leaf of their branch, 28 left; farthest now 36.8 um

- ECO stage (``flow/eco.tcl``, in place of the group trim): on the
  extracted layout, the clock buffer of each leaf net whose earliest
  register lies more than 36 ps before the latest register is swapped one
  threshold slower (from SLVT, LVT adds about 4 to 5 ps at SS and RVT about
  11 to 14 ps, as a short script not kept in the repository measured on
  three leaf buffers of the second pass), or the buffer above it once the
  leaf buffer is RVT, unless an SRAM
  or a clock gate hangs below. A swap is taken back where a leaf below would
  pass the latest register, or where a register below starts a setup path
  under 3 ps or ends a hold path under 0 ps that was not there before. The
  swaps need no new wiring. Tried first on the second pass's routed layout,
  with its extraction, this trim alone took the spread from 56.6 to
  39.9 ps, with the worst setup at +7.7 ps and FF hold at +3.0 ps after the
  ECO stage's other steps.

Stages
======

The stage times are given in the table below. No other detailed route ran
beside the route.

============ ========= =========== ==================================================
Stage        Time s    Peak memory Result
============ ========= =========== ==================================================
synth        69.2      0.2 GB      the same netlist as the second pass, byte for byte
place        131.8     1.3 GB      the same placement as the second pass, byte for byte
cts          426.8     1.9 GB      72 far registers moved; setup -12.4 ps after repair
grt          220.9     2.1 GB      overflow 0; setup -11.3 ps after repair
route        2,593.2   24.2 GB     0 router violations
fill         29.2      1.9 GB      no supply pin open
eco          88.9      2.7 GB      216 clock buffers trimmed; 29 cells slower for hold, 2 faster for setup
report       84.0      2.9 GB      setup +3.3 ps, hold +3.1 ps at FF
============ ========= =========== ==================================================

The ECO stage began on the extracted layout at -14.3 ps of setup and
-1.9 ps of FF hold. The trim took three rounds and kept every swap::

    eco: clock trim, round 0: core_clk registers at SS from 280.5 to 327.5 ps
    eco: clock trim, round 0: 157 buffers swapped to a slower threshold
    eco: clock trim, round 1: core_clk registers at SS from 284.0 to 327.5 ps
    eco: clock trim, round 1: 56 buffers swapped to a slower threshold
    eco: clock trim, round 2: core_clk registers at SS from 290.6 to 327.5 ps
    eco: clock trim, round 2: 3 buffers swapped to a slower threshold
    eco: clock trim, round 3: core_clk registers at SS from 291.6 to 327.5 ps
    eco: 216 clock buffers trimmed, 0 swaps taken back

The latest register now lies at 327.5 ps, against 340.2 ps on the second
pass. The hold and setup swaps that follow then gave::

    After 29 slower, 2 faster for setup, 0 clock and 0 faster threshold swaps
    setup slow  worst      3.3  tns        0.0
    hold  slow  worst     18.0  tns        0.0
    setup fast  worst    190.2  tns        0.0
    hold  fast  worst      3.1  tns        0.0

Setup keeps 3.3 ps at SS, against 6.9 ps on the second pass: the ECO
stage's setup swaps stop at 3 ps, and the trim's guard keeps the worst
setup at 3 ps.

Clock spread
============

``make tree-check`` on the final layout with its extraction::

    SS  min  291.6  mean  305.3  max  327.5  spread   36.0 ps
    FF  min  175.6  mean  188.2  max  201.3  spread   25.7 ps
    PASS  spread     36.0 ps at SS, limit 40.0
    PASS  insertion  mean 305.3 ps at SS, limit 325.3
    PASS  port_path  +22.2 ps at SS and +12.4 ps at FF from the mean, limit 35.0
    PASS  hold_cells 1943, limit 2350

The spread target is met, and the pending row ``tree_spread`` is removed.
Sign-off's clocks check reads a skew of 36.0 ps (clock_skew_ns) and holds
the port-path registers within 22.2 ps of the mean (port_skew_ns).

Sign-off
========

``signoff run signoff/hge_1g2.toml --record`` on this build::

    PASS  slack        36 of 36 items passed, 241 s
    PASS  power        4 of 4 items passed, 270 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  drc          3 of 3 items passed, 490 s
    PASS  clocks       16 of 16 items passed, 561 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 224 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hge_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

DRC ran on the default draw of 73 windows: 0 markers beyond the stock
rules, 36,873 stock markers.

``make own-checks`` then ran to its end without an error: the floorplan
check (15 of 15 items, pins and outline included), the tree targets above
and their failing copies, the SLVT share (19.1%, at most 35%), the scan
shift through all 16 chains and its rejection of two crossed chains, the
latency check (round trip 3 cycles), the four-state reset check, the bypass
rate run, the two COUNT_HOLD runs and the COUNT_HOLD mutants (9 of 9, and
the mutated RTL rejected). ``make spare-map`` found the 25 clusters with
the farthest cell 28.6 um from one (``sram_clock_2_buffer``), as on the
second pass.

Release bars
============

``signoff run signoff/hge_1g2.toml --release`` on the same build, in a
folder of its own::

    PASS  faults       9 of 9 items passed, 273 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hge_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All nine planted faults were caught, the three that are planted only at a
release (two crossed scan chains, a mirrored feature bank, and every LVT
cell made SLVT) among them, and the record matched the figures written above.

Power by unit
=============

``make power-split`` splits sign-off's workload power at TT by unit
(``flow/units.tcl`` gives each gate the unit of a named register or macro
that it drives or is driven by)::

    unit                      logic mW   SRAM mW   share
    compact                       0.20      0.00    0.3%
    cull                          2.16      6.72   13.3%
    gather                        1.91     26.92   43.3%
    hash                          2.26      0.00    3.4%
    interp                        3.47      0.00    5.2%
    load                          0.11      0.00    0.2%
    regs                          0.12      0.00    0.2%
    clock tree                    4.59              6.9%
    hold cells                    0.10              0.2%
    sum of instances             48.59             73.0%
    SRAM, limits                           18.00   27.0%   10 macros at 1.8 mW
    left over                     0.00              0.0%

The SRAMs take 51.6 mW of the 66.6 mW, and their figures are estimates.
``flow/power_split.py`` was run once with an empty unit table and stopped
(``power_split: no instance in /dev/null``), and ``flow/clock_leaves.py``
once with a table holding a line it cannot parse, and stopped on it.

Figures
=======

The figures of the third pass are set beside release 1.3 and the second
pass in the table below (sign-off's report unless named).

=================================== ============= ============= =============
Figure                              Release 1.3   Second pass   Third pass
=================================== ============= ============= =============
Setup, func SS                      +31.1 ps      +6.9 ps       +3.3 ps
Hold, SS / FF                       +14.3 / +3.0  +16.9 / +3.1  +18.0 / +3.1
Worst SRAM-input hold at FF,        +3.7 ps       +3.3 ps       +3.1 ps
beyond the 10 ps margin
Mean arrival at SS                  315.5 ps      305.3 ps      305.3 ps
Spread at SS (make tree-check)      44.2 ps       56.6 ps       36.0 ps
Port-path registers from the mean   28.4 ps       34.9 ps       22.2 ps
Hold cells                          2,110         1,952         1,943
Placed cells (575 spare)            54,182        51,342        51,329
Cell area                           8,211.3 um2   8,106.0 um2   8,104.3 um2
Utilization                         46.2%         45.9%         45.9%
SLVT share                          19.1%         19.4%         19.1%
Power at TT, workload               55.58 mW      66.68 mW      66.59 mW
Workload energy (275 samples)       337.2 nJ      346.7 nJ      346.2 nJ
IR drop                             0.73%         0.85%         0.85%
=================================== ============= ============= =============
