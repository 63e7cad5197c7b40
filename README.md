# Amaranth-HGE

Amaranth-HGE is an occupancy-gated hash-grid encoder for radiance-field
rendering. It takes four candidate samples per cycle, drops those whose cell
is empty in a two-level occupancy grid, and for each survivor looks up eight
levels of a hash-encoded feature grid and emits 16 BF16 features. The block
`hge` is hardened flat on ASAP7 at 1.0 GHz with ten `fakeram_256x64` macros.

![routed layout](runs/hge_final.png)

## Status

Release 1.2 is commit `6bbf917`. It adds the CONTROL register with
CULL_BYPASS (interface, sections 3.1, 6.1 and 7) as an ECO on the final
layout of release 1.1, with 575 spare cells for later metal-only fixes.
`make signoff`, run in a fresh clone of `6bbf917` with an empty build and
an empty HOME and kept on that commit from start to end, rebuilt release
1.1 from its commit (its GDS equal to release 1.1's but for time stamps),
made the ECO, and ran the command: 30 checks passed, the frozen check
against the release 1.1 database and equiv of the patch among them, and one
failed, the record, which still held release 1.1's figures (excepted
endpoints 348 against 346). Every one of the project's own checks passed.
`signoff run signoff/hge.toml --record` then renewed runs/signoff.csv from
that build, and `signoff run signoff/hge.toml --release` on the same build
gave SIGNOFF PASS with all nine planted faults caught, after the SLVT
fault's build was made to leave the dont_touch spare gates alone (the
script of commit `819771c`, taken alone into the release clone). The block is **signed
off** by that release run (run record "Release 1.2" in runs/). The figures below
come from that build. Later commits add analysis targets and scripts (the
ECO picture, the power split), fix the SLVT fault's script, and change
documents and records; no stage of `make signoff` reads them.

