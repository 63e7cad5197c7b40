# Amaranth-HGE

Amaranth-HGE is an occupancy-gated hash-grid encoder for radiance-field
rendering. It takes four candidate samples per cycle, drops those whose cell
is empty in a two-level occupancy grid, and for each survivor looks up eight
levels of a hash-encoded feature grid and emits 16 BF16 features. The block
`hge` is hardened flat on ASAP7 at 1.0 GHz with ten `fakeram_256x64` macros
and about 50,000 standard cells.

![placed layout](runs/hge_place.png)

## Status

The block is **not signed off**. The RTL, the bench and the flow through
placement are complete at full size; the clock tree, routing, GDS and the
full sign-off run are open. Figures below come from commit `PENDING`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz | 1.0 GHz | all |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +11.6 ps after placement (estimate: typical-only SRAM view, no clock tree) | runs/001_trial_place.rst |
| Hold at SS and FF | >= 0 ps | not measured (no clock tree yet) | |
| Peak throughput | <= 8 cycles/sample | 8.00 | bench test=peak |
| Sustained workload | <= 11 cycles/sample | 9.05 | bench test=workload |
| Utilization | 48% final | 42.6% after placement | runs/001_trial_place.rst |
| Aspect | <= 1.25:1 | 1.00:1 | runs/001_trial_place.rst |
| SLVT share | <= 35% of cells | 20.8% after placement | runs/001_trial_place.rst |
| Gather round trip | <= 5 cycles | 3 cycles (by design; own check open) | |
| Merge | 1 cycle | 1 cycle (by design; own check open) | |
| Static IR drop | <= 2% per rail | not measured | |
| Signal layers | M1 to M7 | M2 to M7 set | flow/floorplan_targets.tcl |
| Placed cells | about 50,000 | 48,712 after placement | runs/001_trial_place.rst |

## Closed and open

Closed:
- Specification, interface, verification plan and design review (doc/).
- Bit-exact reference model and the eleven bench cases (model/, tests/cases/).
- RTL of every unit at full size, GROUPS = 8 (rtl/).
- Self-checking bench: `signoff run signoff/hge.toml --only lock,design,bench`
  passes; coverage and mutants pass their bars.
- Flow through placement with timing repair at 1.0 GHz; constraints of both
  modes; the CI floorplan check.

Open:
- Scan chain stitching and the scan-shift simulation.
- Clock trees, hold repair, routing, GDS and the full sign-off run.
- RTL freeze and the outline derived from the final area.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the bench,
coverage and mutants through `signoff`, the flow through placement, the
floorplan check and its failure on bad inputs, and `signoff run --early` on
the placed database.

| Command | Result |
|---|---|
| `make place` | synthesis to placement, databases in build/flow/ |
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
| tests/cases/ | generated bench cases |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and run records |
