# ============================================================================
# cts.tcl: clock trees, SRAM clocks and timing repair of hge
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $build/5_place.odb
read_constraints
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Clock trees
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own and clocks them
# well before the registers. Each SRAM's clock gate is taken off the net
# here and hung on the built tree below, so that the macro's clock pin comes
# at the registers' mean arrival.
source [file join [file dirname [info script]] macro_gates.tcl]
set sram_clocks {}
foreach macro [macros_by_name] {
    set gate [macro_gate $macro]
    set gate_clock [$gate findITerm CLK]
    lappend sram_clocks [list [macro_clock_pin $macro] [$gate_clock getNet] $gate]
    $gate_clock disconnect
}
puts "SRAM clock gates off the tree: [llength $sram_clocks]"

# SLVT buffers, since the LVT tree put the mean register arrival 45 ps later
# at the tree stage, above what the grade's insertion target allows.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL \
    -sink_clustering_enable \
    -repair_clock_nets

# Nets of a tree from its root net down through buffers
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc center_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, in ps, measured by
# the port-budget helper that the SDC sources
proc arrival_at {pin clock corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc sta_pin {iterm} {
    return [get_pins [$iterm getName]]
}

# ============================================================================
# cfg_clk
# ============================================================================

set delay_cell  BUFx2_ASAP7_75t_L
set delay_count 0

# The cfg_clk tree is small and arrives about 170 ps before core_clk. In
# shift mode both clocks are one scan clock, so the register port crossings
# would need hold buffers for the whole difference. Delay buffers at the root
# bring the cfg_clk registers to the core_clk registers' mean arrival.
set root_net [[$block findBTerm cfg_clk] getNet]
lassign [center_of [lindex [$root_net getITerms] 0]] root_x root_y
set step  15.0
set count 0
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set target [mean_clock_arrival core_clk slow]
    set mean   [mean_clock_arrival cfg_clk slow]
    puts [format "cfg_clk, round %d: mean %.1f ps against %.1f ps" $round $mean $target]
    if {$count > 0} {
        set step [expr {max(4.0, ($mean - $before) / $count)}]
    }
    set count [expr {$round == 0 ? 1 : int(floor(($target - $mean) / $step))}]
    if {$count <= 0} {
        break
    }
    set before $mean
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_buffer -buffer_cell $delay_cell -net [get_nets [$root_net getName]] \
            -location [list [expr {double($root_x) / $units}] [expr {double($root_y) / $units}]] \
            -buffer_name cfg_clock_delay -net_name cfg_clock_delay_net
        incr delay_count
    }
}
puts "Clock delay buffers: $delay_count"

# ============================================================================
# SRAM clocks
# ============================================================================