Releases are named by commit, and each builds from its own checkout with
`make signoff`: release 1.1 is commit `91ad74f` (run record "Release 1.1")
and release 1.0 is commit `c0c55d5` (run record "Release 1.0"). `make base`
rebuilds release 1.1 from `91ad74f` in a tree of its own for the ECO. Figures
that rest on the SRAM's typical-only timing view or its assumed power are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz | 1.0 GHz | sign-off, period_ns |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +31.2 ps (func) | sign-off, slack |
| Hold at SS and FF, both modes | >= 0 | +3.0 ps at FF (a scan input); +14.3 ps at SS; SRAM inputs +3.7 ps at FF beyond a 10 ps margin (estimate) | sign-off, slack; flow/pins.tcl |
| SRAM hold margin | 10 ps beyond the view's figure, SS and FF | requirement grows by 10.0 ps at all 740 inputs | flow/pins.tcl |
| core_clk register arrival spread at SS | <= 50 ps (release 1.1's target) | 44.2 ps (299.7 to 343.9 ps) | flow/pins.tcl |
| core_clk mean insertion delay at SS | <= 325.3 ps (release 1.1's target) | 315.5 ps | flow/pins.tcl |
| Hold cells | <= 2,350 (release 1.1's target) | 2,110 | make hold-sinks |
| Peak throughput | <= 8 cycles/sample | 8.00; 8.00 with CULL_BYPASS on the workload's grid | bench test=peak, bypass rate run |
| Sustained workload | <= 11 cycles/sample | 9.05 | bench test=workload |
| Utilization | 48% at the frozen outline | 46.2% | sign-off, placement; flow/check_floorplan.tcl |
| Outline | die 187.92 x 185.76 um, kept by the ECO | 34,908.0 um2 | sign-off, goals and frozen |
| Aspect | <= 1.25:1 | 1.012:1 | flow/check_floorplan.tcl |
| SLVT share | <= 35% of cells | 19.1% | flow/check_vt.tcl |
| Signal layers | M1 to M7 | M2 to M7 | sign-off, routing |
| Static IR drop | <= 2% per rail | 0.73% VDD (estimate) | sign-off, ir |
| Gather round trip | <= 5 cycles | 3 | tests/latency/run.sh |
| Merge | 1 cycle | 1 | tests/latency/run.sh |
| DRC, LVS | clean | 0 markers beyond stock rules; LVS clean | sign-off, drc and lvs |
| ECO against release 1.1 | ports, pins, pin order, outline, placement and clock tree kept | 634 cells added, 0 removed, 0 moved, 5 resized (threshold swaps); 35,669 nets routed again | sign-off, frozen |
| Spare cells | about 1% of cells, every region within about 30 um | 575 cells (1.1%) in 25 clusters; every cell within 28.6 um of one | make spare-map |
| Placed cells | about 50,000 (plan) | 54,182: 53,548 of release 1.1, 59 of the patch, 575 spare | sign-off, placement |

The table below sets release 1.2 beside release 1.1. None of the locked
limits and none of release 1.1's own targets is broken by the ECO.

| Figure | 1.1 (`91ad74f`) | 1.2 (`6bbf917`) |
|---|---|---|
| Setup, func SS | +31.1 ps | +31.2 ps |
| Hold, SS | +11.8 ps | +14.3 ps |
| Hold, FF | +3.0 ps | +3.0 ps |
| Worst SRAM input hold at FF | +3.7 ps beyond a 10 ps margin | +3.7 ps beyond a 10 ps margin |
| core_clk arrival spread, SS | 44.2 ps | 44.2 ps |
| core_clk mean insertion delay, SS | 314.5 ps | 315.5 ps |
| Hold cells | 2,110 | 2,110 |
| Placed cells, spares apart | 53,548 | 53,607 |
| Utilization of the frozen core | 46.0% | 46.2% |
| Power at TT, workload | 55.58 mW | 55.57 mW |

## Closed and open

Closed:
- Specification, interface, integration notes, verification plan and design
  review (doc/). Release 1.2 adds CONTROL.CULL_BYPASS to the interface
  (register map, cull rule and ordering table), the specification (sections
  2.2, 2.8 and 12) and the integration notes (section 10).
- Bit-exact reference model, the eleven locked bench cases (regenerated
  unchanged) and two new cases: `control` (bypass on over the workload's
  grid, off again after a drain, eight writes while batches wait in the
  cull, core and register port resets) and `bypass/peak` (every candidate
  kept at 8.00 cycles a sample).
- RTL of every unit at full size, GROUPS = 8 (rtl/), frozen at release 1.1
  and changed for release 1.2 by the patch in eco/, which `make eco-rtl`
  applies to the frozen RTL and compares with rtl/.
- Self-checking bench; coverage 100% of lines and branches; every drawn
  mutant caught; both in CI.
- Nine faults special to this design, each planted by sign-off in a copy of
  the project and caught (verification, section 4); the two of the register
  block are rebased onto the new RTL.
- Flow from RTL to GDS at 1.0 GHz, one script per stage under make, and for
  release 1.2 the ECO stages: the base rebuilt from `91ad74f`, the patch
  found by random-pattern signatures (selects beside nine registers, four
  new scan flops on their neighbours' clock leaves and chains), 575 spare
  cells in 25 clusters, repair and routing with every base cell locked,
  threshold trims and GDS. `make base-check` shows the rebuilt base's GDS
  equal to release 1.1's but for time stamps.
- Sign-off of the ECO layout with a `[frozen]` table against the release
  1.1 database (ports, pins, pin order, outline, placement and clock tree,
  each exception named), equiv proving the patch against the new RTL's
  netlist, and rtl against the new RTL.
- Hold cells traced: the tree stage of release 1.1 printed 1,585 insertions
  and left 1,965, because the resizer's printed count restarts at zero when
  it takes back an insertion (`make hold-numbers`, run record "Release
  1.2").
- Hand-off views built by `make signoff` and `make views`, never committed,
  and the integration notes; the LEF equals release 1.1's.
- The project's own checks, each seen failing on a bad input, run by `make
  signoff` after the command: floorplan and scan targets, SLVT share, gather
  round trip and merge, scan shift through all 16 chains, the four-state
  reset simulation, the bypass rate run and the base's GDS digest.

Open, and known weaknesses (signoff/pending is empty):
- The ECO's route lays every signal net again along its global route
  (35,669 nets changed their wires), not only the nets whose pins changed.
  With the base wires kept, detailed routing stopped twice with DRT-1231 at
  scan inputs of nets that the patch never touched, and the cause in the
  router was not found (run record "CONTROL.CULL_BYPASS as an ECO on release
  1.1"). Clock nets keep their wires, and sign-off's worst setup and hold
  moved by at most 2.5 ps.
- `make signoff`'s own run of the command failed one item, the record: it
  compared the ECO layout with the figures of release 1.1 (excepted
  endpoints 348 against 346), since the record was not renewed before the
  release run. Every other check passed. The record was then renewed from
  this build with `--record`, and `--release` passed on it. The first
  `--release` run failed because the SLVT fault's build stopped at a
  dont_touch spare gate; the fixed script came from a later commit.
- The bypass rate run is an extra bench, which sign-off leaves out at a
  release; `make own-checks` runs it. No case can show whether a batch mixes
  the old and new CULL_BYPASS across lanes, since a write's outcome is exact
  only for batches that cull alike under both values.
- Hold at the SRAM inputs is +3.7 ps at FF beyond the 10 ps margin, so it
  rests on the macro's typical-only hold figure of 50 ps (specification,
  section 10).
- The tree stage balances the clock on estimated wires, and one group landed
  16.6 ps off its estimate once routed; the ECO stage's threshold swaps on
  clock buffers bring it within 45 ps. Cloning gates by region was not tried.
- The cell count is 54,182 (53,607 without the spare cells) against the
  planned 50,000 (specification, section 11).
- Every figure through an SRAM rests on the macro's typical-only view and its
  assumed power, so timing at the SRAM pins, power and IR drop are estimates.
  Sign-off adds the 1.5 mW of each SRAM to its Liberty power, which counts
  more than the 1.5 mW of the IR-drop target.
- DRC windows: sign-off's default draw covers 73 of the 361 windows on the
  ECO layout. The twenty further draws of release 1.1 (270 windows) were not
  repeated on it.
- Detailed routing needs about 26 GB and an hour at 8 threads, and `make
  signoff` routes twice, so it runs outside CI.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the bench,
coverage and mutants through `signoff`, the latency and four-state checks,
the flow through placement, the floorplan, Vt and scan-shift checks, and
`signoff run --early` on the placed database. It takes about 10 minutes.

| Command | Result |
|---|---|
| `make place` | synthesis of the current RTL to placement, databases in build/flow/ |
| `make base` | release 1.1 rebuilt from commit `91ad74f` in build/base/ (about 70 minutes) |
| `make final` | the base, then the ECO: patch, spare cells, repair and routing, threshold trims and GDS (about 2 hours from an empty build) |
| `make signoff` | the RTL patch check, the final layout and the hand-off views, `signoff run signoff/hge.toml`, then the own checks (2 hours 21 minutes for release 1.2) |
| `make eco-rtl`, `make base-check` | the recorded RTL change applied to the frozen RTL equals rtl/; the rebuilt base's GDS equals release 1.1's but for time stamps |
| `make views` | GDS, LEF, netlist, Liberty at SS and FF, SPEF and SDC in build/views/ |
| `make spare-map` | the spare cell clusters and how far each unit's cells are from one |
| `make hold-sinks`, `make hold-numbers`, `make scan-hold` | what the hold cells feed, the hold buffers by insertion number, and the clock arrivals at the scan inputs behind them |
| `make clock-spread`, `make scan-margin` | register arrivals by clock gate, and the tree stage's hold estimate against extraction at every register input |
| `flow/drc_seeds.sh` | sign-off's DRC on further draws of windows |
| `signoff run signoff/hge.toml --release` | the release bars on a finished build, the planted faults included |
| `make bench-one TEST=workload` | one bench run in Verilator |
| `python3 model/make_cases.py` | regenerates tests/cases/ |
| `python3 model/test_model.py` | the model's own checks |

Tools needed: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, git
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Detailed
routing needs about 26 GB of memory at 8 threads, and `make signoff` routes
twice (the base and the ECO).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, verification, design review |
| rtl/ | SystemVerilog, one module per file |
| eco/ | the RTL change of release 1.2 against the frozen RTL |
| tb/ | top-level bench and the macro and clock-gate models |
| model/ | reference model, case generator, queue model |
| tests/ | generated bench cases, latency, scan and four-state benches, fault builds |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, and own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, layout picture and recorded figures |
