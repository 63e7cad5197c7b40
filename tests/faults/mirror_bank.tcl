# ============================================================================
# mirror_bank.tcl: one feature bank mirrored in the final database
# ============================================================================

set database build/flow/7_eco.odb

source flow/floorplan_targets.tcl
read_db $database
set block [ord::get_db_block]

# First feature bank
set bank NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $feature_banks [$inst getName]]} {
        set bank $inst
        break
    }
}
if {$bank eq "NULL"} {
    error "no feature bank in $database"
}

# Mirror about its own vertical axis
# The bank keeps its box, so only its pins turn away from the shared channel.
set status [$bank getPlacementStatus]
set box [$bank getBBox]
set left [$box xMin]
set bottom [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$bank getOrient]]
set box [$bank getBBox]
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
$bank setPlacementStatus $status
puts "mirrored [$bank getName] to [$bank getOrient]"

write_db $database
