# ============================================================================
# grt.tcl: global routing and repair of hge
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $build/6_cts.odb
read_routed_constraints

set block [ord::get_db_block]

# ============================================================================
# Global routing
# ============================================================================

# M1 holds the cell pins and the rails, so signals start on M2. M8 and M9
# carry the power grid only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set congestion_report $build/route_congestion.rpt
file delete -force $congestion_report

# The router's final table is kept, and an overflow stops the flow with the
# congested cells in the report.
proc route_globally {args} {
    global build
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set log [utl::teeStringEnd]

    set overflow -1
    set table {}
    set in_table 0
    foreach line [split $log "\n"] {
        if {[string match *GRT-0096* $line]} {
            set in_table 1
        }
        if {$in_table} {
            lappend table $line
            if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow]} {
                set in_table 0
            }
        }
    }
    set channel [open $build/route_overflow.txt a]
    puts $channel [join $table "\n"]
    close $channel

    if {$failed || $overflow != 0} {
        write_db $build/6_grt_failed.odb
        error "global routing overflows ($overflow): $message"
    }
    return $overflow
}

file delete -force $build/route_overflow.txt
set overflow [route_globally \
    -congestion_iterations 50 \
    -congestion_report_file $congestion_report \
    -verbose]

estimate_parasitics -global_routing

# Congestion map of the first global route. A failure to draw it is logged
# and does not stop the routing.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
if {[catch {
    save_image -width 500 \
        -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
        -display_option {"Heat Maps/Routing Congestion" true} \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $build/route_congestion.png
} message]} {
    puts "Congestion map not drawn: $message"
}

set report $build/route_timing.rpt
set channel [open $report w]
puts $channel "Global route\n[slack_summary]\n"
close $channel

# ============================================================================
# Repair at global route
# ============================================================================

proc needs_repair {} {
    foreach corner {slow fast} {
        if {[worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < 0} {
            return 1
        }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set checks [sta::redirect_string_end]
    return [regexp {VIOLATED} $checks]
}

# The repair times on the global route, and the design is then routed again
# in full. The incremental router stopped this repair on the first pass of
# release 2.1 with GRT-0228, an edge whose usage had wrapped below zero
# (65531 of 3300).
if {[needs_repair]} {
    repair_design -slew_margin 10
    repair_timing -setup -repair_tns 100 -verbose
    repair_hold 10 5
    detailed_placement
    set overflow [route_globally \
        -congestion_iterations 50 \
        -congestion_report_file $congestion_report \
        -verbose]

    estimate_parasitics -global_routing
    set channel [open $report a]
    puts $channel "Global route, repaired\n[slack_summary]\n"
    close $channel
}

set violations [check_placement -verbose -report_file_name $build/route_placement.rpt]
if {$violations > 0} {
    error "$violations placement violations"
}

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1                                          >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1                                          >> $report

set channel [open $build/grt_summary.txt w]
puts $channel [format "overflow              %d" $overflow]
close $channel

write_db $build/6_grt.odb

