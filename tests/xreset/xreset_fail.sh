#!/usr/bin/env bash
# ============================================================================
# xreset_fail.sh: the reset simulation must reject a missing reset
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

work=build/xreset/fail
rtl=$work/rtl

fail() {
    echo "xreset_fail: $*" >&2
    exit 1
}

# RTL copy whose output queue keeps its tail flag through reset
rm -rf "$work"
mkdir -p "$rtl"
cp rtl/*.sv "$rtl/"
sed -i '/^ *tail_valid <= 1'"'"'b0;$/d' "$rtl/hge_interp.sv"
removed=$(diff rtl/hge_interp.sv "$rtl/hge_interp.sv" | grep -c '^<' || true)
[[ $removed -eq 1 ]] || fail "the patch removed $removed lines of hge_interp.sv, not one"

if XRESET_RTL=$rtl XRESET_WORK=$work/sim tests/xreset/xreset.sh > "$work/run.log" 2>&1; then
    fail "the reset simulation passed without the reset of tail_valid (see $work/run.log)"
fi
grep -q '^XRESET FAIL out_valid is x' "$work/run.log" \
    || fail "the reset simulation failed, but not on out_valid (see $work/run.log)"
grep -m 3 '^XRESET FAIL' "$work/run.log"
echo "xreset_fail: the missing reset of tail_valid was rejected"
