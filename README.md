# Amaranth-HGE

Amaranth-HGE is an occupancy-gated hash-grid encoder for radiance-field
rendering. It takes four candidate samples per cycle, drops those whose cell
is empty in a two-level occupancy grid, and for each survivor looks up eight
levels of a hash-encoded feature grid and emits 16 BF16 features. The block
`hge` is hardened flat on ASAP7 at 1.0 GHz with ten `fakeram_256x64` macros.

![routed layout](runs/hge_final.png)

## Status

The block is **signed off**: `make signoff`, run from an empty build, gave
SIGNOFF PASS and every one of the project's own checks passed (run record
"Clean rebuild to sign-off" in runs/). The layout was built by the stages of
commit `acd4ed8`; the stages before the ECO were built at `e338366`, whose
inputs to them are the same. Figures that rest on the SRAM's typical-only
timing view or its assumed 1.5 mW are estimates. The lock check was not
applicable in the folder of that run; `signoff lock` in the project's
checkout passes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz | 1.0 GHz | sign-off, period_ns |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +16.6 ps (func) | sign-off, slack |
| Hold at SS and FF, both modes | >= 0 | +3.5 ps (FF, both modes); +13.9 ps at SS | sign-off, slack |
| Peak throughput | <= 8 cycles/sample | 8.00 | bench test=peak |
| Sustained workload | <= 11 cycles/sample | 9.05 | bench test=workload |
| Utilization | 48% at the frozen outline | 47.5% | sign-off, placement; flow/check_floorplan.tcl |
| Aspect | <= 1.25:1 | 1.012:1 | flow/check_floorplan.tcl |
| SLVT share | <= 35% of cells | 17.1% | flow/check_vt.tcl |
| Signal layers | M1 to M7 | M2 to M7 | sign-off, routing |
| Static IR drop | <= 2% per rail | 0.77% (estimate) | sign-off, ir |
| Gather round trip | <= 5 cycles | 3 | tests/latency/run.sh |
| Merge | 1 cycle | 1 | tests/latency/run.sh |
| DRC, LVS | clean | 0 markers beyond stock rules; LVS clean | sign-off, drc and lvs |
| Placed cells | about 50,000 (plan) | 60,603, of which 8,902 hold buffers | sign-off, placement |

The RTL is frozen as of commit `f6e16e8`. The outline was fixed at the
freeze from the final area of the first sign-off run (15,731.5 um2): core
183.60 x 181.44 um, die 187.92 x 185.76 um (34,908.0 um2), aspect 1.012:1
(specification, section 8). The design has one level, so sign-off's timing
is already flat timing.

## Closed and open

Closed:
- Specification, interface, integration notes, verification plan and design
  review (doc/).
- Bit-exact reference model and the eleven bench cases (model/, tests/cases/).
- RTL of every unit at full size, GROUPS = 8 (rtl/), frozen.
- Self-checking bench; coverage 100% of lines and branches; all 50 drawn
  mutants caught; both in CI.
- Flow from RTL to GDS at 1.0 GHz, one script per stage under make:
  synthesis, floorplan, power grid, scan swap and stitching (16 chains),
  placement, clock trees with the `cfg_clk` tree delayed to `core_clk`'s
  arrival, routing with no overflow and no router violation, fill, an ECO
  stage of threshold swaps on the routed database, GDS, and hand-off views
  (`make views`).
- The project's own checks, each seen failing on a bad input, run by
  `make signoff` after the command: floorplan and scan targets (utilization,
  aspect, keep-outs, pin sides, macro orientation, chains, layers), SLVT
  share, gather round trip and merge, scan shift through all 16 chains, and
  the four-state reset simulation. The SDC sets no clock slew limit, so no
  clock-pin slew script is needed.

Open, and known weaknesses (signoff/pending is empty):
- Margins are thin: +16.6 ps of setup at SS and +3.5 ps of hold at FF. The
  flow adds its own margins (specification, section 10), and the ECO stage
  mends the last few ps by threshold swaps on the routed database,
  including two SRAM clock buffers made faster.
- About 8,900 hold buffers. In the tree trial (run record "Clock tree
  trials") two thirds of the hold-buffer chains ended at scan inputs, between
  flip-flops of different clock gates. Ordering each chain by clock gate
  after the tree is built would remove most of them; it is not done.
- The cell count is 21% above the planned 50,000 (specification, section 11).
- Every figure through an SRAM rests on the macro's typical-only view and
  its assumed power, so timing at the SRAM pins, power and IR drop are
  estimates.
- Detailed routing needs about 26 GB and 55 minutes at 8 threads, so
  `make signoff` runs outside CI.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the bench,
coverage and mutants through `signoff`, the latency and four-state checks,
the flow through placement, the floorplan, Vt and scan-shift checks, and
`signoff run --early` on the placed database. It takes about 10 minutes.

| Command | Result |
|---|---|
| `make place` | synthesis to placement, databases in build/flow/ |
| `make final` | clock trees, routing, ECO and GDS (about 65 minutes from an empty build) |
| `make signoff` | the whole flow, `signoff run signoff/hge.toml`, then the own checks on the final layout (about 90 minutes) |
| `make views` | GDS, LEF, netlist, Liberty at SS and FF, SPEF and SDC in build/views/ |
| `make bench-one TEST=workload` | one bench run in Verilator |
| `python3 model/make_cases.py` | regenerates tests/cases/ |
| `python3 model/test_model.py` | the model's own checks |

Tools needed: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Detailed routing
needs about 26 GB of memory at 8 threads.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, verification, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench and the macro and clock-gate models |
| model/ | reference model, case generator, queue model |
| tests/ | generated bench cases, latency, scan and four-state benches |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, and own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, layout picture and recorded figures |
