#!/usr/bin/env bash
# ============================================================================
# xreset.sh: four-state reset simulation of the hge RTL
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

rtl=${XRESET_RTL:-rtl}
work=${XRESET_WORK:-build/xreset}

fail() {
    echo "xreset: FAIL $*" >&2
    exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"
sources=("$rtl"/*.sv)
[[ -f ${sources[0]} ]] || fail "no RTL in $rtl"

mkdir -p "$work"
rm -f "$work"/xreset.vvp "$work"/*.log

iverilog -g2012 -s xreset_tb -o "$work/xreset.vvp" \
    "${sources[@]}" tb/models/*.sv tests/xreset/xreset_tb.sv > "$work/build.log" 2>&1 \
    || fail "could not build the simulation (see $work/build.log)"

# Both resets starting together, and the core reset starting in the last
# cycle of the register port reset
failed=0
for delay in 0 4; do
    log=$work/core_delay_$delay.log
    vvp -n "$work/xreset.vvp" +core_delay_ns=$delay > "$log" 2>&1 || true
    grep '^XRESET' "$log" || true
    if grep -q '^XRESET FAIL' "$log" || ! grep -q '^XRESET PASS' "$log"; then
        echo "xreset: core reset ${delay} ns after cfg: FAIL (see $log)"
        failed=$((failed + 1))
    fi
done

((failed == 0)) || fail "$failed of 2 runs"
echo "xreset: every control output is known after both resets"
