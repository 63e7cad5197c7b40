#!/usr/bin/env bash
# ============================================================================
# check_floorplan_fail.sh: the floorplan check must reject bad inputs
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

database=${PLACED_DB:-build/flow/5_place.odb}
targets=flow/floorplan_targets.tcl
work=build/check_floorplan
mkdir -p "$work"

fail() {
    echo "check_floorplan_fail: $*" >&2
    exit 1
}

# database targets log; returns the check's exit status
run_check() {
    PLACED_DB=$1 FLOORPLAN_TARGETS=$2 openroad -exit -no_splash -threads 4 \
        flow/check_floorplan.tcl > "$3" 2>&1
}

[[ -f $database ]] || fail "no database at $database"

# Good database
# The items that the bad inputs break must pass here, or their failure
# would show nothing.
run_check "$database" "$targets" "$work/good.log" || true
for item in feature_pins utilization outline pins; do
    grep -q "^PASS  $item " "$work/good.log" \
        || fail "$item does not pass on $database (see $work/good.log)"
done

# One feature bank mirrored
# Its pins then turn away from the channel that it shares with its pair.
cat > "$work/mirror.tcl" <<EOF
source $targets
read_db $database
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[[\$inst getMaster] getName] eq \$macro_master && [string match \$feature_banks [\$inst getName]]} {
        break
    }
}
set status [\$inst getPlacementStatus]
set box [\$inst getBBox]
set left [\$box xMin]
set bottom [\$box yMin]
\$inst setPlacementStatus PLACED
\$inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [\$inst getOrient]]
set box [\$inst getBBox]
lassign [\$inst getLocation] x y
\$inst setLocation [expr {\$x + \$left - [\$box xMin]}] [expr {\$y + \$bottom - [\$box yMin]}]
\$inst setPlacementStatus \$status
set channel [open $work/mirrored.txt w]
puts \$channel [string map {\\\\ {}} [\$inst getName]]
close \$channel
write_db $work/mirrored.odb
EOF
rm -f "$work/mirrored.txt" "$work/mirrored.odb"
openroad -exit -no_splash -threads 4 "$work/mirror.tcl" > "$work/mirror.log" 2>&1 \
    || fail "could not write the mirrored database (see $work/mirror.log)"
[[ -f $work/mirrored.odb && -f $work/mirrored.txt ]] \
    || fail "could not write the mirrored database (see $work/mirror.log)"
bank=$(cat "$work/mirrored.txt")

if run_check "$work/mirrored.odb" "$targets" "$work/mirrored.log"; then
    fail "the check passed with $bank mirrored"
fi
grep "^FAIL  feature_pins " "$work/mirrored.log" | grep -qF "$bank" \
    || fail "the check failed with $bank mirrored, but not on its pins (see $work/mirrored.log)"
echo "check_floorplan_fail: mirrored $bank rejected"
grep "^FAIL" "$work/mirrored.log"

# One pin moved
# It goes 0.5 um along its edge, so that it stays on its planned edge and
# only its box differs from the pin table.
cat > "$work/move_pin.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set units [\$block getDbUnitsPerMicron]
set die [\$block getDieArea]
foreach bterm [\$block getBTerms] {
    if {[\$bterm getSigType] ni {POWER GROUND} && [llength [\$bterm getBPins]] == 1} {
        break
    }
}
set bpin [lindex [\$bterm getBPins] 0]
set status [\$bpin getPlacementStatus]
set box [lindex [\$bpin getBoxes] 0]
set layer [\$box getTechLayer]
set shift [expr {round(0.5 * \$units)}]
if {[\$box xMin] == [\$die xMin] || [\$box xMax] == [\$die xMax]} {
    set moved [list [\$box xMin] [expr {[\$box yMin] + \$shift}] [\$box xMax] [expr {[\$box yMax] + \$shift}]]
} else {
    set moved [list [expr {[\$box xMin] + \$shift}] [\$box yMin] [expr {[\$box xMax] + \$shift}] [\$box yMax]]
}
odb::dbBPin_destroy \$bpin
set bpin [odb::dbBPin_create \$bterm]
odb::dbBox_create \$bpin \$layer {*}\$moved
\$bpin setPlacementStatus \$status
set channel [open $work/moved_pin.txt w]
puts \$channel [string map {\\\\ {}} [\$bterm getName]]
close \$channel
write_db $work/moved_pin.odb
EOF
rm -f "$work/moved_pin.txt" "$work/moved_pin.odb"
openroad -exit -no_splash -threads 4 "$work/move_pin.tcl" > "$work/move_pin.log" 2>&1 \
    || fail "could not write the database with a pin moved (see $work/move_pin.log)"
[[ -f $work/moved_pin.odb && -f $work/moved_pin.txt ]] \
    || fail "could not write the database with a pin moved (see $work/move_pin.log)"
pin=$(cat "$work/moved_pin.txt")

if run_check "$work/moved_pin.odb" "$targets" "$work/moved_pin.log"; then
    fail "the check passed with $pin moved by 0.5 um"
fi
grep "^FAIL  pins " "$work/moved_pin.log" | grep -qF "$pin" \
    || fail "the check failed with $pin moved by 0.5 um, but not on its pins (see $work/moved_pin.log)"
echo "check_floorplan_fail: $pin moved by 0.5 um rejected"
grep "^FAIL  pins " "$work/moved_pin.log"

# Targets override
# A utilization target below the measured utilization
cat > "$work/tight_targets.tcl" <<EOF
source $targets
set target_utilization 0.10
EOF

if run_check "$database" "$work/tight_targets.tcl" "$work/tight.log"; then
    fail "the check passed with a utilization target of 10%"
fi
grep -q "^FAIL  utilization " "$work/tight.log" \
    || fail "the check failed with a utilization target of 10%, but not on utilization (see $work/tight.log)"
echo "check_floorplan_fail: utilization target of 10% rejected"
grep "^FAIL  utilization " "$work/tight.log"

echo "check_floorplan_fail: the check rejected all three bad inputs"
