# ============================================================================
# clock_leaves.tcl: core_clk register arrivals at SS by leaf net
# ============================================================================

# One line a leaf net (a net of the tree that drives register clock pins):
# its name, its buffer's cell, the clock gate above it (or "root"), the
# buffers between, the registers and their earliest and latest arrival at
# SS, in ps. Extracted wires where CLOCK_SPEF is given, else placement
# estimates. make clock-leaves compares the tree stage with the final layout.

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database $::env(CLOCK_DB)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set output   $::env(LEAF_OUT)

read_corner_libraries
read_db $database
set block [ord::get_db_block]
if {$spef ne ""} {
    source $platform/setRC.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
} else {
    read_routed_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

set leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} {
        continue
    }
    dict lappend leaves [[$iterm getNet] getName] [sta::time_sta_ui [dict get $times core_clk slow]]
}
if {[dict size $leaves] == 0} {
    error "clock_leaves: no core_clk register found"
}

set channel [open $output w]
dict for {name times} $leaves {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set levels 0
    set gate root
    set up $net
    while {1} {
        set source [$up getFirstOutput]
        if {$source eq "NULL"} {
            break
        }
        set inst [$source getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            break
        }
        incr levels
        set up [[$inst findITerm A] getNet]
    }
    set sorted [lsort -real $times]
    puts $channel [format "%s %s %s %d %d %.1f %.1f" $name $cell $gate $levels \
        [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}
close $channel
puts "clock_leaves: [dict size $leaves] leaf nets written to $output"
