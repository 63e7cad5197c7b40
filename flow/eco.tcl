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

# The tree stage balances the gate branches on estimated wires, and a group
# of registers can arrive up to 17 ps off its estimate once routed. While
# the core_clk register arrivals at SS spread over more than 35 ps, the
# clock buffers below the gate of the earliest group are swapped to the next
# slower threshold, one level a round, nearest the gate first. This moves
# the whole group and needs no new wiring. The ungated registers are not
# trimmed.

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

set trim_spread 35.0

proc register_group {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Clock buffers below a gate, level by level from the gate
proc branch_levels {gate} {
    set levels {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set level {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                lappend level $inst
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        if {[llength $level] > 0} {
            lappend levels $level
        }
        set nets $next
    }
    return $levels
}

set groups {}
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
    dict lappend groups [register_group $iterm] $pin
}

set trimmed 0
for {set round 0} {$round < 40} {incr round} {
    sta::worst_slack_cmd max
    set low ""
    set high ""
    dict for {gate pins} $groups {
        foreach pin $pins {
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            set time [sta::time_sta_ui [dict get $arrivals core_clk slow]]
            if {$low eq "" || $time < [lindex $low 0]} {
                set low [list $time $gate]
            }
            if {$high eq "" || $time > $high} {
                set high $time
            }
        }
    }
    lassign $low earliest gate
    puts [format "eco: clock trim, round %d: core_clk registers at SS from %.1f to %.1f ps" $round $earliest $high]
    if {$high - $earliest <= $trim_spread || $gate eq ""} {
        break
    }

    # The shallowest level that still has a slower flavour
    set swapped 0
    foreach level [branch_levels $gate] {
        foreach inst $level {
            set slower [slower_master [[$inst getMaster] getName]]
            if {$slower ne ""} {
                $inst swapMaster $slower
                incr swapped
            }
        }
        if {$swapped > 0} {
            break
        }
    }
    puts "eco: clock trim, [$gate getName]: $swapped buffers swapped to a slower threshold"
    if {$swapped == 0} {
        break
    }
    incr trimmed $swapped
}
puts "eco: $trimmed clock buffers trimmed"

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
