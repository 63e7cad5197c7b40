# ============================================================================
# eco.tcl: last hold and slew fixes by threshold swap
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] names.tcl]

set stage_in  [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_final"}]
set stage_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "7_eco"}]

read_corner_libraries
read_db $build/$stage_in.odb

set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================

# The flow repairs hold on estimated wires, and extraction finds a few paths
# a few ps faster. The extraction of the routed database is read here, with
# the instance names that it was written with.
puts "eco: renamed [rename_instances $block] instances"
foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage_in.spef
}

read_routed_constraints
set_propagated_clock [all_clocks]

set report $build/${stage_out}_timing.rpt
set channel [open $report w]
puts $channel "Before\n[slack_summary]\n"
close $channel
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max 3 -sort_by_slack -format end -digits 1                            >> $report

# ============================================================================
# Clock trim by threshold swap
# ============================================================================

# The tree stage balances the gate branches on estimated wires, and a leaf
# net's arrival moves by 22 to 45 ps from that estimate once routed, so the
# core_clk register arrivals at SS come out wider than the tree stage left
# them (run record "Second full pass of hge_1g2"). The clock buffer of each
# leaf net whose earliest register lies more than the trim spread before
# the latest register is swapped to a slower threshold (SLVT to LVT to RVT,
# about 4 and 11 ps at SS), and where the leaf buffer has no slower flavour
# left, the buffer above it, unless an SRAM or a clock gate hangs below.
# The latest registers fix the window, since the tree's buffers are SLVT
# and none can be made faster. A swap needs no new wiring, and is taken back
# where the leaf's latest register would pass the window's end, or the worst
# setup slack would fall below its margin or the worst hold slack at either
# corner below zero, where they were not already. Registers of every branch
# are trimmed, the ungated ones too.

# Flavours of one footprint
proc faster_master {name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavor]} {
        return ""
    }
    set next [dict get {R L L SL SL ""} $flavor]
    if {$next eq ""} {
        return ""
    }
    set master [[ord::get_db] findMaster $base$next]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

proc slower_master {name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavor]} {
        return ""
    }
    set next [dict get {SL L L R R ""} $flavor]
    if {$next eq ""} {
        return ""
    }
    set master [[ord::get_db] findMaster $base$next]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

set trim_spread  36.0
set trim_setup    3.0

# Leaf nets of core_clk: each net that drives register clock pins, with the
# pins it drives
set leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk slow]} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    dict lappend leaves [[$iterm getNet] getName] $pin
}

proc trim_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals core_clk slow]]
}

proc trim_range {pins} {
    set low ""
    set high ""
    foreach pin $pins {
        set time [trim_arrival $pin]
        if {$low eq "" || $time < $low} {
            set low $time
        }
        if {$high eq "" || $time > $high} {
            set high $time
        }
    }
    return [list $low $high]
}

# Leaf nets below a clock buffer
proc trim_leaves_below {inst} {
    global leaves
    set found {}
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $leaves [$net getName]]} {
            lappend found [$net getName]
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [$load getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend queue [[$load findITerm Y] getNet]
            } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
                # An SRAM or a clock gate below: not a buffer to trim
                return ""
            }
        }
    }
    return $found
}

# Leaf net of each register
set leaf_of [dict create]
dict for {name pins} $leaves {
    foreach pin $pins {
        dict set leaf_of [get_full_name [get_cells -of_objects $pin]] $name
    }
}

# Swapped buffers of a round whose registers start a path below the setup
# margin, or end one below zero hold, where such paths were not there before
proc trim_offenders {swapped_by_leaf setup_floor hold_floor} {
    global leaf_of
    set offenders [dict create]
    foreach {side floor} [list max $setup_floor min $hold_floor] {
        foreach end [find_timing_paths -path_delay $side -slack_max $floor \
                -group_path_count 5000 -endpoint_path_count 1] {
            foreach point {startpoint endpoint} {
                set pin [get_property $end $point]
                if {[get_property $pin is_port]} {
                    continue
                }
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $leaf_of $cell]} {
                    set leaf [dict get $leaf_of $cell]
                    if {[dict exists $swapped_by_leaf $leaf]} {
                        dict set offenders [dict get $swapped_by_leaf $leaf] 1
                    }
                }
            }
        }
    }
    return [dict keys $offenders]
}

