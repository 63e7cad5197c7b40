# ============================================================================
# report.tcl: timing, area and picture of the final hge layout
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $final.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Parasitics
# ============================================================================

# The platform's extraction rules give one set of parasitics, read for each
# corner. Where extraction fails, the design is routed globally again and
# its wires are estimated, and the summary says so.
source $platform/setRC.tcl
set spef $final.spef
if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
} message]} {
    puts "Extraction failed: $message"
    set parasitics "global routing estimate"
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    set parasitics "extracted"
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The functional SDC as it stands, scan_en held at 0
set ::clock_tree_built 1
read_sdc $sdc_file

# ============================================================================
# Timing
# ============================================================================

set report $build/final_timing.rpt
set channel [open $report w]
puts $channel "Functional mode, $parasitics parasitics\n[slack_summary]\n"
close $channel

foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1                                >> $report
    report_clock_skew -setup -scenes $corner -digits 1                            >> $report
    report_clock_skew -hold -scenes $corner -digits 1                             >> $report
}
foreach {corner side} {slow max fast min slow min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end -digits 1                                      >> $report
}
foreach {corner side} {slow max fast min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 3 \
        -fields {slew cap fanout} -digits 1                                       >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1    >> $report

# Skew at each corner, for the summary
set skews {}
foreach corner {slow fast} {
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -scenes $corner -digits 1
        set lines [sta::redirect_string_end]
        set worst 0.0
        foreach {match value} [regexp -all -inline -line {(-?[\d.]+)\s+\S*\s*skew\s*$} $lines] {
            set worst [expr {max($worst, abs($value))}]
        }
        lappend skews [format "clock_skew_%-10s %8.1f" ${check}_$corner $worst]
    }
}

# ============================================================================
# Area and cells
# ============================================================================

# Utilization counts cells, taps and macros over the core, without fill.
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $units / $units}]
set counts     {cells 0 taps 0 fill 0 macros 0}
set areas      {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
set flavors    {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set cell_count [dict get $counts cells]

# Routing figures from the route stage
set route_figures {}
if {[file exists $build/route_summary.txt]} {
    set route_figures [string trim [exec cat $build/route_summary.txt]]
}

# ============================================================================
# Summary
# ============================================================================

set summary $build/final_summary.txt
set channel [open $summary w]
puts $channel "parasitics            $parasitics"
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        puts $channel [format "%-21s %8.1f" ${check}_worst_${corner}_ps [worst_slack -corner $corner -$side]]
        puts $channel [format "%-21s %8.1f" ${check}_tns_${corner}_ps [total_negative_slack -corner $corner -$side]]
    }
}
foreach line $skews {
    puts $channel $line
}
puts $channel [format "cells                 %8d" $cell_count]
puts $channel [format "cell_area_um2         %8.1f" [dict get $areas cells]]
puts $channel [format "taps                  %8d" [dict get $counts taps]]
puts $channel [format "fill_cells            %8d" [dict get $counts fill]]
puts $channel [format "macro_area_um2        %8.1f" [dict get $areas macros]]
puts $channel [format "core_area_um2         %8.1f" $core_area]
puts $channel [format "utilization_pct       %8.2f" [expr {100.0 * $used / $core_area}]]
dict for {flavor count} $flavors {
    puts $channel [format "cells_%-15s %8d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cell_count}]]
}
if {$route_figures ne ""} {
    puts $channel $route_figures
}
close $channel
puts [exec cat $summary]

# ============================================================================
# Picture
# ============================================================================

set die [$block getDieArea]
save_image -width 500 \
    -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/final.png
