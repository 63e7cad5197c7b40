# ============================================================================
# eco_final13.tcl: timing of the metal-only patch and the final database
# ============================================================================
#
# Reads the routed patch with its extraction (extract.tcl, ECO_IN=10_route)
# and reports setup and hold at both corners, and the worst paths through
# the spares that the patch took. Nothing may be added or resized, so this
# stage repairs nothing: a miss stops it, for a fix from the spares in
# eco/count_hold.json. It writes the database unchanged as 11_eco, the last
# stage of the layout.

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] names.tcl]

read_corner_libraries
read_db $build/10_route.odb
set block [ord::get_db_block]

# The database is written before the renaming that the SPEF needs, so that
# it keeps every name of the base.
write_db  $build/11_eco.odb
write_def $build/11_eco.def

puts "eco_final13: renamed [rename_instances $block] instances"
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_route.spef
}
read_routed_constraints
set_propagated_clock [all_clocks]

set report $build/11_eco_timing.rpt
set channel [open $report w]
puts $channel "[slack_summary]\n"
close $channel

# The worst paths through the output of each spare that the patch took
set outputs {}
set channel [open $build/10_patch_cells.txt]
gets $channel
while {[gets $channel line] >= 0} {
    set spare [lindex $line 1]
    foreach pin [get_pins -of_objects [get_cells $spare]] {
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
}
close $channel
if {[llength $outputs] == 0} {
    error "eco_final13: no spare of the patch found"
}
foreach {scene side} {slow max fast min slow min} {
    set channel [open $report a]
    puts $channel "Paths through the patch, $side at $scene"
    close $channel
    report_checks -through $outputs -path_delay $side -scenes $scene -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $report
}
puts [exec cat $report]

set misses {}
foreach {corner side} {slow max slow min fast min} {
    set slack [worst_slack -corner $corner -$side]
    if {$slack < 0} {
        lappend misses "$side $corner [format %.1f $slack]"
    }
}
if {[llength $misses] > 0} {
    file delete -force $build/11_eco.odb $build/11_eco.def
    error "eco_final13: timing missed: [join $misses {, }]"
}
