#!/usr/bin/env bash
# ============================================================================
# run.sh: gather round trip and merge latency checks
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
build=${LATENCY_BUILD:-build/latency}
threads=${THREADS:-4}

fail() {
    echo "latency: $*" >&2
    exit 1
}

command -v verilator >/dev/null 2>&1 || fail "verilator is not installed"

models=(tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv)
common=("$rtl/hge_clock_gate.sv" "${models[@]}")
gather_sources=("$rtl/hge_gather.sv" "$rtl/hge_butterfly.sv" "$rtl/hge_sram_256x64.sv" "${common[@]}"
                tests/latency/gather_latency_tb.sv)
compact_sources=("$rtl/hge_compact.sv" "${common[@]}" tests/latency/compact_latency_tb.sv)

for file in "${gather_sources[@]}" "${compact_sources[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done

# bench name, then its sources
run_bench() {
    local name=$1
    shift
    local work=$build/$name
    rm -rf "$work"
    mkdir -p "$work"

    verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module "${name}_latency_tb" -Mdir "$work/obj" "$@" \
        > "$work/build.log" 2>&1 \
        || { tail -20 "$work/build.log"; fail "$name bench did not build (see $work/build.log)"; }

    local status=0
    "$work/obj/V${name}_latency_tb" > "$work/run.log" 2>&1 || status=$?
    grep -v '^- ' "$work/run.log" | grep -v '^\s*$' || true

    # The bench passes only with a clean exit, no failure line and a last
    # line of its own that reads LATENCY PASS.
    if ((status != 0)) || grep -q 'LATENCY FAIL' "$work/run.log" \
        || [[ $(grep -v '^- ' "$work/run.log" | grep -v '^\s*$' | tail -1) != "LATENCY PASS" ]]; then
        fail "$name check failed (exit $status, see $work/run.log)"
    fi
}

echo "latency: RTL from $rtl, builds in $build"
run_bench gather "${gather_sources[@]}"
run_bench compact "${compact_sources[@]}"
echo "latency: gather round trip and merge within their limits"
