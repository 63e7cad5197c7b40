# Amaranth-HGE

Amaranth-HGE is an occupancy-gated hash-grid encoder for radiance-field
rendering. It takes four candidate samples per cycle, drops those whose cell
is empty in a two-level occupancy grid, and for each survivor looks up eight
levels of a hash-encoded feature grid and emits 16 BF16 features. The block
`hge` is hardened flat on ASAP7 at 1.0 GHz with ten `fakeram_256x64` macros.

![routed layout](runs/hge_final.png)

## Status

Release 1.0 is commit `c0c55d5`. The block is **signed off**: `make
signoff`, run from a clean checkout of that commit with an empty build,
gave SIGNOFF PASS with the lock, the outline goal and the record, every one
of the project's own checks passed, and `signoff run --release` passed on
that build with all nine planted faults caught (run record "Release 1.0" in
runs/). The figures below come from that run. Later commits change
documents and add the analysis target `make scan-hold`, which no stage
reads. Figures that rest on the SRAM's typical-only timing view or its
assumed power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core_clk | 1.0 GHz | 1.0 GHz | sign-off, period_ns |
| Setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +34.2 ps (func) | sign-off, slack |
| Hold at SS and FF, both modes | >= 0 | +3.7 ps at FF (an SRAM input, estimate); +20.3 ps at SS | sign-off, slack |
| Peak throughput | <= 8 cycles/sample | 8.00 | bench test=peak |
| Sustained workload | <= 11 cycles/sample | 9.05 | bench test=workload |
| Utilization | 48% at the frozen outline | 46.4% | sign-off, placement; flow/check_floorplan.tcl |
| Outline | die 187.92 x 185.76 um | 34,908.0 um2 | sign-off, goals |
| Aspect | <= 1.25:1 | 1.012:1 | flow/check_floorplan.tcl |
| SLVT share | <= 35% of cells | 18.4% | flow/check_vt.tcl |
| Signal layers | M1 to M7 | M2 to M7 | sign-off, routing |
| Static IR drop | <= 2% per rail | 0.73% VDD, 0.66% VSS (estimate) | sign-off, ir |
| Gather round trip | <= 5 cycles | 3 | tests/latency/run.sh |
| Merge | 1 cycle | 1 | tests/latency/run.sh |
| DRC, LVS | clean | 0 markers beyond stock rules; LVS clean | sign-off, drc and lvs |
| Placed cells | about 50,000 (plan) | 56,065, of which 4,708 hold buffers | sign-off, placement |

Power on the sustained workload at TT is 55.7 mW, an estimate because 43.3
mW of it is the ten SRAMs, counted at their typical Liberty power plus the
specification's 1.5 mW each. The table below splits it as sign-off reports
it.

| Part | mW |
|---|---|
| SRAM macros | 43.28 |
| Combinational | 5.24 |
| Sequential | 4.00 |
| Clock | 3.18 |
| Total | 55.70 |

Of the total, 34.36 mW is internal, 4.90 mW switching and 1.45 mW leakage
power from the Liberty views, and 15.0 mW the 1.5 mW added for each SRAM.

The clock trees reach the registers at a mean of 295.7 ps (`core_clk`) and
317.4 ps (`cfg_clk`) at SS, and 171.9 and 178.2 ps at FF. The `core_clk`
registers spread over 88 ps at SS, and the worst clock-pin slew is 43.9 ps at
TT. Hold repair placed 4,708 buffers, against 8,902 before the scan chains
were ordered by clock arrival.

The RTL is frozen as of commit `f6e16e8`. The outline was fixed at the
freeze from the final area of the first sign-off run (15,731.5 um2): core
183.60 x 181.44 um, die 187.92 x 185.76 um (34,908.0 um2), aspect 1.012:1
(specification, section 8), and the locked limits hold it as a goal. The
design has one level, so sign-off's timing is already flat timing.

## Closed and open

Closed:
- Specification, interface, integration notes, verification plan and design
  review (doc/).
