# ============================================================================
# eco.tcl: last hold fixes by threshold swap on routed hge
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $build/6_final.odb

set block [ord::get_db_block]

# ============================================================================
# Names
# ============================================================================

# A Verilog or SPEF reader cannot hold a cell and a wire of one name, so an
# instance that shares a net's name is renamed. The layout is unchanged.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        set fresh ${name}_buffer
        if {[$block findInst $fresh] ne "NULL" || [$block findNet $fresh] ne "NULL"} {
            error "cannot rename $name: $fresh is taken"
        }
        $inst rename $fresh
        puts "eco: renamed $name to $fresh"
    }
}

# ============================================================================
# Parasitics
# ============================================================================

# The flow repairs hold on estimated wires, and extraction finds a few paths
# a few ps faster. The same extraction as the final report is read here.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
}

read_routed_constraints 0
set_propagated_clock [all_clocks]

set report $build/eco_timing.rpt
set channel [open $report w]
puts $channel "Before\n[slack_summary]\n"
close $channel
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max 3 -sort_by_slack -format end -digits 1                            >> $report

# ============================================================================
# Hold by threshold swap
# ============================================================================

# A cell on a short path is swapped to the next slower threshold (SLVT to
# LVT, LVT to RVT). The flavours share one footprint and pin layout, so the
# wiring stands as routed and the parasitics stay valid. A cell is swapped
# only where the worst setup slack through it keeps 20 ps.
set hold_target  3.0
set setup_margin 20.0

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

set channel [open $report a]
puts $channel "After $swaps threshold swaps\n[slack_summary]\n"
close $channel
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max 3 -sort_by_slack -format end -digits 1                            >> $report

write_db  $build/7_eco.odb
write_def $build/7_eco.def