set trimmed 0
set kept 0
for {set round 0} {$round < 10} {incr round} {
    sta::worst_slack_cmd max
    set ranges [dict create]
    set earliest ""
    set latest ""
    dict for {name pins} $leaves {
        set range [trim_range $pins]
        dict set ranges $name $range
        lassign $range low high
        if {$earliest eq "" || $low < $earliest} {
            set earliest $low
        }
        if {$latest eq "" || $high > $latest} {
            set latest $high
        }
    }
    set bound [expr {$latest - $trim_spread}]
    puts [format "eco: clock trim, round %d: core_clk registers at SS from %.1f to %.1f ps" \
        $round $earliest $latest]
    if {$latest - $earliest <= $trim_spread} {
        break
    }

    # One step for each buffer a round
    set chosen [dict create]
    set swapped_by_leaf [dict create]
    dict for {name range} $ranges {
        if {[lindex $range 0] >= $bound} {
            continue
        }
        set buffer [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
        set below [list $name]
        while {[slower_master [[$buffer getMaster] getName]] eq ""} {
            set driver [[[$buffer findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set buffer ""
                break
            }
            set buffer [$driver getInst]
            set below [trim_leaves_below $buffer]
            if {[llength $below] == 0} {
                set buffer ""
                break
            }
        }
        if {$buffer eq ""} {
            continue
        }
        dict set chosen [$buffer getName] [list $buffer [$buffer getMaster] $below]
        foreach leaf $below {
            dict set swapped_by_leaf $leaf [$buffer getName]
        }
    }
    if {[dict size $chosen] == 0} {
        break
    }

    set setup_floor [expr {min([worst_slack -max], $trim_setup)}]
    set hold_floor  [expr {min([worst_slack -min], 0.0)}]
    dict for {name choice} $chosen {
        lassign $choice buffer master below
        $buffer swapMaster [slower_master [$master getName]]
    }

    # Taken back: a buffer whose leaves now pass the window's end, then the
    # buffers at either end of a path below the floors, until none is left
    sta::worst_slack_cmd max
    set back {}
    dict for {name choice} $chosen {
        lassign $choice buffer master below
        foreach leaf $below {
            if {[lindex [trim_range [dict get $leaves $leaf]] 1] > $latest} {
                lappend back $name
                break
            }
        }
    }
    for {set pass 0} {$pass < 5} {incr pass} {
        foreach name $back {
            lassign [dict get $chosen $name] buffer master below
            $buffer swapMaster $master
            dict unset chosen $name
            foreach leaf $below {
                dict unset swapped_by_leaf $leaf
            }
            incr kept
        }
        set back [trim_offenders $swapped_by_leaf $setup_floor $hold_floor]
        if {[llength $back] == 0} {
            break
        }
    }
    if {[llength $back] > 0} {
        error "eco: clock trim left paths below the floors after five passes"
    }
    puts "eco: clock trim, round $round: [dict size $chosen] buffers swapped to a slower threshold"
    incr trimmed [dict size $chosen]
    if {[dict size $chosen] == 0} {
        break
    }
}
puts "eco: $trimmed clock buffers trimmed, $kept swaps taken back"

# ============================================================================
# Hold by threshold swap
# ============================================================================

# A cell on a short path is swapped to the next slower threshold (SLVT to
# LVT, LVT to RVT). The flavours share one footprint and pin layout, so the
# wiring stands as routed and the parasitics stay valid. A cell is swapped
# only where the worst setup slack through it keeps 20 ps.
set hold_target  3.0
set setup_margin 20.0

set swaps 0
for {set round 0} {$round < 12} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_target \
        -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        break
    }

    # Paths go stale at the next timing query, so their driver pins are
    # read first, and every choice is made before the first swap.
    # The clock path ahead of the startpoint is left alone.
    set drivers {}
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set data 0
        set pins {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {!$data} {
                set data [expr {[get_full_name $pin] eq $start}]
                if {!$data || [get_property $pin is_port]} {
                    continue
                }
            }
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                lappend pins $pin
            }
        }
        lappend drivers $pins
    }

    set chosen {}
    foreach pins $drivers {
        set best ""
        foreach pin $pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set next [slower_master [[$inst getMaster] getName]]
            if {$next eq ""} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup < $setup_margin} {
                continue
            }
            if {$best eq "" || $setup > [lindex $best 2]} {
                set best [list $inst $next $setup]
            }
        }
        if {$best ne ""} {
            lassign $best inst next
            dict set chosen [$inst getName] [list $inst $next]
        }
    }

    # The swap goes through the database, which keeps the timer's cells of
    # both corners in step.
    set swapped [dict keys $chosen]
    dict for {name choice} $chosen {
        lassign $choice inst next
        $inst swapMaster $next
    }
    puts [format "eco: round %d, %d hold endpoints under %.1f ps, %d cells swapped" \
        $round [llength $ends] $hold_target [llength $swapped]]
    puts [slack_summary]
    incr swaps [llength $swapped]
    if {[llength $swapped] == 0} {
        break
    }
}
puts "eco: $swaps cells swapped to a slower threshold"

