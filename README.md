# Amaranth-HGE

Amaranth-HGE is an occupancy-gated hash-grid encoder for radiance-field
rendering. It takes four candidate samples per cycle, drops those whose cell
is empty in a two-level occupancy grid, and for each survivor looks up eight
levels of a hash-encoded feature grid and emits 16 BF16 features. The block
`hge` is hardened flat on ASAP7 with ten `fakeram_256x64` macros. Main builds
release 2.1 of the 1.2 GHz grade `hge_1g2` (core_clk period 833 ps), in the
outline and with the pins of release 1.3, with a clock gate on every SRAM
macro; release 1.3 stays the 1.0 GHz block.

![layout by unit](runs/hge_units.png) ![congestion at global route](runs/hge_congestion.png)

The left picture shows the final layout of release 2.1's first full pass
(run record "First full pass of release 2.1") without wires: cull green,
compact yellow, hash cyan, gather magenta, interpolator red, register block
purple, load dark green, spare clusters blue, and the macros labelled by
bank (OCC0 and OCC1 in the cull, FB0 to FB7 in the gather). The right one
is the congestion map of the same run's global route.

## Status

**Release 2.1 is commit `9a64828`** (run record "Release 2.1"): RTL
revision 3 of the grade, one clock gate on each SRAM macro, enabled by the
macro's whole chip-enable term, with its test enable on `scan_en`
(specification, section 16), in the outline and with the pins of release
1.3. `make signoff` in a fresh clone of that commit, beside the locked
limits, with an empty build and an empty HOME, gave SIGNOFF PASS (30 checks
in both modes at every corner, the lock, seven planted faults, the energy
goal and the record's 17 figures among them) and every own check passed.
`signoff run signoff/hge_1g2.toml --release` on that build first stopped on
the mutant check's start ("Text file busy" on the command's own launch
script) and, run again unchanged, gave SIGNOFF PASS with all ten planted
faults caught. Every database of that build equals the trial's (run record
"First full pass of release 2.1"), and its GDS digest is
runs/release_2.1_gds.sha256. Every target of release 2.0 is kept, and the
workload energy is 234.4 nJ, 0.852 nJ a sample against the goal of 0.90
(release 2.0: 346.2 nJ, 1.259 nJ). signoff/pending is empty. `bash .ci/run`
passed on a clean clone of `9a64828` with an empty HOME in 11.5 minutes.
Later commits change records, documents, two report scripts
(flow/region_cells.tcl, flow/crossing_delays.tcl), the Makefile's report
targets and the unread-input waiver of signoff/hge_1g2.toml, and no stage
input. The layout rebuilt from main equals release 2.1's GDS, and
`signoff run signoff/hge_1g2.toml --only logic` on it passes with the
narrowed waiver (run record "Register port crossings of releases 1.3 and
2.1").

The power work list (run record "Power work list of release 2.0") found
half of release 2.0's power in the macros' clock pins, charged in every
cycle while a feature bank is enabled in 39.5% of the workload's cycles and
an occupancy bank in 13%. The gates take the macro clock pins from 32.3 to
11.0 mW. Release 2.0 was rebuilt from its commit by `make release20` with
no other detailed route beside it, and its GDS digest holds (run record
"Release 2.0 rebuilt from its commit").

Releases are named by commit. Release 2.1 (the 1.2 GHz grade with macro
gates) is commit `9a64828` (run record "Release 2.1"), release 2.0 (the
grade without them) is commit `84a1537` (run record "Release 2.0"), release 1.3 (the
1.0 GHz block) is `a4bb958` (run record "Release 1.3"), release 1.2 is
`6bbf917`, release 1.1 is `91ad74f` and release 1.0 is `c0c55d5`. `make
release20` rebuilds release 2.0 in build/release20/ and checks its GDS
against runs/release_2.0_gds.sha256; `make release13` rebuilds release 1.3
with its two bases in build/release13/ and checks all three digests.
Figures that rest on the SRAM's typical-only timing view or its assumed
power are estimates.

The figures below come from the release build of 2.1 (commit `9a64828`),
which repeated the trial build exactly (run record "First full pass of
release 2.1"), unless a row names another source.

| Target of release 2.1 | Limit | Measured | Source |
|---|---|---|---|
| Workload energy at TT | <= 247.5 nJ (0.90 nJ a sample) | 234.4 nJ, 0.852 nJ a sample (estimate) | sign-off, workload_energy_nj and goals |
| Power at TT, workload | reported by unit and kind, 2.0 and 2.1 | 45.08 mW; macro clock pins 11.03, limits' macro power 18.00 | sign-off, power; make power-split |
| Load, stream and idle | reported for 2.0 and 2.1 | load 57.8 nJ, stream 176.3 nJ, idle 21.4 mW (2.0: 121.5 nJ, 224.4 nJ, 53.9 mW) | make power-parts |
| Clock, core_clk | 833 ps | 833 ps | sign-off, period_ns |
| Setup at SS, 5% OCV, 30 ps | >= 0 in func | +5.5 ps; shift +1,782 ps | sign-off, slack |
| Hold at SS and FF, both modes | >= 0 | +3.1 ps at FF, +9.3 ps at SS | sign-off, slack |
| SRAM inputs, hold | 10 ps beyond the view's figure | +7.6 ps at FF beyond the margin (estimate) | flow/pins.tcl |
| SRAM gate enables | >= 0 | +50.2 ps at SS, +153.8 ps hold at FF | make gate-enables, make path-classes |
| Port budgets | in 45%, out 40%, load 55% of the period; cfg 2.5 ns | as locked | sign-off, sdc |
| Peak / sustained throughput | <= 8 / <= 11 cycles a sample | 8.00 / 9.05 | bench |
| Gather round trip / merge | <= 5 cycles / 1 cycle | 3 / 1 | tests/latency/run.sh |
| Survivors held with out_ready low | exactly 32 | 32 | locked bench, test=peak |
| Utilization | <= 48% in release 1.3's outline | 45.9% | flow/check_floorplan.tcl, sign-off goals |
| Outline and pins | release 1.3's die and every pin | the die and all 720 pins equal the pin table | flow/check_floorplan.tcl |
| SLVT share | <= 35% | 18.8% | flow/check_vt.tcl |
| core_clk arrival spread at SS | <= 40 ps | 36.0 ps | make tree-check; sign-off clocks |
| Mean insertion at SS | <= 325.3 ps | 289.8 ps | make tree-check |
| Port-path registers from the mean | <= 35 ps at every corner | 20.0 ps SS, 16.6 TT, 14.7 FF (sign-off); +11.2 SS, +8.1 FF (tree check) | sign-off clocks; make tree-check |
| Hold cells | <= 2,350 | 1,734 | make tree-check |
| Spare cells | as release 1.2 | 575 in 25 clusters, farthest register or gate 29.1 um | make spare-map |
| Signals on M1 to M7 | M8 and M9 power only | M2 to M7 | sign-off, routing |
| DRC, LVS | clean; the twenty further draws | 0 markers beyond the stock rules in the default draw and in each of 20 further draws, 271 of 361 windows; LVS clean | sign-off; flow/drc_seeds.sh |
| IR drop | <= 2% | 0.60% | sign-off, ir |
| Placed cells | 58,000 planned, <= 116,000 | 51,093 | sign-off, placement |

The table below sets release 2.0 beside release 2.1.

| Figure | 2.0 (`84a1537`) | 2.1 (`9a64828`) |
|---|---|---|
| Setup, func SS | +3.3 ps | +5.5 ps |
| Hold, SS / FF | +18.0 / +3.1 ps | +9.3 / +3.1 ps |
| Worst SRAM-input hold at FF, beyond 10 ps | +3.1 ps (bank 4 addr_in) | +7.6 ps (OCC1 wd_in) |
| Spread / mean insertion at SS | 36.0 / 305.3 ps | 36.0 / 289.8 ps |
| Hold cells | 1,943 | 1,734 |
| Cells / cell area | 51,329 / 8,104.3 um2 | 51,093 / 8,088.6 um2 |
| Utilization / SLVT share | 45.9% / 19.1% | 45.9% / 18.8% |
| Power at TT, workload | 66.59 mW | 45.08 mW |
| Energy per sample (workload, 275 samples) | 1.259 nJ | 0.852 nJ |
| Macro clock pins / macros' other power / limits' macro power | 32.25 / 1.39 / 18.00 mW | 11.03 / 1.38 / 18.00 mW |
| Register clock pins / other register power | 2.71 / 2.18 mW | 2.71 / 2.20 mW |
| Clock tree / logic / leakage | 4.58 / 5.26 / 0.22 mW | 4.31 / 5.25 / 0.20 mW |
| Table load / stream energy | 121.5 / 224.4 nJ | 57.8 / 176.3 nJ |
| Idle power | 53.9 mW | 21.4 mW |
| IR drop | 0.85% | 0.60% |
| Cycles per sample, peak / sustained | 8.00 / 9.05 | 8.00 / 9.05 |

## Closed and open

Closed:
- The unread-input waiver names exactly the twenty write data bits that no
  register reads (`cfg_wdata[12]` to `[31]`); sign-off's logic group passes
  on release 2.1's rebuilt layout.
- The stated `cfg_ack` edge holds on release 1.3's layout: its crossings
  leave 979 ps of the `cfg_clk` period at SS (`make crossing-delays`,
  seen failing with a 3 ns period). In the grade the bound alone keeps it.
- Interface and integration notes: the `cfg_ack` edge counted from the
  edge that samples `cfg_req`, `cfg_rdata` at power-up, loads and drops at
  a core reset, requests and batches held through a register port reset,
  CANDIDATES, the first edge of IDLE, the cost of a batch with fine-culled
  candidates and the condition of the 32-survivor capacity.
- The shift-mode clock window of release 2.1, measured on its final
  layout: `cfg_clk` from 30 ps before to 8 ps after `core_clk` at FF
  (integration notes, section 13).
- Power work list of release 2.0 (run record "Power work list of release
  2.0"): power by kind and unit (`make power-split`), enabled shares of every
  macro and gate on the workload (`make enable-shares`), registers behind a
  gate by unit (`make gate-shares`), load, stream and idle parts (`make
  power-parts`), and each change with its saving, timing cost and area.
- Specification section 16 (power account before and after, the macro
  gates and their enables, resets, blocks never gated, the macro model with
  a gated clock, tree and floorplan, load, stream and idle), and the review
  findings R17 to R21 with their cover.
- RTL revision 3: a gate on each macro; every locked case passes unchanged
  and regenerates byte for byte; coverage 100% of lines and branches and
  every drawn mutant caught; the added case `reset_load` loads new table
  words during register port resets and reads them back through samples,
  and catches the planted fault `flushed_sram_gate` that every locked run
  misses.
- Flow: each gate placed beside its macro's clock pin and hung on the tree
  at the arrival that keeps the macro's pin where release 2.0 had it; the
  gate enables timed by the gates' own checks in both modes; the global
  route stage routes again in full after its repair.
- First full pass to SIGNOFF PASS with the record renewed, every own check
  and the energy goal (run record "First full pass of release 2.1"), and
  release 2.1 (run record "Release 2.1"): the release run in a fresh clone,
  the release bars, the GDS digest and the twenty further DRC draws.
- `make release20` rebuilt release 2.0 from its commit, GDS digest held
  (run record "Release 2.0 rebuilt from its commit").
- Review findings on release 2.0: run record "Release 2.0" names its home
  folder by what it was; the layout picture labels each macro by its bank;
  specification section 16.6 says what fills the congested south-west and
  measures what OCC1's gate adds there; the worst path of each class after
  the change is in run record "First full pass of release 2.1".

Open, and known weaknesses:
- The interface statements added after release 2.1 (the `cfg_ack`
  edge at every phase, `cfg_rdata` at power-up, loads and requests across
  the resets, the first edge of IDLE, batches of fine-culled candidates)
  describe the block as it is; no bench run was added for them, and the
  bench ran only in CI after they were written.
- The shift-mode window was measured on releases 1.2 and 2.1 only; release
  1.3 keeps release 1.2's cells and tree but its figure was not taken, and
  release 2.0's was not taken.
- DRC windows: the default draw and the twenty further draws cover 271 of
  the 361 windows of release 2.1's layout, all with 0 markers beyond the
  stock rules; of the 90 never drawn, 54 overlap an SRAM, 12 lie on the
  die's edge, 14 both and 10 elsewhere, and only the router's own check ran
  there.
- The release run's first `--release` stopped on the command's own launch
  script ("Text file busy"); the second, on the same build, passed.
- Every power and energy figure is an estimate: the limits' assumed 18.0 mW
  is 40% of the workload power, and the macros' own power rests on their
  typical-only view.
- The workload's opening table load is 2,604 of its 6,235 cycles; the
  stream alone is 0.641 nJ a sample.
- The bench offers no load while `cfg_rst_n` is low, so `reset_load` puts
  only the first word after each register port reset into the flush; its
  own resets cut 3 of its 12 sections, so 66 of its 81 samples are checked.
- The project's tree check and sign-off's clocks check disagree on the
  port-path registers (11.2 against 20.0 ps at SS), not traced; both are
  within 35 ps.
- Setup keeps +5.5 ps at SS, in a hash product; the hash products close by
  sizing and threshold alone.
- The spread is met at 36.0 ps only through the ECO stage's trim of 706
  clock buffers (51.8 ps before it).
- Sign-off times the scan input's unconditional setup arc in func at
  833 ps; the scan ports keep release 1.3's heights.
- SRAM timing and IR drop rest on the typical-only view and are estimates.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the bench,
coverage and mutants through `signoff`, the latency and four-state checks,
the flow through placement, the floorplan (with the pin and outline items),
Vt and scan-shift checks, and `signoff run --early` on the placed database,
with the COUNT_HOLD mutants. It took 12 minutes on the machine of the
release runs and 23 minutes on the slower one of run record "Register port
crossings of releases 1.3 and 2.1".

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
| `make release20` | release 2.0 rebuilt from `84a1537` and its GDS digest checked (about 70 minutes; run it beside no other detailed route) |
| `make power-split` | sign-off's workload power by kind and by unit, with macro and register clock pins apart |
| `make power-parts` | the workload's energy in its table load and its stream, and the idle power, from the project's own runs on the final netlist and parasitics at TT |
| `make enable-shares`, `make gate-shares`, `make gate-enables` | enabled cycles of every macro and clock gate on the workload; registers behind a gate by unit; slack of each SRAM gate's enable at placement, after the tree and on the final layout |
| `make path-classes` | the worst setup and hold path of each class of path on the final layout |
| `make crossing-delays`, `make crossing-delays-fail` | release 1.3's register port crossings against the stated `cfg_ack` edge, after `make release13`; the same with a 3 ns `cfg_clk` period, which must fail |
| `flow/drc_seeds.sh`, `flow/drc_missing.py` | sign-off's DRC on further draws of windows; where the windows never drawn lie |
| `signoff run signoff/hge_1g2.toml --release` | the release bars on a finished build, the planted faults included |
| `make bench-one TEST=workload` | one bench run in Verilator |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

Tools needed: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, git
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Detailed
routing needs about 26 GB of memory at 8 threads, so `make signoff`,
`make release13` and `make release20` run outside CI, one at a time.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, verification, design review |
| rtl/ | SystemVerilog, one module per file (revision 3) |
| tb/ | top-level bench and the macro and clock-gate models |
| model/ | reference model, case generator, queue model |
| tests/ | generated bench cases, latency, scan, four-state and power benches, fault builds |
| constraints/ | SDC of the func and shift modes, and release 1.3's pin table |
| designs/ | design description of the grade |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, and own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, layout pictures and recorded figures |
