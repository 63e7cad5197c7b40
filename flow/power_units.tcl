# ============================================================================
# power_units.tcl: the unit of each instance, for the power split
# ============================================================================

# Writes UNITS_OUT (default $build/units.tsv): instance and unit, one a line,
# as flow/units.tcl assigns them on the final database.

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] units.tcl]

set output [expr {[info exists ::env(UNITS_OUT)] ? $::env(UNITS_OUT) : "$build/units.tsv"}]

read_db $final.odb
set block [ord::get_db_block]
lassign [unit_map $block] unit_of open

set channel [open $output w]
puts $channel "instance\tunit"
dict for {name unit} $unit_of {
    puts $channel "$name\t$unit"
}
close $channel
puts "power_units: [dict size $unit_of] instances by unit, [llength $open] logic cells without one, in $output"
