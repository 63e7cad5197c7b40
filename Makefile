# ============================================================================
# Makefile: implementation flow of hge, one stage a target
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 4
FLOW_BUILD  ?= build/flow
DESIGN_JSON ?= designs/hge_1g2.json
SDC         ?= constraints/hge_func.sdc

export FLOW_HOME THREADS FLOW_BUILD DESIGN_JSON SDC

# Layout pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

YOSYS    := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
KLAYOUT  := klayout -b
MEASURE   = /usr/bin/time -f '%e s %M kB' -o $(FLOW_BUILD)/$(1).time

all: place

.PHONY: all synth floorplan pdn scan place cts grt route fill eco final report views worklist tree-check picture \
        excepted-endpoints hold-sinks hold-numbers spare-map scan-hold clock-spread clock-leaves power-split gate-shares enable-shares gate-enables power-parts path-classes scan-margin release20 clean-flow FORCE
.DELETE_ON_ERROR:

# ============================================================================
# Stage settings
# ============================================================================

# Synthesis
CLOCK_PERIOD_PS ?= 833
ABC_SCRIPT      ?= $(FLOW_HOME)/scripts/abc_speed.script
export CLOCK_PERIOD_PS ABC_SCRIPT

RTL_FILES := $(wildcard $(shell if [ -f $(DESIGN_JSON) ]; then \
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON); \
    else echo rtl/*.sv; fi))

# Floorplan. The outline was fixed at RTL freeze from the measured final
# area; with CORE_AREA_FIXED empty the core is sized from the netlist.
CORE_UTILIZATION ?= 0.48
REPAIR_ALLOWANCE ?= 0.20
CORE_AREA_FIXED  ?= 183.60 181.44
PIN_TABLE        ?= constraints/hge_pins.txt
export CORE_UTILIZATION REPAIR_ALLOWANCE CORE_AREA_FIXED PIN_TABLE

# Placement
PLACE_DENSITY    ?= 0.45
export PLACE_DENSITY

# Routing
ROUTE_THREADS    ?= 8
export ROUTE_THREADS

# Last stage of the layout
FINAL ?= 7_eco
export FINAL

# ============================================================================
# Stamps
# ============================================================================

# A stage's stamp holds a hash of the content of its inputs and settings. It
# is rewritten only when that hash changes, so a stage reruns after a change
# of content and never after a change of date alone.
INPUTS_synth     = flow/synth.tcl $(ABC_SCRIPT) $(wildcard $(DESIGN_JSON)) $(RTL_FILES)
INPUTS_floorplan = flow/kit.tcl flow/floorplan.tcl $(SDC) $(PIN_TABLE) $(FLOW_BUILD)/1_synth.v
INPUTS_pdn       = flow/kit.tcl flow/pdn.tcl $(FLOW_BUILD)/2_floorplan.odb
INPUTS_scan      = flow/kit.tcl flow/scan.tcl $(FLOW_BUILD)/3_pdn.odb
INPUTS_place     = flow/kit.tcl flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/macro_gates.tcl $(SDC) $(FLOW_BUILD)/4_scan.odb
INPUTS_cts       = flow/kit.tcl flow/corners.tcl flow/cts.tcl flow/macro_gates.tcl flow/clock_sinks.tcl flow/clock_balance.tcl flow/scan_order.tcl $(SDC) $(FLOW_BUILD)/5_place.odb
INPUTS_grt       = flow/kit.tcl flow/corners.tcl flow/grt.tcl $(SDC) $(FLOW_BUILD)/6_cts.odb
INPUTS_route     = flow/kit.tcl flow/corners.tcl flow/route.tcl $(SDC) $(FLOW_BUILD)/6_grt.odb
INPUTS_fill      = flow/kit.tcl flow/fill.tcl $(FLOW_BUILD)/6_route.odb
INPUTS_eco       = flow/kit.tcl flow/corners.tcl flow/names.tcl flow/extract.tcl flow/eco.tcl $(SDC) \
                   $(FLOW_BUILD)/6_final.odb
INPUTS_gds       = flow/gds.py $(FLOW_BUILD)/7_eco.def
INPUTS_report    = flow/kit.tcl flow/corners.tcl flow/report.tcl flow/pins.tcl constraints/hge_func.sdc \
                   constraints/hge_shift.sdc $(FLOW_BUILD)/$(FINAL).odb

SETTINGS_synth     = $(CLOCK_PERIOD_PS) $(ABC_SCRIPT)
SETTINGS_floorplan = $(CORE_UTILIZATION) $(REPAIR_ALLOWANCE) $(CORE_AREA_FIXED)
SETTINGS_pdn       =
SETTINGS_scan      =
SETTINGS_place     = $(PLACE_DENSITY)
SETTINGS_cts       =
SETTINGS_grt       =
SETTINGS_route     = $(ROUTE_THREADS)
SETTINGS_fill      =
SETTINGS_eco       =
SETTINGS_gds       =
SETTINGS_report    = $(FINAL)

.SECONDEXPANSION:
$(FLOW_BUILD)/%.stamp: $$(INPUTS_$$*) FORCE
	@mkdir -p $(FLOW_BUILD)
	@hash=$$( { cat $(INPUTS_$*); echo '$(SETTINGS_$*)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; fi

FORCE:

# ============================================================================
# Stages
# ============================================================================

synth:     $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn:       $(FLOW_BUILD)/3_pdn.odb
scan:      $(FLOW_BUILD)/4_scan.odb
place:     $(FLOW_BUILD)/5_place.odb
cts:       $(FLOW_BUILD)/6_cts.odb
grt:       $(FLOW_BUILD)/6_grt.odb
route:     $(FLOW_BUILD)/6_route.odb
fill:      $(FLOW_BUILD)/6_final.odb
eco:       $(FLOW_BUILD)/7_eco.odb
final:     $(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/7_eco.gds
report:    $(FLOW_BUILD)/final_summary.txt

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.stamp
	$(call MEASURE,synth) $(YOSYS) -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call MEASURE,floorplan) $(OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

# The floorplan places every pin from the table of release 1.3, which is
# written from the final database that make release13 rebuilds.
PIN_DB ?= $(RELEASE13_DIR)/flow/11_eco.odb

.PHONY: pin-table
pin-table:
	PIN_DB=$(PIN_DB) $(OPENROAD) flow/pin_table.tcl

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(call MEASURE,pdn) $(OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/scan.stamp
	$(call MEASURE,scan) $(OPENROAD) -log $(FLOW_BUILD)/scan.log flow/scan.tcl

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/place.stamp
	$(call MEASURE,place) $(OPENROAD) -log $(FLOW_BUILD)/place.log flow/place.tcl

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call MEASURE,cts) $(OPENROAD) -log $(FLOW_BUILD)/cts.log flow/cts.tcl

$(FLOW_BUILD)/6_grt.odb: $(FLOW_BUILD)/grt.stamp
	$(call MEASURE,grt) $(OPENROAD) -log $(FLOW_BUILD)/grt.log flow/grt.tcl

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/route.stamp
	$(call MEASURE,route) $(OPENROAD) -log $(FLOW_BUILD)/route.log flow/route.tcl

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def &: $(FLOW_BUILD)/fill.stamp
	$(call MEASURE,fill) $(OPENROAD) -log $(FLOW_BUILD)/fill.log flow/fill.tcl

$(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/7_eco.def &: $(FLOW_BUILD)/eco.stamp
	$(call MEASURE,extract) $(OPENROAD) -log $(FLOW_BUILD)/extract.log flow/extract.tcl
	$(call MEASURE,eco) $(OPENROAD) -log $(FLOW_BUILD)/eco.log flow/eco.tcl

$(FLOW_BUILD)/7_eco.gds: $(FLOW_BUILD)/gds.stamp
	$(call MEASURE,gds) $(KLAYOUT) -r flow/gds.py \
	    -rd def_file=$(FLOW_BUILD)/7_eco.def -rd gds_file=$@ 2>&1 | tee $(FLOW_BUILD)/gds.log

$(FLOW_BUILD)/final_summary.txt: $(FLOW_BUILD)/report.stamp
	$(call MEASURE,report) $(OPENROAD) -log $(FLOW_BUILD)/report.log flow/report.tcl
	SDC=constraints/hge_func.sdc  $(OPENROAD) -log $(FLOW_BUILD)/pins_func.log flow/pins.tcl
	SDC=constraints/hge_shift.sdc $(OPENROAD) -log $(FLOW_BUILD)/pins_shift.log flow/pins.tcl

# Hand-off views: abstract, netlist, Liberty at SS and FF, SPEF, SDC and GDS.
# Each Liberty corner and each mode's SDC is written in an openroad session
# of its own, and the SDCs are then read alone.
VIEWS ?= build/views
export VIEWS

views: final report
	@mkdir -p $(VIEWS)
	VIEW_CORNER=none $(OPENROAD) -log $(VIEWS)/views_none.log flow/views.tcl
	SDC=constraints/hge_func.sdc  VIEW_CORNER=sdc $(OPENROAD) -log $(VIEWS)/views_sdc_func.log flow/views.tcl
	SDC=constraints/hge_shift.sdc VIEW_CORNER=sdc $(OPENROAD) -log $(VIEWS)/views_sdc_shift.log flow/views.tcl
	VIEW_CORNER=slow $(OPENROAD) -log $(VIEWS)/views_slow.log flow/views.tcl
	VIEW_CORNER=fast $(OPENROAD) -log $(VIEWS)/views_fast.log flow/views.tcl
	tests/handoff/check_sdc.sh
	tests/handoff/check_sdc_fail.sh

# Loads of the hold buffer chains on the final layout
hold-sinks: final
	$(OPENROAD) -log $(FLOW_BUILD)/hold_sinks.log flow/hold_sinks.tcl

# Hold buffers of a database by insertion number, which shows each buffer
# that repair inserted and took out again
HOLD_NUMBERS_DB ?= $(FLOW_BUILD)/6_cts.odb

hold-numbers:
	HOLD_DB=$(HOLD_NUMBERS_DB) $(OPENROAD) -log $(FLOW_BUILD)/hold_numbers.log flow/hold_numbers.tcl

# Layout picture by unit, with the macros and spare clusters; the congestion
# map beside it is drawn by the global route stage
picture: final
	PICTURE_DB=$(FINAL_DB) PICTURE_PNG=$(FLOW_BUILD)/units.png \
	    openroad -gui -no_init -no_splash -exit -threads $(THREADS) -log $(FLOW_BUILD)/picture.log flow/picture.tcl

# Spare cell clusters, the unit around each and the farthest cell from one
spare-map: final
	$(OPENROAD) -log $(FLOW_BUILD)/spare_map.log flow/spare_map.tcl

# Endpoints under the clock-crossing exceptions in the final database
excepted-endpoints: final
	EXCEPTED_DB=$(FINAL_DB) EXCEPTED_OUT=$(FLOW_BUILD)/excepted_final.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/excepted_final.log flow/excepted_endpoints.tcl

# Clock arrivals at the scan inputs that still need hold buffers
scan-hold: final
	$(OPENROAD) -log $(FLOW_BUILD)/scan_hold.log flow/scan_hold.tcl

# Clock arrivals of the core_clk registers by clock gate on the final layout
clock-spread: final
	CLOCK_SPEF=$(FLOW_BUILD)/$(FINAL).spef $(OPENROAD) -log $(FLOW_BUILD)/clock_spread.log flow/clock_spread.tcl

# Sign-off's workload power by kind and by unit, with each register's
# clock-pin power from sign-off's own power setup on the final database
POWER_SIGNOFF ?= build/signoff/hge_1g2

power-split: final
	$(OPENROAD) -log $(FLOW_BUILD)/power_units.log flow/power_units.tcl
	SIGNOFF_FOLDER=$(POWER_SIGNOFF) $(OPENROAD) -log $(FLOW_BUILD)/power_kinds.log flow/power_kinds.tcl
	python3 flow/power_split.py $(POWER_SIGNOFF) $(FLOW_BUILD)/power_kinds.tsv $(FLOW_BUILD)/units.tsv \
	    | tee $(FLOW_BUILD)/power_split.txt

# Flip-flops behind a clock gate, by unit, and the registers below each gate
gate-shares: final
	$(OPENROAD) -log $(FLOW_BUILD)/gate_shares.log flow/gate_shares.tcl

# Enabled cycles of every SRAM and clock gate on the workload, from the RTL
ENABLE_RTL ?= rtl

enable-shares:
	python3 tests/power/enable_shares.py --rtl $(ENABLE_RTL) --build build/enable_shares --threads $(THREADS)

# Worst setup path at SS and hold path at FF of each class of path, on the
# final layout
path-classes: final
	CLASS_DB=$(FLOW_BUILD)/$(FINAL).odb CLASS_SPEF=$(FLOW_BUILD)/$(FINAL).spef CLASS_OUT=$(FLOW_BUILD)/path_classes.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/path_classes.log flow/path_classes.tcl

# Workload energy of a final layout at TT, split into the opening table load
# and the stream, and the idle power; POWER_DB may name any build's database
POWER_DB   ?= $(FLOW_BUILD)/$(FINAL).odb
POWER_SPEF ?= $(POWER_DB:.odb=.spef)
POWER_OUT  ?= $(dir $(POWER_DB))power_parts

power-parts: $(POWER_DB)
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_OUT) flow/power_parts.sh

# Slack of each SRAM's gate enable and chip enable, at placement, after the
# tree stage and on the final layout
gate-enables: final
	GATE_DB=$(FLOW_BUILD)/5_place.odb GATE_OUT=$(FLOW_BUILD)/gate_enables_place.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/gate_enables_place.log flow/gate_enables.tcl
	GATE_DB=$(FLOW_BUILD)/6_cts.odb GATE_OUT=$(FLOW_BUILD)/gate_enables_cts.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/gate_enables_cts.log flow/gate_enables.tcl
	GATE_DB=$(FLOW_BUILD)/$(FINAL).odb GATE_SPEF=$(FLOW_BUILD)/$(FINAL).spef GATE_OUT=$(FLOW_BUILD)/gate_enables_final.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/gate_enables_final.log flow/gate_enables.tcl

# Leaf-net arrivals at SS: the tree stage's placement estimate against the
# final extraction, and how far each leaf moved between them
clock-leaves: final
	CLOCK_DB=$(FLOW_BUILD)/6_cts.odb LEAF_OUT=$(FLOW_BUILD)/clock_leaves_cts.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/clock_leaves_cts.log flow/clock_leaves.tcl
	CLOCK_DB=$(FLOW_BUILD)/$(FINAL).odb CLOCK_SPEF=$(FLOW_BUILD)/$(FINAL).spef LEAF_OUT=$(FLOW_BUILD)/clock_leaves_final.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/clock_leaves_final.log flow/clock_leaves.tcl
	python3 flow/clock_leaves.py $(FLOW_BUILD)/clock_leaves_cts.txt $(FLOW_BUILD)/clock_leaves_final.txt \
	    | tee $(FLOW_BUILD)/clock_leaves.txt

# The grade's tree targets on the final layout: spread, mean insertion and
# the port-path window from the extraction, and the hold cells; each check is
# then seen failing with a limit that the layout cannot meet.
tree-check: final
	CLOCK_SPEF=$(FLOW_BUILD)/$(FINAL).spef CLOCK_CHECK=1 CLOCK_REPORT=$(FLOW_BUILD)/clock_check.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/clock_check.log flow/clock_spread.tcl
	HOLD_CHECK=1 HOLD_REPORT=$(FLOW_BUILD)/hold_check.txt $(OPENROAD) -log $(FLOW_BUILD)/hold_check.log flow/hold_sinks.tcl
	! CLOCK_SPEF=$(FLOW_BUILD)/$(FINAL).spef CLOCK_CHECK=1 SPREAD_LIMIT=1 MEAN_LIMIT=1 PORT_LIMIT=1 \
	    CLOCK_REPORT=$(FLOW_BUILD)/clock_check_fail.txt $(OPENROAD) -log $(FLOW_BUILD)/clock_check_fail.log flow/clock_spread.tcl
	grep -q "^FAIL  spread" $(FLOW_BUILD)/clock_check_fail.txt
	grep -q "^FAIL  port_path" $(FLOW_BUILD)/clock_check_fail.txt
	! HOLD_CHECK=1 HOLD_LIMIT=1 HOLD_REPORT=$(FLOW_BUILD)/hold_check_fail.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/hold_check_fail.log flow/hold_sinks.tcl
	grep -q "^FAIL  hold_cells" $(FLOW_BUILD)/hold_check_fail.txt
	@echo "tree-check: spread, insertion, port-path window and hold cells within the grade's targets"

# Hold slack at the scan inputs, tree-stage estimate against extraction
scan-margin: final
	SLACK_DB=$(FLOW_BUILD)/6_cts.odb SLACK_SPEF= SLACK_OUT=$(FLOW_BUILD)/scan_slack_cts.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/scan_slack_cts.log flow/scan_slack.tcl
	SLACK_DB=$(FLOW_BUILD)/$(FINAL).odb SLACK_SPEF=$(FLOW_BUILD)/$(FINAL).spef SLACK_OUT=$(FLOW_BUILD)/scan_slack_final.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/scan_slack_final.log flow/scan_slack.tcl
	python3 flow/scan_margin.py $(FLOW_BUILD)/scan_slack_cts.txt $(FLOW_BUILD)/scan_slack_final.txt \
	    | tee $(FLOW_BUILD)/scan_margin.txt

# ============================================================================
# The 1.0 GHz line
# ============================================================================

# Release 1.3 is rebuilt from its own commit in a tree and build folder of
# its own, by its own Makefile in a clean environment; that tree rebuilds its
# two bases in turn. Its GDS and theirs must equal the recorded digests.
RELEASE13_COMMIT ?= a4bb958
RELEASE13_DIR    ?= build/release13

.PHONY: release13
release13:
	@mkdir -p $(RELEASE13_DIR)
	@commit=$$(git rev-parse --verify $(RELEASE13_COMMIT)^{commit}); \
	if [ "$$commit" != "$$(cat $(RELEASE13_DIR)/src/.commit 2>/dev/null)" ]; then \
	    rm -rf $(RELEASE13_DIR)/src && mkdir -p $(RELEASE13_DIR)/src && \
	    git archive $$commit | tar -x -C $(RELEASE13_DIR)/src && \
	    echo $$commit > $(RELEASE13_DIR)/src/.commit; \
	fi
	gitdir=$$(git rev-parse --absolute-git-dir) && cd $(RELEASE13_DIR)/src && \
	    env -i PATH="$$PATH" HOME="$$HOME" LANG="$$LANG" GIT_DIR="$$gitdir" \
	    $(MAKE) final base-check FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(RELEASE13_DIR)/flow) \
	    THREADS=4 ROUTE_THREADS=8
	python3 flow/gds_digest.py $(RELEASE13_DIR)/flow/11_eco.gds runs/release_1.3_gds.sha256

# Register port crossings of release 1.3's final layout against the stated
# cfg_ack count. The failing run gives the count a cfg_clk period of 3 ns,
# three core_clk periods, which no layout can meet.
CROSSING_DIR ?= build/crossings

.PHONY: crossing-delays crossing-delays-fail
crossing-delays:
	@mkdir -p $(CROSSING_DIR)
	FLOW_BUILD=$(RELEASE13_DIR)/flow FINAL=11_eco SDC=$(RELEASE13_DIR)/src/constraints/hge_func.sdc \
	    CROSSING_OUT=$(CROSSING_DIR)/release13.rpt $(OPENROAD) -log $(CROSSING_DIR)/release13.log flow/crossing_delays.tcl

crossing-delays-fail:
	@mkdir -p $(CROSSING_DIR)
	! FLOW_BUILD=$(RELEASE13_DIR)/flow FINAL=11_eco SDC=$(RELEASE13_DIR)/src/constraints/hge_func.sdc \
	    CROSSING_OUT=$(CROSSING_DIR)/release13_fail.rpt CROSSING_CFG_PERIOD_PS=3000 \
	    $(OPENROAD) -log $(CROSSING_DIR)/release13_fail.log flow/crossing_delays.tcl
	grep -q 'CROSSING FAIL' $(CROSSING_DIR)/release13_fail.log

# ============================================================================
# The 1.2 GHz line, release 2.0
# ============================================================================

# Release 2.0 is rebuilt from its own commit in a tree and build folder of
# its own, by its own Makefile in a clean environment, to its final GDS,
# whose digest must equal the recorded one.
RELEASE20_COMMIT ?= 84a1537
RELEASE20_DIR    ?= build/release20

.PHONY: release20
release20:
	@mkdir -p $(RELEASE20_DIR)
	@commit=$$(git rev-parse --verify $(RELEASE20_COMMIT)^{commit}); \
	if [ "$$commit" != "$$(cat $(RELEASE20_DIR)/src/.commit 2>/dev/null)" ]; then \
	    rm -rf $(RELEASE20_DIR)/src && mkdir -p $(RELEASE20_DIR)/src && \
	    git archive $$commit | tar -x -C $(RELEASE20_DIR)/src && \
	    echo $$commit > $(RELEASE20_DIR)/src/.commit; \
	fi
	cd $(RELEASE20_DIR)/src && \
	    env -i PATH="$$PATH" HOME="$$HOME" LANG="$$LANG" \
	    $(MAKE) final FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(RELEASE20_DIR)/flow) \
	    THREADS=4 ROUTE_THREADS=8
	python3 flow/gds_digest.py $(RELEASE20_DIR)/flow/7_eco.gds runs/release_2.0_gds.sha256

# Setup paths below a slack at SS, by unit and stage: on the present
# placement, and on release 1.3's final layout at the grade's period
WORKLIST_SLACK ?= 42

worklist: place
	@mkdir -p build/worklist
	FLOW_BUILD=build/worklist WORKLIST_DB=$(FLOW_BUILD)/5_place.odb WORKLIST_SLACK=$(WORKLIST_SLACK) \
	    WORKLIST_OUT=build/worklist/placed.txt $(OPENROAD) -log build/worklist/placed.log flow/worklist.tcl
	FLOW_BUILD=build/worklist WORKLIST_DB=$(RELEASE13_DIR)/flow/11_eco.odb WORKLIST_SPEF=$(RELEASE13_DIR)/flow/11_eco.spef \
	    WORKLIST_OUT=build/worklist/release13.txt $(OPENROAD) -log build/worklist/release13.log flow/worklist.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)

-include tb/bench.mk

# ============================================================================
# Checks
# ============================================================================

SIGNOFF      := signoff run signoff/hge_1g2.toml
PLACED_DB    ?= $(FLOW_BUILD)/5_place.odb
export PLACED_DB

.PHONY: ci function-check floorplan-check early-check latency-check vt-check scan-shift scan-shift-fail xreset \
        hold-mutants

# Bench, coverage and mutants on the RTL
function-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Placed design against the floorplan and scan targets, and the check's own
# failure on bad inputs
floorplan-check: place
	openroad -exit -no_splash -threads $(THREADS) flow/check_floorplan.tcl
	flow/check_floorplan_fail.sh

# Constraints and taps of the placed design in every mode and corner
early-check: place
	$(SIGNOFF) --early $(PLACED_DB) --out build/signoff_early

# Gather round trip and one-cycle merge, each seen failing on a bad copy
latency-check:
	tests/latency/run.sh
	tests/latency/run_fail.sh

# SLVT share of the placed design (the final one under make signoff)
vt-check: place
	CHECK_DB=$(PLACED_DB) openroad -exit -no_splash -threads $(THREADS) flow/check_vt.tcl
	PLACED_DB=$(PLACED_DB) flow/check_vt_fail.sh

# Scan shift through every chain of the placed netlist, and its failure on a
# netlist with two chains crossed
scan-shift: place
	SCAN_DB=$(PLACED_DB) flow/scan_shift.sh

scan-shift-fail: place
	SCAN_DB=$(PLACED_DB) flow/scan_shift_fail.sh

# Mutants of the COUNT_HOLD lines against the bench, and the check's own
# failure on a mutated RTL
hold-mutants:
	python3 tests/hold/mutants.py
	python3 tests/hold/mutants.py --keep-rtl hold_ignored --build build/hold_mutants_bad \
	    > build/hold_mutants_bad.log 2>&1 || true
	grep "hold mutants: FAIL the RTL fails" build/hold_mutants_bad.log

# Four-state simulation: no control output unknown after the resets
xreset:
	tests/xreset/xreset.sh
	tests/xreset/xreset_fail.sh

ci: function-check hold-mutants latency-check xreset floorplan-check vt-check scan-shift early-check
	@echo "ci: function, latency, floorplan, Vt and early checks passed"

# ============================================================================
# Sign-off
# ============================================================================

FINAL_DB     ?= $(FLOW_BUILD)/$(FINAL).odb
FINAL_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt

.PHONY: signoff own-checks

# The project's own checks on the final layout, after the command
own-checks: final
	PLACED_DB=$(FINAL_DB) openroad -exit -no_splash -threads $(THREADS) flow/check_floorplan.tcl
	$(MAKE) tree-check
	CHECK_DB=$(FINAL_DB) openroad -exit -no_splash -threads $(THREADS) flow/check_vt.tcl
	SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(FINAL_CHAINS) flow/scan_shift.sh
	SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(FINAL_CHAINS) flow/scan_shift_fail.sh
	tests/latency/run.sh
	tests/xreset/xreset.sh
	$(MAKE) bench-one TEST=peak BENCH_ARGS=+cases=tests/cases/bypass BENCH_BUILD=build/tb_bypass
	$(MAKE) bench-one TEST=hold BENCH_BUILD=build/tb_hold
	$(MAKE) bench-one TEST=hold_reset BENCH_BUILD=build/tb_hold
	$(MAKE) bench-one TEST=reset_load BENCH_BUILD=build/tb_hold
	$(MAKE) hold-mutants

# Every level from a clean checkout to GDS and the hand-off views, the
# command, then the own checks; the own checks run even when the command
# reports misses
signoff: final report views
	$(SIGNOFF) --out build/signoff/hge_1g2; status=$$?; \
	$(MAKE) own-checks && exit $$status
