# ============================================================================
# hold_sinks.tcl: what the hold buffer chains of the final layout feed
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$final.odb"}]
read_db $database
set block [ord::get_db_block]

# A chain starts at a hold buffer whose driver is no hold buffer.
set buffers 0
set masters {}
set chains  0
set loads   {scan_input 0 sram_input 0 other_input 0}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr buffers
    dict incr masters [[$inst getMaster] getName]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
        continue
    }
    incr chains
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
                dict incr loads scan_input
            } elseif {[[$load getMaster] isBlock]} {
                dict incr loads sram_input
            } else {
                dict incr loads other_input
            }
        }
    }
}

set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$build/hold_sinks.txt"}]
set channel [open $report w]
puts $channel [format "%-16s %8d" hold_buffers $buffers]
puts $channel [format "%-16s %8d" chains $chains]
dict for {kind count} $loads {
    puts $channel [format "%-16s %8d" $kind $count]
}
dict for {master count} $masters {
    puts $channel [format "%-24s %8d" $master $count]
}

# Release 1.1's target, which the grade keeps
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 2350}]
set passed [expr {$buffers > 0 && $buffers <= $limit}]
puts $channel [format "%s  hold_cells %d, limit %d" [expr {$passed ? "PASS" : "FAIL"}] $buffers $limit]
close $channel
puts [exec cat $report]
if {!$passed && [info exists ::env(HOLD_CHECK)]} {
    error "hold_sinks: $buffers hold cells, limit $limit"
}
