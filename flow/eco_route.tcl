# ============================================================================
# eco_route.tcl: repair and routing of the patched nets
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $build/8_patch.odb
read_routed_constraints

set block [ord::get_db_block]

set channel [open $build/8_patch_nets.txt]
set patch_nets [split [string trim [read $channel]] "\n"]
close $channel

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# Nets of the patch
# ============================================================================

# The patch's nets lose their wires and are marked for the incremental
# global route by taking one pin off and back. Every other net is then held,
# so that repair buffers only the patch's nets and the router keeps the base
# wiring. Spare gates and their ties are held for good.
global_route -start_incremental

set changed {}
# A net that the patch stage created has no global route, and the
# incremental router takes up only nets created or changed in its own
# session, so each such net is made again here under its own name.
set created 0
foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set iterms [$net getITerms]
        set sig_type [$net getSigType]
        foreach iterm $iterms {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $sig_type
        foreach iterm $iterms {
            $iterm connect $net
        }
        incr created
    } else {
        odb::dbWire_destroy $wire
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    dict set changed $name 1
}

set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
}

set spare_cells 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr spare_cells
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
puts "eco_route: [dict size $changed] patch nets ($created made again), [llength $held_nets] held, $spare_cells spare gates held"

# ============================================================================
# Repair
# ============================================================================

set report $build/8_route_timing.rpt
set channel [open $report w]
close $channel

proc timing_note {title} {
    global report
    estimate_parasitics -placement
    set channel [open $report a]
    puts $channel "$title\n[slack_summary]\n"
    close $channel
    puts "eco_route: $title\n[slack_summary]"
}

timing_note "Patch, placement estimate"

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [$inst getPlacementStatus]
}

repair_design -slew_margin 10
repair_hold 10 5

timing_note "Patch repaired, placement estimate"

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1                                          >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1                                          >> $report

# Repair cells are legalized with every earlier cell held.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend added $inst
    }
}
detailed_placement
dict for {name status} $cells_before {
    [$block findInst $name] setPlacementStatus $status
}
puts "eco_route: [llength $added] repair cells"

set violations [check_placement -verbose -report_file_name $build/8_route_placement.rpt]
if {$violations > 0} {
    error "$violations placement violations"
}

# With the base wires in place, detailed routing stopped twice with no
# access point at the scan input of a net that the patch never touched
# (DRT-1231), in its first pass and in its third, so every signal net loses
# its wires and is laid again along its global route, as the base was. The
# clock nets keep their wires, so the tree's arrivals stay as signed off.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco_route: $rerouted signal nets to route"

global_route -end_incremental -congestion_report_file $build/8_route_congestion.rpt

set unrouted {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "eco_route: [llength $unrouted] patch nets have no global route: [lrange $unrouted 0 9]"
}

foreach net $held_nets {
    $net setDoNotTouch 0
}

# ============================================================================
# Detailed routing
# ============================================================================

# Should the router still find no access point at a pin, that pin's net
# loses its wires too and the routing is run again, at most three times.
set drc_report $build/8_route_drc.rpt
set_thread_count $::env(ROUTE_THREADS)
set extra_nets {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $drc_report \
            -drc_report_iter_step 5 \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"]
    if {$attempt > 3 || [llength $pins] == 0} {
        error "eco_route: detailed routing failed: $message"
    }
    foreach {line name} $pins {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend extra_nets [$net getName]
        puts "eco_route: attempt $attempt, no access point at $name, net [$net getName] routed again"
    }
}
set_thread_count $threads

set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
puts "eco_route: router violations $markers"

# Every signal net with two pins or more must have wires, since the router
# passes over a net that has no global route without a word.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "eco_route: [llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}

# ============================================================================
# Fill and supplies
# ============================================================================

set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers

set violations [check_placement -verbose -report_file_name $build/8_route_placement.rpt]
if {$violations > 0} {
    error "$violations placement violations after fill"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
}

# ============================================================================
# Scan chains
# ============================================================================

# The chains are traced from their ports through buffers to each scan
# input in turn, for the shift simulation and the chain figures.
proc next_scan_input {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend found {*}[next_scan_input [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set chain_report [open $build/8_scan_chains.txt w]
puts $chain_report [format "%-6s %-9s %-7s %-50s %s" chain clock length first last]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set loads [next_scan_input $net]
        if {[llength $loads] != 1} {
            break
        }
        set flop [lindex $loads 0]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $loads] > 1 || [llength $flops] == 0} {
        error "eco_route: scan chain $chain branches or is empty"
    }
    puts $chain_report [format "%-6d %-9s %-7d %-50s %s" $chain [expr {$chain == 15 ? "cfg_clk" : "core_clk"}] \
        [llength $flops] [string map {\\ {}} [[lindex $flops 0] getName]] \
        [string map {\\ {}} [[lindex $flops end] getName]]]
}
close $chain_report

set channel [open $build/8_route_summary.txt w]
puts $channel [format "repair_cells          %d" [llength $added]]
puts $channel [format "nets_routed           %d" [expr {$rerouted + [llength [lsort -unique $extra_nets]]}]]
puts $channel [format "route_attempts        %d" $attempt]
puts $channel [format "router_violations     %d" $markers]
close $channel

write_db  $build/8_final.odb
write_def $build/8_final.def