# ============================================================================
# Setup by threshold swap
# ============================================================================

# On a path below the setup target the data cell with the most delay is
# swapped to the next faster threshold (RVT to LVT, LVT to SLVT), on the
# same footprint, where the hold slack through it keeps a margin. The SLVT
# share stays far below its limit, since only a few paths are touched.
set setup_target 3.0
set hold_keep    15.0

set quicker 0
for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_target \
        -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        break
    }

    set paths {}
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set data 0
        set steps {}
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {!$data} {
                set data [expr {[get_full_name $pin] eq $start}]
                set previous $arrival
                continue
            }
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                lappend steps [list $pin [expr {$arrival - $previous}]]
            }
            set previous $arrival
        }
        lappend paths $steps
    }

    set chosen {}
    foreach steps $paths {
        foreach step [lsort -real -decreasing -index 1 $steps] {
            lassign $step pin delay
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[$inst isDoNotTouch]} {
                continue
            }
            set next [faster_master [[$inst getMaster] getName]]
            if {$next eq "" || [get_property $pin slack_min] < $hold_keep} {
                continue
            }
            dict set chosen [$inst getName] [list $inst $next]
            break
        }
    }

    dict for {name choice} $chosen {
        lassign $choice inst next
        $inst swapMaster $next
    }
    puts [format "eco: round %d, %d setup endpoints under %.1f ps, %d cells swapped" \
        $round [llength $ends] $setup_target [dict size $chosen]]
    puts [slack_summary]
    incr quicker [dict size $chosen]
    if {[dict size $chosen] == 0} {
        break
    }
}
puts "eco: $quicker cells swapped to a faster threshold for setup"

# ============================================================================
# Hold at macro inputs by an earlier macro clock
# ============================================================================

# Where the data path of an SRAM input has no cell left to slow, the SRAM's
# own clock buffer, which drives that one clock pin, is swapped to a faster
# threshold so that the SRAM captures earlier. The SRAM inputs have hundreds
# of ps of setup to spare. A swap stays only where the worst hold improves
# and the worst setup keeps its margin.
set endpoints {}
foreach end [find_timing_paths -path_delay min -slack_max $hold_target \
        -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_property $end endpoint]
}
set clock_buffers {}
foreach pin $endpoints {
    set macro [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        dict set clock_buffers [[$driver getInst] getName] [$driver getInst]
    }
}

set earlier 0
dict for {name buffer} $clock_buffers {
    set master [$buffer getMaster]
    set next [faster_master [$master getName]]
    if {$next eq ""} {
        continue
    }
    set hold_before  [worst_slack -min]
    set setup_before [worst_slack -max]
    $buffer swapMaster $next
    set hold_after  [worst_slack -min]
    set setup_after [worst_slack -max]
    if {$hold_after <= $hold_before || $setup_after < min($setup_before, $setup_margin)} {
        $buffer swapMaster $master
        puts [format "eco: %s kept, hold %.1f to %.1f ps" $name $hold_before $hold_after]
        continue
    }
    puts [format "eco: %s to %s, hold %.1f to %.1f ps" $name [$next getName] $hold_before $hold_after]
    incr earlier
}
puts "eco: $earlier SRAM clock buffers swapped to a faster threshold"

# ============================================================================
# Slew by threshold swap
# ============================================================================

# The Liberty limit is 320 ps at both corners, and sign-off's extraction put
# the loads of a long repair-buffer net 4 ps over it at FF. The driver of
# each net with a load within 8 ps of the limit is swapped to the next
# faster threshold, which drives harder on the same footprint, where its
# hold slack keeps 15 ps.
set slew_limit 312
set hold_keep  15.0

set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]

set drivers {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        error "eco: slew report names $name, which is not a pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $driver
    }
}

set faster 0
dict for {name driver} $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set next [faster_master [[$inst getMaster] getName]]
    set hold [get_property $driver slack_min]
    if {$next eq "" || $hold < $hold_keep} {
        puts [format "eco: slew at %s left, hold slack %.1f ps" $name $hold]
        continue
    }
    $inst swapMaster $next
    incr faster
}
puts "eco: [dict size $drivers] drivers near the slew limit, $faster swapped to a faster threshold"

set channel [open $report a]
puts $channel "After $swaps slower, $quicker faster for setup, $earlier clock and $faster faster threshold swaps\n[slack_summary]\n"
close $channel
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max 3 -sort_by_slack -format end -digits 1                            >> $report
report_check_types -max_slew -violators                                          >> $report

write_db  $build/$stage_out.odb
write_def $build/$stage_out.def
