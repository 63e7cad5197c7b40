# Amaranth-HGE

Amaranth-HGE is an occupancy-gated hash-grid encoder for radiance-field
rendering. It takes four candidate samples per cycle, drops those whose cell
is empty in a two-level occupancy grid, and for each survivor looks up eight
levels of a hash-encoded feature grid and emits 16 BF16 features. The block
`hge` is hardened flat on ASAP7 with ten `fakeram_256x64` macros. Main builds
the 1.2 GHz grade `hge_1g2` (core_clk period 833 ps) in the outline and with
the pins of release 1.3; release 1.3 stays the 1.0 GHz block.

![layout by unit](runs/hge_units.png) ![congestion at global route](runs/hge_congestion.png)

The left picture shows the final layout of the grade's third full pass
(run record "Third full pass of hge_1g2"), which is release 2.0's layout,
without wires: cull green,
compact yellow, hash cyan, gather magenta, interpolator red, register block
purple, load dark green, spare clusters blue, macros with their names. The
right one is the congestion map of the same run's global route.

## Status

**Release 2.0 is commit `84a1537`** (run record "Release 2.0"): the 1.2 GHz
grade `hge_1g2` of the block, RTL revision 2 at 833 ps in the outline and
with the pins of release 1.3. `make signoff` in a fresh clone of that
commit, beside the locked limits, with an empty build and an empty HOME,
gave SIGNOFF PASS (30 checks in both modes at every corner, the lock, six
planted faults and the record's 17 figures among them) and every own check
passed; `signoff run signoff/hge_1g2.toml --release` on that build gave
SIGNOFF PASS with all nine planted faults caught. Every database of that
build equals the trial's (run record "Third full pass of hge_1g2"), and its
GDS digest is runs/release_2.0_gds.sha256. Every target of the grade is met;
signoff/pending is empty.

The spread target of 40 ps took three attempts: the second pass balanced
the gate groups by their mean at the tree stage (56.6 ps); a gate for each
half of the cull, judged at the tree stage, narrowed the cull but not the
ungated tree (56.8 ps estimated); the third pass moves registers far from
their leaf buffer to a nearer leaf of their branch at the tree stage, and
trims each early leaf by threshold swap on the extracted layout (36.0 ps).

The work list that set the RTL changes is run record "Work list at 833 ps",
and the grade's specification is section 15 of the specification, with the
review findings G12 to G16 in the design review. `bash .ci/run` passed on a
clean clone of `84a1537` with an empty HOME in 12.4 minutes.

Releases are named by commit. Release 2.0 (the 1.2 GHz grade) is commit
`84a1537`, release 1.3 (the 1.0 GHz block) is commit `a4bb958` (run record
"Release 1.3"), release 1.2 is `6bbf917`, release 1.1 is `91ad74f` and
release 1.0 is `c0c55d5`. `make release13` rebuilds release
1.3 from its commit in build/release13/, which rebuilds releases 1.2 and 1.1
inside it, and checks its GDS against runs/release_1.3_gds.sha256 (run
record "Release 1.3 rebuilt from its commit": all three digests hold, and
every detailed route of the rebuild ran with no other route beside it).
Figures that rest on the SRAM's typical-only timing view or its assumed
power are estimates.

The figures below come from the release build of 2.0 (commit `84a1537`),
which repeated the third full pass exactly, unless a row names another
source.

| Target of the grade | Limit | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 833 ps | 833 ps | sign-off, period_ns |
| Setup at SS, 5% OCV, 30 ps | >= 0 in func | +3.3 ps; shift +404 ps | sign-off, slack |
| Hold at SS and FF, both modes | >= 0 | +3.1 ps at FF, +18.0 ps at SS | sign-off, slack |
| SRAM inputs, hold | 10 ps beyond the view's figure | +3.1 ps at FF beyond the margin (estimate) | flow/pins.tcl |
| Port budgets | in 45%, out 40%, load 55% of the period; cfg 2.5 ns | as locked | sign-off, sdc |
| Peak / sustained throughput | <= 8 / <= 11 cycles a sample | 8.00 / 9.05 | bench |
| Gather round trip / merge | <= 5 cycles / 1 cycle | 3 / 1 | tests/latency/run.sh |
| Survivors held with out_ready low | exactly 32 | 32 | locked bench, test=peak |
| Utilization | <= 48% in release 1.3's outline | 45.9% | flow/check_floorplan.tcl, sign-off goals |
| Outline and pins | release 1.3's die and every pin | the die and all 720 pins equal the pin table | flow/check_floorplan.tcl |
| SLVT share | <= 35% | 19.1% | flow/check_vt.tcl |
| core_clk arrival spread at SS | <= 40 ps | 36.0 ps | make tree-check; sign-off clocks, clock_skew_ns |
| Port-path registers from the mean | <= 35 ps at every corner | 22.2 ps (sign-off); +22.2 ps SS, +12.4 ps FF (stream ports) | sign-off clocks; make tree-check |
| Mean insertion at SS | <= 325.3 ps | 305.3 ps | make tree-check |
| Hold cells | <= 2,350 | 1,943 | make tree-check |
| Spare cells | about 1%, every cell within about 30 um | 575 in 25 clusters, farthest cell 28.6 um | make spare-map |
| DRC, LVS | clean; the twenty further draws | 0 markers beyond the stock rules in the default draw and in each of 20 further draws, 268 of 361 windows; LVS clean | sign-off; flow/drc_seeds.sh |
| IR drop | <= 2% | 0.85% | sign-off, ir |
| Power at TT, workload | reported, with the split by unit | 66.6 mW, 51.6 mW of it SRAM (estimate) | sign-off, power; make power-split |
| Placed cells | 58,000 planned, <= 116,000 | 51,329 (575 spare) | sign-off, placement |

The table below sets release 1.3 beside release 2.0.

| Figure | 1.3 (`a4bb958`) | 2.0 (`84a1537`) |
|---|---|---|
| Period | 1,000 ps | 833 ps |
| Setup, func SS | +31.1 ps | +3.3 ps |
| Hold, SS / FF | +14.3 / +3.0 ps | +18.0 / +3.1 ps |
| Worst SRAM-input hold at FF, beyond 10 ps | +3.7 ps | +3.1 ps |
| Spread / mean insertion at SS | 44.2 / 315.5 ps | 36.0 / 305.3 ps |
| Hold cells | 2,110 | 1,943 |
| Cells / cell area | 54,182 / 8,211.3 um2 | 51,329 / 8,104.3 um2 |
| Utilization / SLVT share | 46.2% / 19.1% | 45.9% / 19.1% |
| Power at TT, workload | 55.58 mW | 66.59 mW |
| Energy per sample (workload, 275 samples) | 1.226 nJ | 1.259 nJ |
| Cycles per sample, peak / sustained | 8.00 / 9.05 | 8.00 / 9.05 |
| Samples per second, peak / sustained | 125 M / 110 M | 150 M / 133 M |
| IR drop | 0.73% | 0.85% |

## Closed and open

Closed:
- Specification section 15 for the grade (budgets, stage budget, each
  unit's change against the plan, capacity, area, tree targets, floorplan
  and pins), the review findings G12 to G16 with their cover, and the
  interface's core-side reset figures stated for both periods.
- Work list at 833 ps (run record "Work list at 833 ps"): release 1.3's
  layout timed at 833 ps, and its RTL and revision 2 synthesized and placed
  at 833 ps, grouped by unit and stage (`make worklist`).
- RTL revision 2: one-hot, copied selects for the corner-column read and the
  survivor queue head, and a copy of the queue read pointer for each feature
  bank; no cycle count changes, so the locked cases regenerate unchanged,
  32 survivors are held, the round trip is 3 cycles, the merge one cycle and
  GROUPS stays 8. Bench, coverage (100% of lines and branches) and mutants
  pass through sign-off.
- Constraints at 833 ps with the stream budgets as shares of the period;
  every pin placed from release 1.3's pin table (`make pin-table`), and the
  floorplan check's pin and outline items, which fail on a copy with one
  pin moved by 0.5 um.
- Clock tree of SLVT buffers, far registers moved to a nearer leaf of their
  branch, and the leaf trim on the extracted layout; `make tree-check` holds
  the final layout to the spread, insertion, port-path and hold-cell targets
  and is seen failing under limits the layout cannot meet.
- Spare clusters as release 1.2 placed them, made in the flow after global
  placement; the ECO stage swaps thresholds for setup as well as hold.
- Release 2.0 (run record "Release 2.0"): the grade's trial build to
  SIGNOFF PASS with every own check and the release bars (run record "Third
  full pass of hge_1g2"), its figures in runs/signoff.csv, the release run
  in a fresh clone, the twenty further DRC draws, and the workload power
  split by unit (`make power-split`).
- CI on the grade (`bash .ci/run`): bench, coverage and mutants through
  sign-off, the flow through placement, `signoff run --early`, and the
  floorplan with pins, Vt, scan-shift, latency and four-state checks.
- `make release13` rebuilds release 1.3 from its commit and checks its GDS
  digest (run record "Release 1.3 rebuilt from its commit").
- The layout picture by unit with the macros and spare clusters, beside the
  congestion map of the global route.

Open, and known weaknesses:
- DRC windows: the default draw and the twenty further draws cover 268 of
  the 361 windows of release 2.0's layout, all with 0 markers beyond the
  stock rules; of the 93 never drawn, 56 overlap an SRAM, 12 lie on the
  die's edge, 16 both and 9 elsewhere, and only the router's own check ran
  there.
- Setup keeps +3.3 ps at SS, less than the second pass's +6.9 ps, since the
  ECO stage's setup swaps stop at 3 ps.
- The hash products close by sizing and threshold alone, with the least
  setup margin of the grade (specification, section 14).
- Sign-off times the scan input's unconditional setup arc in func at
  833 ps, so a chain link with hold cells can miss setup there.
- The scan ports keep release 1.3's heights, so the grade's chains are
  stitched to them as placed.
- The first pass's build carried on from a route whose place and route
  stamps were written by hand after two scripts changed (run record "First
  full pass of hge_1g2"); every later build ran every stage again.
- SRAM timing, power and IR drop rest on the typical-only view and are
  estimates.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the bench,
coverage and mutants through `signoff`, the latency and four-state checks,
the flow through placement, the floorplan (with the pin and outline items),
Vt and scan-shift checks, and `signoff run --early` on the placed database,
with the COUNT_HOLD mutants. It takes about 12 minutes.

| Command | Result |
|---|---|
| `make place`, `make cts`, `make grt`, `make final` | the grade from RTL to placement, tree, global route, and the final layout with its GDS, databases in build/flow/ |
| `make signoff` | the final layout, report and hand-off views, `signoff run signoff/hge_1g2.toml`, then the own checks |
| `make own-checks` | floorplan, pins and outline; tree targets; SLVT share; scan shift; latency; four-state reset; the extra bench runs and COUNT_HOLD mutants |
| `make release13` | release 1.3 rebuilt from `a4bb958` with its two bases, and its GDS digest checked (about 2.5 hours, two detailed routes; run it beside no other detailed route) |
| `make worklist` | setup paths below 42 ps at SS by unit and stage, on the placement and on release 1.3's layout at 833 ps |
| `make pin-table` | the pin table constraints/hge_pins.txt from release 1.3's final database |
| `make tree-check` | spread, mean insertion and port-path window from the extraction, and the hold cells, against the grade's targets |
| `make picture` | the layout picture by unit |
| `make views` | GDS, LEF, netlist, Liberty at SS and FF, SPEF and SDC in build/views/ |
| `make spare-map`, `make hold-sinks`, `make clock-spread`, `make clock-leaves`, `make scan-margin` | spare clusters; what the hold cells feed; register arrivals by clock gate; arrivals by leaf net at the tree stage and on the final layout; the tree stage's hold estimate against extraction |
| `make power-split` | sign-off's workload power by unit, with the clock tree and hold cells |
| `flow/drc_seeds.sh`, `flow/drc_missing.py` | sign-off's DRC on further draws of windows; where the windows never drawn lie |
| `signoff run signoff/hge_1g2.toml --release` | the release bars on a finished build, the planted faults included |
| `make bench-one TEST=workload` | one bench run in Verilator |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

Tools needed: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, git
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Detailed
routing needs about 26 GB of memory at 8 threads, so `make signoff` and
`make release13` run outside CI, one at a time.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, verification, design review |
| rtl/ | SystemVerilog, one module per file (revision 2) |
| tb/ | top-level bench and the macro and clock-gate models |
| model/ | reference model, case generator, queue model |
| tests/ | generated bench cases, latency, scan and four-state benches, fault builds |
| constraints/ | SDC of the func and shift modes, and release 1.3's pin table |
| designs/ | design description of the grade |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, and own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, layout pictures and recorded figures |
