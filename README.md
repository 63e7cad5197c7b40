# Amaranth-HGE

Amaranth-HGE is an occupancy-gated hash-grid encoder for radiance-field
rendering. It takes four candidate samples per cycle, drops those whose cell
is empty in a two-level occupancy grid, and for each survivor looks up eight
levels of a hash-encoded feature grid and emits 16 BF16 features. The block
`hge` is hardened flat on ASAP7 at 1.0 GHz with ten `fakeram_256x64` macros.

![routed layout](runs/hge_final.png)

## Status

Release 1.3 is commit `a4bb958`. It adds CONTROL.COUNT_HOLD (interface,
sections 6.1, 6.3 and 7) as a metal-only ECO on the layout of release 1.2:
14 spare cells of one cluster are connected in place of their ties, no cell
is added, removed, moved or resized, and only the 32 nets whose pins change
and one neighbour that the router moved have new wires. `make signoff`, run
in a fresh clone of `a4bb958` with an empty build and an empty HOME and kept
on that commit from start to end (2 hours 58 minutes), rebuilt release 1.2
from its commit (which rebuilt release 1.1), both GDS files equal to their
releases' but for time stamps, made the ECO and ran the command: SIGNOFF
PASS with 31 checks, the record and the frozen check against the release
1.2 database (placement, base layers and every layer from V5 up kept)
among them. Every one of the project's own checks passed. `signoff run
signoff/hge.toml --release` on that build gave SIGNOFF PASS with all nine
planted faults caught. The block is **signed off** by that release run (run
record "Release 1.3"). The record had been renewed and `--release` passed on
a trial build of the same scripts first (run record "CONTROL.COUNT_HOLD as a
metal-only ECO on 1.2"), whose GDS equals the release's. `bash .ci/run`
passed on a clean clone of `18d084b` with an empty HOME in 12.4 minutes.
Commits after `a4bb958` change documents, records and two analysis scripts
for the DRC windows; no stage of `make signoff` reads them.

Releases are named by commit, and each builds from its own checkout with
`make signoff`: release 1.3 is commit `a4bb958` (run record "Release 1.3"),
release 1.2 is commit `6bbf917` (run record "Release 1.2"),
release 1.1 is commit `91ad74f` (run record "Release 1.1") and release 1.0
is commit `c0c55d5` (run record "Release 1.0"). Figures that rest on the
SRAM's typical-only timing view or its assumed power are estimates. The
figures below come from the release build of release 1.3 and the trial
build, whose GDS is the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz | 1.0 GHz | sign-off, period_ns |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +31.1 ps (func) | sign-off, slack |
| Hold at SS and FF, both modes | >= 0 | +3.0 ps at FF (a scan input); +14.3 ps at SS; SRAM inputs +3.7 ps at FF beyond a 10 ps margin (estimate) | sign-off, slack; flow/pins.tcl |
| SRAM hold margin | 10 ps beyond the view's figure, SS and FF | requirement grows by 10.0 ps at all 740 inputs | flow/pins.tcl |
| core_clk register arrival spread at SS | <= 50 ps (release 1.1's target) | 44.2 ps (299.7 to 343.9 ps) | make clock-spread |
| core_clk mean insertion delay at SS | <= 325.3 ps (release 1.1's target) | 315.5 ps | make clock-spread |
| Hold cells | <= 2,350 (release 1.1's target) | 2,110 | make hold-sinks |
| Peak throughput | <= 8 cycles/sample | 8.00; 8.00 with CULL_BYPASS on the workload's grid | bench test=peak, bypass rate run |
| Sustained workload | <= 11 cycles/sample | 9.05 | bench test=workload |
| Utilization | 48% at the frozen outline | 46.2% | flow/check_floorplan.tcl |
| Outline | die 187.92 x 185.76 um, kept by the ECO | 34,908.0 um2 | sign-off, goals and frozen |
| Aspect | <= 1.25:1 | 1.012:1 | flow/check_floorplan.tcl |
| SLVT share | <= 35% of cells | 19.1% | flow/check_vt.tcl |
| Signal layers | M1 to M7 | M2 to M7 | sign-off, routing |
| Gather round trip | <= 5 cycles | 3 | tests/latency/run.sh |
| Merge | 1 cycle | 1 | tests/latency/run.sh |
| DRC, LVS | clean | 0 markers beyond stock rules; LVS clean | sign-off, drc and lvs |
| Metal-only ECO against release 1.2 | no cell added, removed, moved or resized; upper layers kept | 0, 0, 0, 0; 33 nets rerouted; M1 to M4 and V1 to V3 changed, and M5 and V4 on one net | sign-off, frozen |
| Spare cells | about 1% of cells, every region within about 30 um | 575 cells in 25 clusters, 561 free after this fix | make spare-map |
| Placed cells | about 50,000 (plan) | 54,182 (575 of them spare) | sign-off, placement |

The table below sets release 1.2 beside release 1.3.
None of the locked limits and none of release 1.1's own targets is broken.

| Figure | 1.2 (`6bbf917`) | 1.3 (`a4bb958`) |
|---|---|---|
| Setup, func SS | +31.2 ps | +31.1 ps |
| Hold, SS | +14.3 ps | +14.3 ps |
| Hold, FF | +3.0 ps | +3.0 ps |
| Worst SRAM input hold at FF | +3.7 ps beyond a 10 ps margin | +3.7 ps beyond a 10 ps margin |
| core_clk arrival spread, SS | 44.2 ps | 44.2 ps |
| core_clk mean insertion delay, SS | 315.5 ps | 315.5 ps |
| Hold cells | 2,110 | 2,110 |
| Placed cells | 54,182 | 54,182 |
| Spare cells free | 575 | 561 |
| Utilization of the frozen core | 46.2% | 46.2% |
| Power at TT, workload | 55.57 mW | 55.58 mW |
| Nets rerouted against the base | 35,669 (against 1.1) | 33 (against 1.2) |
| Masks changed | every metal and via layer of the signal route | M1 to M4 and V1 to V3; M5 and V4 on one net |

## Closed and open

Closed:
- Specification, interface, integration notes, verification plan and design
  review (doc/). COUNT_HOLD is in the interface (register map, section 6.3
  and the ordering table), the specification (sections 2.8 and 13) and the
  integration notes (section 11).
- Bit-exact reference model, the eleven locked bench cases (regenerated
  unchanged, `signoff lock` passes) and the project's cases: `control`,
  `bypass/peak`, and for COUNT_HOLD `hold` (held frames, counting again
  from the first event after the clear, a write between two events of each
  counter) and `hold_reset` (core and register port resets while held).
- RTL of every unit at full size, GROUPS = 8 (rtl/); the change of release
  1.3 is recorded against release 1.2's RTL in eco/count_hold.patch, which
  `make eco-rtl` applies and compares with rtl/.
- Self-checking bench; coverage 100% of lines and branches; every drawn
  mutant caught, and `make hold-mutants` catches 9 of 9 mutants of the new
  lines (sign-off's draws fall in none of them) and fails on a mutated RTL.
- Flow from RTL to GDS at 1.0 GHz, one script per stage under make, and for
  release 1.3 the metal-only ECO stages: the base rebuilt from `6bbf917`,
  the patch from a recipe checked by signatures, the spares rewired, the
  changed nets routed on M1 to M4 with every other net held, and the
  router's rule check on the spliced database against the base's.
- Release 1.2's GDS digest is recorded (runs/release_1.2_gds.sha256), and
  the rebuilt base matches it.
- The two endpoints that each ECO put under the clock-crossing exceptions
  are named (`make excepted-endpoints`): `regs.cull_bypass_reg/D` (release
  1.2) and `spare_4_sdfh_0/D`, the COUNT_HOLD flop (release 1.3), each in
  both modes; both take the register port's write data, which the handshake
  holds (run record "CONTROL.COUNT_HOLD as a metal-only ECO on 1.2").
- The project's own checks, each seen failing on a bad input, run by `make
  signoff` after the command: floorplan and scan targets, SLVT share, gather
  round trip and merge, scan shift through all 16 chains, the four-state
  reset simulation, the bypass rate run, the COUNT_HOLD runs and mutants,
  and both base GDS digests.

Open, and known weaknesses (signoff/pending is empty):
- M5 and V4 change on one net: bit 1 of the read data (`_42560_`) ran on M5
  from the read select to its register, and the register's input now comes
  from the new select, so that wire goes. Every other change is on M1 to M4.
- The router does not keep a new wire at the corner spacing of a held
  special wire, so the route stage runs in rounds and leaves the neighbours
  that a corner marker names unheld; the trial took three rounds and moved
  one neighbour (`net5471`). DRT-1231 did not arise; its cause in release
  1.2's ECO was not found.
- The change request asked that a core reset still clear the counters; in
  this block only the register port reset ever has (interface, section 5.1,
  and the locked cases), and release 1.3 keeps that (specification, 2.8).
- The patch's signatures are random simulation. The first recipe's read
  decode passed them and failed sign-off's equivalence check; the second,
  focused set of patterns catches it, and equivalence proves the final one.
- The COUNT_HOLD and bypass runs are extra benches, which sign-off leaves out
  at a release; `make own-checks` runs them. Counts after a write of
  COUNT_HOLD with events in flight are masked, since the interface leaves
  those events free. No case can show whether a batch mixes the old and new
  CULL_BYPASS across lanes.
- Hold at the SRAM inputs is +3.7 ps at FF beyond the 10 ps margin, so it
  rests on the macro's typical-only hold figure (specification, section 10);
  every figure through an SRAM is an estimate.
- DRC windows: the default draw and the twenty further draws cover 273 of
  the 361 windows on the release 1.3 layout, all with 0 markers beyond the stock
  rules; 66 of the 88 never drawn overlap an SRAM and 28 lie on the die's
  edge (16 both).
- The cell count is 54,182 (575 of them spare) against the planned 50,000.
- Detailed routing needs about 26 GB, and the base rebuild routes twice, so
  `make signoff` runs outside CI.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the bench,
coverage and mutants through `signoff`, the latency and four-state checks,
the flow through placement, the floorplan, Vt and scan-shift checks, and
`signoff run --early` on the placed database, with the COUNT_HOLD mutants.
It takes about 15 minutes.

| Command | Result |
|---|---|
| `make place` | synthesis of the current RTL to placement, databases in build/flow/ |
| `make base` | release 1.2 rebuilt from commit `6bbf917` in build/base/, which rebuilds release 1.1 from `91ad74f` inside it (about 2 hours) |
| `make final` | the base, then the metal-only ECO: recipe check, rewire, route of the changed nets, timing and GDS (15 minutes after the base) |
| `make signoff` | the RTL patch check, the final layout and the hand-off views, `signoff run signoff/hge.toml`, then the own checks |
| `make eco-rtl`, `make base-check` | the recorded RTL change applied to release 1.2's RTL equals rtl/; the rebuilt bases' GDS equal releases 1.2 and 1.1 but for time stamps |
| `make hold-mutants`, `make excepted-endpoints` | mutants of the COUNT_HOLD lines against the bench; the endpoints under the clock-crossing exceptions |
| `make views` | GDS, LEF, netlist, Liberty at SS and FF, SPEF and SDC in build/views/ |
| `make spare-map` | the spare cell clusters and how far each unit's cells are from one |
| `make hold-sinks`, `make hold-numbers`, `make scan-hold` | what the hold cells feed, the hold buffers by insertion number, and the clock arrivals at the scan inputs behind them |
| `make clock-spread`, `make scan-margin` | register arrivals by clock gate, and the tree stage's hold estimate against extraction at every register input |
| `flow/drc_seeds.sh`, `flow/drc_missing.py` | sign-off's DRC on further draws of windows; where the windows never drawn lie |
| `signoff run signoff/hge.toml --release` | the release bars on a finished build, the planted faults included |
| `make bench-one TEST=workload` | one bench run in Verilator |
| `python3 model/make_cases.py` | regenerates tests/cases/ |
| `python3 model/test_model.py` | the model's own checks |

Tools needed: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, git
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Detailed
routing needs about 26 GB of memory at 8 threads, and the base rebuild
routes twice (release 1.1 and release 1.2's ECO).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, verification, design review |
| rtl/ | SystemVerilog, one module per file |
| eco/ | the RTL changes of releases 1.2 and 1.3 and the recipe of the 1.3 patch |
| tb/ | top-level bench and the macro and clock-gate models |
| model/ | reference model, case generator, queue model |
| tests/ | generated bench cases, latency, scan and four-state benches, fault builds |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, and own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, layout picture and recorded figures |