- Bit-exact reference model and the eleven bench cases (model/, tests/cases/).
- RTL of every unit at full size, GROUPS = 8 (rtl/), frozen.
- Self-checking bench; coverage 100% of lines and branches; all 50 drawn
  mutants caught; both in CI.
- Nine faults special to this design, each planted by sign-off in a copy of
  the project and caught: an SRAM model that ORs a write into the old word,
  a hash issue into full bank queues, resolutions lost across a core reset,
  an unsynchronized register request, an added gather return stage, an
  unreset output flag, crossed scan chains, a mirrored feature bank and an
  SLVT share over 35% (verification, section 4).
- Flow from RTL to GDS at 1.0 GHz, one script per stage under make:
  synthesis, floorplan, power grid, scan swap and stitching (16 chains, each
  port beside its chain's end), placement, clock trees with the `cfg_clk`
  tree delayed to `core_clk`'s arrival and the chains ordered by clock
  arrival, routing with no overflow and no router violation, fill, an ECO
  stage of threshold swaps on the routed database, GDS, reports of every
  SRAM pin and scan input, and the hand-off views.
- Hand-off views (GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC of both
  modes), built by `make signoff` and `make views`, never committed, and the
  integration notes.
- The project's own checks, each seen failing on a bad input, run by
  `make signoff` after the command: floorplan and scan targets (utilization,
  aspect, keep-outs, pin sides, macro orientation, chains, layers), SLVT
  share, gather round trip and merge, scan shift through all 16 chains, and
  the four-state reset simulation. The SDC sets no clock slew limit, so no
  clock-pin slew script is needed.

Open, and known weaknesses (signoff/pending is empty):
- Hold at FF is +3.7 ps, at an SRAM write data input, and rests on the
  macro's typical-only hold figure of 50 ps. A hold figure 10 ps larger would
  leave 30 of the 740 SRAM inputs below zero, the worst at -6.3 ps
  (specification, section 10). The ECO stage mends the last few ps by
  threshold swaps, one SRAM clock buffer among them.
- The `core_clk` registers' arrivals spread over 88 ps at SS across the 94
  clock gates. Ordering the chains by arrival removed about half of the hold
  buffers, and 4,708 remain. Their 3,782 chains end at 2,374 scan inputs,
  1,575 functional inputs and 55 SRAM inputs (`make hold-sinks`). Of the
  2,358 chains from a flip-flop to a scan input, 1,109 are launched no
  earlier than they are captured at FF and the rest up to 39.9 ps earlier,
  with a median of -0.1 ps (`make scan-hold`). A direct scan connection at
  FF has only the flip-flop's clock-to-output of about 35 ps against the SI
  hold time, 8 ps of uncertainty, the reconvergence on the clock branches
  and the flow's 10 ps repair margin, so flip-flops of nearly equal arrival
  still need a buffer. Ordering by the FF arrival, or a smaller repair
  margin on scan inputs, is not tried.
- The cell count is 56,065 against the planned 50,000, 12% over
  (specification, section 11).
- Every figure through an SRAM rests on the macro's typical-only view and its
  assumed power, so timing at the SRAM pins, power and IR drop are estimates.
  Sign-off adds the 1.5 mW of each SRAM to its Liberty power, which counts
  more than the 1.5 mW of the IR-drop target.
- The DRC deck runs on 73 of the die's 361 windows, as sign-off draws them,
  also at a release; the kit has no antenna rules.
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
| `make signoff` | the whole flow and the hand-off views, `signoff run signoff/hge.toml`, then the own checks on the final layout (about 95 minutes) |
| `make views` | GDS, LEF, netlist, Liberty at SS and FF, SPEF and SDC in build/views/ |
| `make hold-sinks`, `make scan-hold` | what the hold buffers of the final layout feed, and the clock arrivals at the scan inputs behind them |
| `signoff run signoff/hge.toml --release` | the release bars on a finished build, the planted faults included |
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
