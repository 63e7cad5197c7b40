# ============================================================================
# place.tcl: timing-driven placement and repair of hge
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_libraries
read_db $build/4_scan.odb

# A constraint that matches nothing stops the flow.
utl::teeStringBegin
read_constraints
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        error "the SDC names an object that does not exist: $line"
    }
}

# So does an unconstrained endpoint, a missing clock or a loop.
if {![check_setup -verbose]} {
    error "check_setup failed"
}

set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The scan inputs are tied low until the chains are stitched, and repair
# must not buffer that net.
set scan_tie [get_nets -quiet scan_tie_low]
if {$scan_tie ne ""} {
    set_dont_touch $scan_tie
}

# ============================================================================
# Global placement
# ============================================================================

# Synthesis buffers are removed, so that placement sees the logic and repair
# buffers it where the wires are. Every port gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

set density $::env(PLACE_DENSITY)
global_placement -timing_driven -routability_driven -density $density

# Scan chains are stitched in placement order.
source [file join [file dirname [info script]] stitch.tcl]

# Spare cells, after the chains so that the spare flops stay off them
source [file join [file dirname [info script]] spares.tcl]

# Each SRAM's clock gate goes beside the macro's clock pin, a buffer's width
# out, since the tree stage puts the pin's own clock buffer between them.
source [file join [file dirname [info script]] macro_gates.tcl]
set pin_buffer_width [expr {double([[[ord::get_db] findMaster BUFx4_ASAP7_75t_L] getWidth]) / $units}]
foreach macro [macros_by_name] {
    set gate [macro_gate $macro]
    set master [$gate getMaster]
    lassign [beside_clock_pin $macro [$master getWidth] [expr {2.8 + $pin_buffer_width}]] x y
    $gate setLocation $x [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    puts [format "SRAM clock gate: %s at %.2f %.2f um" [$gate getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# A 90-load repair buffer in the crowded west read 157 ps of slew here and
# 321 ps at FF once routed and extracted, over the 320 ps limit. Fanout is
# capped at 32 in the flow so that such nets are split before routing, and
# slew is repaired with 10% to spare.
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -verbose
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

# The legal placement comes first, so that setup repair sees real wires.
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -verbose

# Setup repair can leave a net over its slew limit, so slew and capacitance
# are repaired once more.
repair_design -slew_margin 10

detailed_placement
optimize_mirroring

set violations [check_placement -verbose -report_file_name $build/place_violations.rpt]
if {$violations > 0} {
    error "$violations placement violations"
}

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set report $build/place_timing.rpt
report_worst_slack -max -digits 1                                  > $report
report_tns -digits 1                                               >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1                           >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1             >> $report

# Slew and capacitance misses, leaving out the scan inputs' tie net, which
# is constant and goes away when the chains are stitched.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 1
set checks [sta::redirect_string_end]
set tie_pins {}
foreach pin [get_pins -of_objects [get_nets -quiet scan_tie_low]] {
    dict set tie_pins [get_full_name $pin] 1
}
set channel [open $build/place_electrical.rpt w]
set misses 0
foreach line [split $checks "\n"] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
        if {[dict exists $tie_pins $pin]} {
            continue
        }
        incr misses
    }
    puts $channel $line
}
close $channel

# Cells, area and utilization. Utilization counts cells, taps and macros
# over the core, as the specification defines it.
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_count 0
set tap_count  0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set flavors    {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr tap_count
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        }
    }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

set channel [open $build/place_summary.txt w]
puts $channel [format "worst_setup_slack_ps  %.1f" [worst_slack -max]]
puts $channel [format "setup_tns_ps          %.1f" [total_negative_slack -max]]
puts $channel [format "slew_cap_misses       %d" $misses]
puts $channel [format "cells                 %d" $cell_count]
puts $channel [format "cell_area_um2         %.1f" $cell_area]
puts $channel [format "taps                  %d" $tap_count]
puts $channel [format "tap_area_um2          %.1f" $tap_area]
puts $channel [format "macro_area_um2        %.1f" $macro_area]
puts $channel [format "core_area_um2         %.1f" $core_area]
puts $channel [format "utilization_pct       %.2f" [expr {100.0 * $utilization}]]
dict for {flavor count} $flavors {
    puts $channel [format "cells_%-15s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cell_count}]]
}
close $channel
puts [exec cat $build/place_summary.txt]

# Layout picture, without the grid that covers the cells
set die [$block getDieArea]
save_image -width 1200 \
    -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/place.png

write_db $build/5_place.odb
