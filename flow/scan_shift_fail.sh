#!/usr/bin/env bash
# ============================================================================
# scan_shift_fail.sh: the shift simulation must reject crossed chains
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

database=${SCAN_DB:-build/flow/5_place.odb}
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}
work=build/scan/shift_fail
first_chain=3
second_chain=7

fail() {
    echo "scan_shift_fail: $*" >&2
    exit 1
}

rm -rf "$work"
mkdir -p "$work"

# Good netlist
# The chains must shift here, or their failure below would show nothing.
SCAN_DB=$database SCAN_CHAINS=$chains SCAN_WORK=$work/good flow/scan_shift.sh > "$work/good.log" 2>&1 \
    || fail "the shift simulation does not pass on $database (see $work/good.log)"

# Two chains crossed
# The first flops of two chains swap their scan inputs, so each chain
# starts from the other's scan_in.
first_flop=$(awk -v chain=$first_chain '$1 == chain { print $4 }' "$chains")
second_flop=$(awk -v chain=$second_chain '$1 == chain { print $4 }' "$chains")
[[ -n $first_flop && -n $second_flop ]] || fail "chains $first_chain and $second_chain are not in $chains"

cat > "$work/cross.tcl" <<'TCL'
lassign $argv source target first second
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

# Line of the SI pin of an instance, found by its escaped name
proc scan_input_line {lines name} {
    set start [lsearch -glob $lines "* \\\\[string map {[ \\[ ] \\]} $name] *"]
    if {$start < 0} {
        error "no instance $name"
    }
    for {set index $start} {$index < $start + 10} {incr index} {
        if {[regexp {^\s*\.SI\(} [lindex $lines $index]]} {
            return $index
        }
    }
    error "no SI pin on $name"
}

set first_line  [scan_input_line $lines $first]
set second_line [scan_input_line $lines $second]
set first_text  [lindex $lines $first_line]
set lines [lreplace $lines $first_line $first_line [lindex $lines $second_line]]
set lines [lreplace $lines $second_line $second_line $first_text]

set channel [open $target w]
puts -nonewline $channel [join $lines "\n"]
close $channel
TCL
tclsh "$work/cross.tcl" "$work/good/hge.v" "$work/crossed.v" "$first_flop" "$second_flop" \
    || fail "could not cross the chains"
changed=$(diff "$work/good/hge.v" "$work/crossed.v" | grep -c '^>' || true)
[[ $changed -eq 2 ]] || fail "crossing the chains changed $changed lines, not two"

if SCAN_NETLIST=$work/crossed.v SCAN_CHAINS=$chains SCAN_WORK=$work/crossed flow/scan_shift.sh \
        > "$work/crossed.log" 2>&1; then
    fail "the shift simulation passed with chains $first_chain and $second_chain crossed"
fi
for chain in $first_chain $second_chain; do
    grep -q "^SCAN FAIL chain $chain:" "$work/crossed.log" \
        || fail "chain $chain was not rejected (see $work/crossed.log)"
done
grep -q '^SCAN FAIL 2 of 16 chains' "$work/crossed.log" \
    || fail "other chains than $first_chain and $second_chain failed (see $work/crossed.log)"
grep '^SCAN FAIL' "$work/crossed.log"
echo "scan_shift_fail: chains $first_chain and $second_chain crossed were rejected"
