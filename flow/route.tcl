# ============================================================================
# route.tcl: detailed routing and fill of hge
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $build/6_grt.odb
read_routed_constraints

set block [ord::get_db_block]

# Overflow of the global route stage, for the summary
set channel [open $build/grt_summary.txt]
if {![regexp {overflow\s+(\d+)} [read $channel] -> overflow]} {
    error "no overflow in $build/grt_summary.txt"
}
close $channel

# ============================================================================
# Detailed routing
# ============================================================================

set drc_report $build/route_drc.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -verbose 1
set_thread_count $threads

set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
puts "Router violations: $markers"

set channel [open $build/route_summary.txt w]
puts $channel [format "overflow              %d" $overflow]
puts $channel [format "router_violations     %d" $markers]
close $channel

write_db $build/6_route.odb
