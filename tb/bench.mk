# ============================================================================
# bench.mk: build and run one top-level testbench run
# ============================================================================

BENCH_BUILD   ?= build/tb
BENCH_PERIOD  ?= 0.833
BENCH_THREADS ?= 4
BENCH_RTL     ?= $(wildcard rtl/*.sv)
BENCH_SOURCES := $(wildcard tb/models/*.sv) tb/hge_tb_protocol.sv tb/hge_tb.sv
BENCH_BINARY  := $(BENCH_BUILD)/obj/Vhge_tb

.PHONY: bench-build bench-one

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --top-module hge_tb -Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_SOURCES) \
	    > $(BENCH_BUILD)/build.log 2>&1 || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# The run passes when it prints no BENCH FAIL and its last line, ahead of
# Verilator's own report, is BENCH PASS.
bench-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "bench-one needs TEST=name"; exit 1; }
	$(BENCH_BINARY) +test=$(TEST) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$(TEST).log 2>&1; \
	    grep -v '^- ' $(BENCH_BUILD)/$(TEST).log; \
	    ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$(TEST).log && \
	    grep -v '^- ' $(BENCH_BUILD)/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'
