# ============================================================================
# worklist.tcl: failing setup paths grouped by unit and stage
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database $::env(WORKLIST_DB)
set spef     [expr {[info exists ::env(WORKLIST_SPEF)] ? $::env(WORKLIST_SPEF) : ""}]
set output   $::env(WORKLIST_OUT)
set limit    [expr {[info exists ::env(WORKLIST_SLACK)] ? $::env(WORKLIST_SLACK) : 0.0}]

read_corner_libraries
read_db $database

# Routed and extracted, placed with a clock tree, or placed with ideal clocks
source $platform/setRC.tcl
if {$spef ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
} elseif {[info exists ::env(WORKLIST_TREE)]} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    read_sdc $sdc_file
    estimate_parasitics -placement
}

# ============================================================================
# Paths
# ============================================================================

# Unit of a pin from the hierarchy kept in register names, or "port"
proc unit_of {pin_name} {
    if {![string match */* $pin_name]} {
        return port
    }
    set instance [file dirname $pin_name]
    if {[regexp {^\\?([a-z_]+)[.\[]} $instance -> unit]} {
        return $unit
    }
    return top
}

proc is_buffer {cell_name} {
    return [regexp {^(BUF|INV|HB)} $cell_name]
}

set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]

set groups [dict create]
set channel [open $output w]
puts $channel [format "%-9s %-24s %-24s %8s %5s %7s %5s %7s %7s %6s %s" \
    slack start_unit end_unit logic_ps gates buffer_ps bufs wire_ps launch_ps fanout endpoint]

foreach path_end $ends {
    set slack  [get_property $path_end slack]
    set points [get_property $path_end points]
    set start  [get_full_name [get_property [lindex $points 0] pin]]
    set end    [get_full_name [get_property [lindex $points end] pin]]

    set logic 0.0
    set buffers 0.0
    set wire 0.0
        set gates 0
    set buffer_count 0
    set fanout_max 0
    set launch [get_property [lindex $points 0] arrival]
    set previous_arrival ""
    set previous_pin ""
    set index 0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set pin_object $pin
            if {![$pin_object is_top_level_port] && [get_property $pin_object direction] eq "output"} {
                set cell [get_property [get_cells -of_objects $pin_object] ref_name]
                if {[is_buffer $cell]} {
                    set buffers [expr {$buffers + $step}]
                    incr buffer_count
                } else {
                    set logic [expr {$logic + $step}]
                    incr gates
                }
                set net [get_nets -of_objects $pin_object]
                set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
                set fanout_max [expr {max($fanout_max, $loads)}]
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous_arrival $arrival
        set previous_pin $pin
        incr index
    }
    set stage "[unit_of $start] -> [regsub -all {\[\d+\]|_reg/.*|/D$} $end {}]"
    if {![dict exists $groups $stage]} {
        dict set groups $stage [list $slack 0 $logic $buffers $wire $fanout_max]
    }
    dict set groups $stage [lreplace [dict get $groups $stage] 1 1 [expr {[lindex [dict get $groups $stage] 1] + 1}]]
    puts $channel [format "%-9.1f %-24s %-24s %8.1f %5d %7.1f %5d %7.1f %7.1f %6d %s" \
        $slack [unit_of $start] [unit_of $end] $logic $gates $buffers $buffer_count $wire $launch \
        $fanout_max $end]
}
close $channel

# One line a stage, by its worst path
set channel [open [file rootname $output]_stages.txt w]
puts $channel [format "%-60s %9s %5s %8s %9s %7s %6s" stage worst_ps ends logic_ps buffer_ps wire_ps fanout]
dict for {stage values} $groups {
    lassign $values worst count logic buffers wire fanout
    puts $channel [format "%-60s %9.1f %5d %8.1f %9.1f %7.1f %6d" $stage $worst $count $logic $buffers $wire $fanout]
}
close $channel
puts "worklist: [llength $ends] endpoints below $limit ps at SS written to $output"

# The worst paths in full
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [file rootname $output]_paths.rpt
