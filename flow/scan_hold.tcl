# ============================================================================
# scan_hold.tcl: clock arrivals at scan inputs behind hold buffers
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $final.spef
}
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc_file] hge_shift.sdc]
sta::worst_slack_cmd max

set block [ord::get_db_block]

proc arrival_fast {inst} {
    set pin [get_pins [[$inst findITerm CLK] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get [lindex [dict values $arrivals] 0] fast]]
}

# Each hold buffer chain that a flop drives and that ends at a scan input
# gives the launch arrival minus the capture arrival at FF.
set differences {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set launch [arrival_fast [$driver getInst]]
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [[[$current findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                lappend queue $load
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend differences [expr {$launch - [arrival_fast $load]}]
            }
        }
    }
}
if {[llength $differences] == 0} {
    error "no hold buffer chain from a flop to a scan input"
}

set differences [lsort -real $differences]
set not_earlier 0
foreach difference $differences {
    if {$difference >= 0} {
        incr not_earlier
    }
}
set channel [open $build/scan_hold.txt w]
puts $channel [format "%-28s %8d" scan_input_chains [llength $differences]]
puts $channel [format "%-28s %8d" launch_not_earlier_at_ff $not_earlier]
puts $channel [format "%-28s %8.1f" launch_minus_capture_min [lindex $differences 0]]
puts $channel [format "%-28s %8.1f" launch_minus_capture_median [lindex $differences [expr {[llength $differences] / 2}]]]
puts $channel [format "%-28s %8.1f" launch_minus_capture_max [lindex $differences end]]
close $channel
puts [exec cat $build/scan_hold.txt]
