# Amaranth-HGE

Amaranth-HGE is an occupancy-gated hash-grid encoder for radiance-field
rendering. It takes four candidate samples per cycle, drops those whose cell
is empty in a two-level occupancy grid, and for each survivor looks up eight
levels of a hash-encoded feature grid and emits 16 BF16 features. The block
`hge` is hardened flat on ASAP7 at 1.0 GHz with ten `fakeram_256x64` macros.

![routed layout](runs/hge_final.png)

## Status

The block is **not signed off**. It has been built at full size from RTL to
GDS and through the whole sign-off run; hold misses remain (see below).
Figures come from the run record "First complete sign-off run" (runs/), on the
layout built by the stages of commit `55042ef` (the RTL is unchanged since
`f6e16e8`). The stages after placement were run one by one, not yet by a
clean `make signoff`, and the clock-tree script was edited after its stage
ran, so a clean rebuild may differ slightly. Figures that rest on the SRAM's typical-only timing
view or its assumed 1.5 mW are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz | 1.0 GHz | sign-off, period_ns |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +55.3 ps (func) | sign-off, slack |
| Hold at SS and FF, both modes | >= 0 | **-174.1 ps** (shift, SS); -7.9 ps (func, SS) | sign-off, slack |
| Peak throughput | <= 8 cycles/sample | 8.00 | bench test=peak |
| Sustained workload | <= 11 cycles/sample | 9.05 | bench test=workload |
| Utilization | 48% at the frozen outline | 45.6% (outline not frozen) | sign-off, placement |
| Aspect | <= 1.25:1 | 1.00:1 | flow/check_floorplan.tcl |
| SLVT share | <= 35% of cells | 17.4% | flow/check_vt.tcl |
| Signal layers | M1 to M7 | M2 to M7 | sign-off, routing |
| Static IR drop | <= 2% per rail | 0.74% (estimate) | sign-off, ir |
| Gather round trip | <= 5 cycles | 3 | tests/latency/run.sh |
| Merge | 1 cycle | 1 | tests/latency/run.sh |
| DRC, LVS | clean | 0 markers beyond stock rules; LVS clean | sign-off, drc and lvs |
| Placed cells | about 50,000 (plan) | 59,518 | sign-off, placement |

## Closed and open

Closed:
- Specification, interface, verification plan and design review (doc/).
- Bit-exact reference model and the eleven bench cases (model/, tests/cases/).
- RTL of every unit at full size, GROUPS = 8 (rtl/).
- Self-checking bench; coverage 100% of lines and branches; all 50 drawn
  mutants caught.
- Flow from RTL to GDS at 1.0 GHz: synthesis, floorplan, power grid, scan
  swap and stitching (16 chains), placement, clock trees, routing with no
  overflow and no router violation, fill, a scripted ECO stage, GDS.
- Sign-off checks that pass: equivalence, RTL against netlist, gate-level
  simulation, crossings, structure, DRC, LVS, routing, grid, IR drop, power,
  clocks, electrical, constraints and exceptions.
- The project's own checks: floorplan and scan targets, SLVT share, gather
  round trip and merge, scan shift through all 16 chains, four-state reset
  simulation, each seen failing on a bad input.

Open (signoff/pending lists each miss with its figure):
- Hold: 108 shift-mode endpoints on the register port crossings (worst
  -174.1 ps at SS), because `cfg_clk` arrives about 170 ps before `core_clk`
  and the flow's repair sees no hold check on the crossings; one functional
  endpoint at each corner (worst -7.9 ps). An ECO attempt did not converge
  in routing (run record "Shift-mode hold ECO, stopped"); the fix belongs in the
  clock-tree stage.
- The clock tree has 152 ps of skew at SS, which drew about 8,200 hold
  buffers.
- The cell count is 20% above the plan, mostly hold buffers behind the
  clock tree's skew; GROUPS = 5 would come nearer (specification, section 11).
- RTL freeze and the outline that gives 48% on the final layout.
- `runs/signoff.csv` is recorded only by a full run with `--record`.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the bench,
coverage and mutants through `signoff`, the latency and four-state checks,
the flow through placement, the floorplan, Vt and scan-shift checks, and
`signoff run --early` on the placed database. It takes about 10 minutes.

| Command | Result |
|---|---|
| `make place` | synthesis to placement, databases in build/flow/ |
| `make final` | clock trees, routing, ECO and GDS (about 2 hours) |
| `make signoff` | the whole flow, `signoff run signoff/hge.toml`, then the own checks on the final layout |
| `make bench-one TEST=workload` | one bench run in Verilator |
| `python3 model/make_cases.py` | regenerates tests/cases/ |
| `python3 model/test_model.py` | the model's own checks |

Tools needed: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, verification, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench and the macro and clock-gate models |
| model/ | reference model, case generator, queue model |
| tests/ | generated bench cases, latency, scan and four-state benches |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, and own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and run records |