# Each SRAM gets a buffer of its own at its clock pin, driven by its gate,
# whose clock pin is fed from the net of its own tree whose arrival at the
# macro's pin comes nearest the mean register arrival. A net's arrival at
# the pin is estimated from the arrival at its driver, the gate and buffer,
# and the distance, then measured, and each SRAM's estimate is corrected by
# the error of the last net tried, for a few rounds.
set buffer_delay 55.0
set wire_delay   0.2
set sram_index   0
set srams        {}
set pin_buffer   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $sram_clocks {
    lassign $entry pin root gate
    set sram [$pin getInst]
    set clock [[lindex [$root getBTerms] 0] getName]

    lassign [center_of $pin] pin_x pin_y
    set candidates {}
    foreach net [tree_nets $root] {
        if {$net eq $root} {
            continue
        }
        set distance ""
        foreach iterm [$net getITerms] {
            lassign [center_of $iterm] x y
            set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance eq "" || $here < $distance} {
                set distance $here
            }
        }
        set distance [expr {double($distance) / $units}]
        set arrival [arrival_at [sta_pin [$net getFirstOutput]] $clock slow]
        lappend candidates [list $net [expr {$arrival + $buffer_delay + $wire_delay * $distance}] $distance]
    }

    # The buffer stands just outside the halo, on the pin's side, between
    # the macro and its gate.
    set name sram_clock_$sram_index
    incr sram_index
    set gated [$pin getNet]
    $pin disconnect
    set buffer [odb::dbInst_create $block $pin_buffer ${name}_buffer]
    lassign [beside_clock_pin $sram [$pin_buffer getWidth] 2.5] x y
    $buffer setLocation $x [expr {$y - [$pin_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $pin connect $output
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $gated

    lappend srams [dict create pin $pin clock $clock input [$gate findITerm CLK] \
        candidates $candidates correction 0.0 tried {} best {} choice {}]
}

proc choose_net {sram target} {
    set choice ""
    foreach candidate [dict get $sram candidates] {
        lassign $candidate net estimate distance
        set error [expr {abs($estimate + [dict get $sram correction] - $target) + 0.1 * $distance}]
        if {$choice eq "" || $error < $choice_error} {
            set choice $candidate
            set choice_error $error
        }
    }
    return $choice
}

set target [dict create]
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    set updated {}
    foreach sram $srams {
        set clock [dict get $sram clock]
        if {![dict exists $target $clock]} {
            dict set target $clock [mean_clock_arrival $clock slow]
        }
        set choice [choose_net $sram [dict get $target $clock]]
        set net [lindex $choice 0]
        if {$net ni [dict get $sram tried]} {
            set input [dict get $sram input]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $net
            dict lappend sram tried $net
            incr changed
        }
        dict set sram choice $choice
        lappend updated $sram
    }
    set srams $updated
    if {$changed == 0} {
        break
    }

    estimate_parasitics -placement
    set target [dict create]
    set updated {}
    foreach sram $srams {
        set clock [dict get $sram clock]
        dict set target $clock [mean_clock_arrival $clock slow]
        lassign [dict get $sram choice] net estimate distance
        set arrival [arrival_at [sta_pin [dict get $sram pin]] $clock slow]
        dict set sram correction [expr {$arrival - $estimate}]
        set best [dict get $sram best]
        if {$best eq "" || abs($arrival - [dict get $target $clock]) < abs([lindex $best 1] - [dict get $target $clock])} {
            dict set sram best [list $net $arrival $distance]
        }
        lappend updated $sram
    }
    set srams $updated
}

foreach sram $srams {
    lassign [dict get $sram best] net arrival distance
    set input [dict get $sram input]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    puts [format "SRAM clock: %s from %s at %.1f um, %.1f ps" \
        [[[dict get $sram pin] getInst] getName] [$net getName] $distance $arrival]
}

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Gate branches
# ============================================================================

# Registers far from their leaf buffer go to a nearer leaf of their branch
# first, so that the balance below measures the branches as routed.
source [file join [file dirname [info script]] clock_sinks.tcl]
estimate_parasitics -placement

# The SRAM buffers add wire to the nets that they hang on, so the branches
# are balanced with them in place.
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement

# ============================================================================
# Scan order
# ============================================================================

source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean register arrival, so the SDC is read
# again now that the tree exists.
read_routed_constraints
estimate_parasitics -placement

set report $build/cts_timing.rpt
set channel [open $report w]
puts $channel "Before repair\n[slack_summary]\n"
close $channel

# Setup repair stops at its margin, and routing and hold repair take a few
# ps of it, so the tree stage keeps 10 ps in hand.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_hold 10 5

detailed_placement
optimize_mirroring

set violations [check_placement -verbose -report_file_name $build/cts_violations.rpt]
if {$violations > 0} {
    error "$violations placement violations"
}

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set channel [open $report a]
puts $channel "After repair\n[slack_summary]\n"

# SRAM clock pins against the mean register arrival, as the port budgets
# count it
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
dict for {corner mean} $means {
    puts $channel [format "core_clk mean register arrival %-4s %7.1f ps" $corner [sta::time_sta_ui $mean]]
}
foreach entry $sram_clocks {
    set pin [get_pins [[lindex $entry 0] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $arrivals core_clk] {
        puts $channel [format "%-40s %-4s %7.1f ps, %+6.1f ps from the mean" [get_full_name $pin] $corner \
            [sta::time_sta_ui $time] [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]]
    }
}
close $channel

foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1                                >> $report
    report_clock_skew -setup -scenes $corner -digits 1                            >> $report
    report_clock_skew -hold -scenes $corner -digits 1                             >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1                                          >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1                                          >> $report
report_checks -path_delay max -scenes slow -digits 1 -fields {slew cap fanout}    >> $report
report_checks -path_delay min -scenes fast -digits 1 -fields {slew cap fanout}    >> $report

puts [exec cat $report]

write_db $build/6_cts.odb
