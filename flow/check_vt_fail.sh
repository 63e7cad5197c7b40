#!/usr/bin/env bash
# ============================================================================
# check_vt_fail.sh: the Vt mix check must reject bad inputs
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

database=${PLACED_DB:-build/flow/5_place.odb}
work=build/check_vt
mkdir -p "$work"

fail() {
    echo "check_vt_fail: $*" >&2
    exit 1
}

# database limit log; returns the check's exit status
run_check() {
    CHECK_DB=$1 CHECK_VT_LIMIT=$2 openroad -exit -no_splash -threads 4 flow/check_vt.tcl > "$3" 2>&1
}

[[ -f $database ]] || fail "no database at $database"

# Good database
# It must pass here, or the failures below would show nothing.
run_check "$database" 35 "$work/good.log" \
    || fail "the check does not pass on $database (see $work/good.log)"
grep "^PASS" "$work/good.log"

# Limit of 1%
if run_check "$database" 1 "$work/limit.log"; then
    fail "the check passed with an SLVT limit of 1%"
fi
grep -q "^FAIL  SLVT on " "$work/limit.log" \
    || fail "the check failed with an SLVT limit of 1%, but not on the share (see $work/limit.log)"
echo "check_vt_fail: SLVT limit of 1% rejected"
grep "^FAIL" "$work/limit.log"

# Every LVT cell swapped to its SLVT twin, but the spare gates, which are
# dont_touch
cat > "$work/swap.tcl" <<EOF
read_db $database
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[\$inst getMaster] getName]
    if {[\$inst isDoNotTouch]} {
        continue
    }
    if {[[\$inst getMaster] getType] ne "CORE_WELLTAP" && [regsub {_ASAP7_75t_L\$} \$name {_ASAP7_75t_SL} twin]} {
        set master [\$db findMaster \$twin]
        if {\$master eq "NULL"} {
            error "no master \$twin"
        }
        \$inst swapMaster \$master
        incr swapped
    }
}
if {\$swapped == 0} {
    error "no LVT cell to swap"
}
puts "swapped \$swapped cells"
write_db $work/swapped.odb
EOF
rm -f "$work/swapped.odb"
openroad -exit -no_splash -threads 4 "$work/swap.tcl" > "$work/swap.log" 2>&1 \
    || fail "could not write the swapped database (see $work/swap.log)"
[[ -f $work/swapped.odb ]] || fail "could not write the swapped database (see $work/swap.log)"
grep "^swapped" "$work/swap.log"

if run_check "$work/swapped.odb" 35 "$work/swapped.log"; then
    fail "the check passed with every LVT cell swapped to SLVT"
fi
grep -q "^FAIL  SLVT on " "$work/swapped.log" \
    || fail "the check failed on the swapped database, but not on the share (see $work/swapped.log)"
echo "check_vt_fail: swapped database rejected"
grep "^FAIL" "$work/swapped.log"

# Missing database
if run_check "$work/missing.odb" 35 "$work/missing.log"; then
    fail "the check passed without a database"
fi
grep -q "^FAIL  the Vt check could not run" "$work/missing.log" \
    || fail "the check failed without a database, but said nothing of it (see $work/missing.log)"
echo "check_vt_fail: missing database rejected"

echo "check_vt_fail: the check rejected every bad input"
