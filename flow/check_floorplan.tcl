# ============================================================================
# check_floorplan.tcl: placed database against floorplan and scan targets
# ============================================================================

set database  [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/5_place.odb"}]
set targets   [expr {[info exists ::env(FLOORPLAN_TARGETS)] ? $::env(FLOORPLAN_TARGETS) \
                         : [file join [file dirname [info script]] floorplan_targets.tcl]}]
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) \
                         : [file join [file dirname [file dirname [info script]]] constraints hge_pins.txt]}]

set failures 0
set items    0

proc result {item passed message} {
    global failures items
    incr items
    if {$passed} {
        puts [format "PASS  %-16s %s" $item $message]
    } else {
        puts [format "FAIL  %-16s %s" $item $message]
        incr failures
    }
}

# A short list of names for a message
proc some {names} {
    set shown [string map {\\ {}} [lrange $names 0 4]]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

proc microns {value} {
    global units
    return [expr {double($value) / $units}]
}

# ============================================================================
# Geometry helpers
# ============================================================================

# The macro edge that its signal pins lie on, or "none"
proc pin_edge {inst} {
    set box [$inst getBBox]
    set left ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set rect [$iterm getBBox]
        if {$left eq ""} {
            lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] left bottom right top
        } else {
            set left   [expr {min($left, [$rect xMin])}]
            set bottom [expr {min($bottom, [$rect yMin])}]
            set right  [expr {max($right, [$rect xMax])}]
            set top    [expr {max($top, [$rect yMax])}]
        }
    }
    if {$left eq ""} {
        return none
    }

    # The pins must hug one edge: within a tenth of the macro's depth of it.
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set spans [dict create \
        west  [list [expr {$right - [$box xMin]}] $width] \
        east  [list [expr {[$box xMax] - $left}] $width] \
        south [list [expr {$top - [$box yMin]}] $height] \
        north [list [expr {[$box yMax] - $bottom}] $height]]
    dict for {edge span} $spans {
        lassign $span depth size
        if {$depth <= 0.1 * $size} {
            return $edge
        }
    }
    return none
}

proc opposite {edge} {
    return [dict get {west east east west south north north south} $edge]
}

# The nearest macro of a list beyond one edge of inst, overlapping it along
# that edge, with the gap to it; empty when there is none.
proc facing {inst edge others} {
    set box [$inst getBBox]
    set nearest ""
    set best ""
    foreach other $others {
        if {$other eq $inst} {
            continue
        }
        set rect [$other getBBox]
        if {$edge in {west east}} {
            set overlap [expr {min([$box yMax], [$rect yMax]) - max([$box yMin], [$rect yMin])}]
            set gap [expr {$edge eq "east" ? [$rect xMin] - [$box xMax] : [$box xMin] - [$rect xMax]}]
        } else {
            set overlap [expr {min([$box xMax], [$rect xMax]) - max([$box xMin], [$rect xMin])}]
            set gap [expr {$edge eq "north" ? [$rect yMin] - [$box yMax] : [$box yMin] - [$rect yMax]}]
        }
        if {$overlap > 0 && $gap >= 0 && ($best eq "" || $gap < $best)} {
            set nearest $other
            set best $gap
        }
    }
    return [list $nearest $best]
}

# The die edge that a port's pin touches, or "none"
proc port_edge {bterm die} {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            continue
        }
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}

# ============================================================================
# Pin table helpers
# ============================================================================

# The box that a table line ends with, given twice, in database units and
# in um; empty when the two do not agree.
proc table_box {fields units} {
    if {[llength $fields] < 8 || ![string is integer -strict $units] || $units <= 0} {
        return ""
    }
    set box [lrange $fields end-7 end-4]
    foreach value $box value_um [lrange $fields end-3 end] {
        if {![string is integer -strict $value] || [format %.3f [expr {double($value) / $units}]] ne $value_um} {
            return ""
        }
    }
    return $box
}

proc box_microns {box} {
    set values {}
    foreach value $box {
        lappend values [format %.3f [microns $value]]
    }
    return [join $values " "]
}

# ============================================================================
# Scan chain helpers
# ============================================================================

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Scan inputs and scan_out ports that a net reaches, directly or through
# buffers and inverters, as {instance ...} and {port ...} pairs.
proc chain_loads {net visited_name} {
    global scan_masters
    upvar $visited_name visited
    set found {}
    if {$net eq "NULL" || [info exists visited([$net getName])]} {
        return $found
    }
    set visited([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $scan_masters $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list instance $inst]
            }
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[chain_loads [$output getNet] visited]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

proc flop_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ============================================================================
# Checks
# ============================================================================

proc check_design {} {
    global database targets pin_table units failures
    global target_utilization target_aspect macro_master occupancy_banks feature_banks
    global occupancy_bank_count feature_bank_count macro_keepout_um occupancy_pin_edge
    global port_edges signal_layer_bottom signal_layer_top scan_chains scan_masters flop_masters

    source $targets
    if {![file exists $database]} {
        error "no database at $database"
    }
    read_db $database

    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    puts "Database $database, targets $targets, pins $pin_table"

    # ------------------------------------------------------------------------
    # Utilization and aspect
    # ------------------------------------------------------------------------

    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]
            || [string match FILL* [$master getName]]} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_width  [microns [$core dx]]
    set core_height [microns [$core dy]]
    set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
    result utilization [expr {$utilization <= $target_utilization + 1e-9}] \
        [format "%.1f%% of a %.2f x %.2f um core (at most %.1f%%)" \
            [expr {100 * $utilization}] $core_width $core_height [expr {100 * $target_utilization}]]

    set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
    result aspect [expr {$aspect <= $target_aspect + 1e-9}] \
        [format "%.3f:1 (at most %.2f:1)" $aspect $target_aspect]

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    set occupancy {}
    set feature   {}
    set macros    {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} {
            continue
        }
        lappend macros $inst
        if {[string match $occupancy_banks [$inst getName]]} {
            lappend occupancy $inst
        } elseif {[string match $feature_banks [$inst getName]]} {
            lappend feature $inst
        }
    }
    result macros [expr {[llength $occupancy] == $occupancy_bank_count && [llength $feature] == $feature_bank_count
                         && [llength $macros] == $occupancy_bank_count + $feature_bank_count}] \
        "[llength $occupancy] occupancy and [llength $feature] feature banks of [llength $macros] $macro_master\
         (expected $occupancy_bank_count and $feature_bank_count)"

    set unplaced {}
    foreach inst $macros {
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
        }
    }
    result macro_placed [expr {[llength $unplaced] == 0}] \
        [expr {[llength $unplaced] ? "not placed: [some $unplaced]" : "every macro is placed"}]

    # Keep-out: a halo, a hard blockage or rows cut around the macro, with
    # no other cell inside it.
    set keepout [expr {round($macro_keepout_um * $units)}]
    set rows {}
    foreach row [$block getRows] {
        lappend rows [$row getBBox]
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set rect [$inst getBBox]
            lappend cells [list [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set missing {}
    set intruded {}
    set kinds {}
    foreach inst $macros {
        set box [$inst getBBox]
        set left   [expr {[$box xMin] - $keepout}]
        set bottom [expr {[$box yMin] - $keepout}]
        set right  [expr {[$box xMax] + $keepout}]
        set top    [expr {[$box yMax] + $keepout}]

        set kind ""
        set halo [$inst getHalo]
        if {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $keepout} {
            set kind halo
        }
        foreach blockage [$block getBlockages] {
            set rect [$blockage getBBox]
            if {$kind eq "" && ![$blockage isSoft] && [$rect xMin] <= $left && [$rect yMin] <= $bottom
                && [$rect xMax] >= $right && [$rect yMax] >= $top} {
                set kind blockage
            }
        }
        if {$kind eq ""} {
            set kind "rows cut"
            foreach row $rows {
                if {[$row xMin] < $right && [$row xMax] > $left && [$row yMin] < $top && [$row yMax] > $bottom} {
                    set kind ""
                    break
                }
            }
        }
        if {$kind eq ""} {
            lappend missing [$inst getName]
        } else {
            dict incr kinds $kind
        }

        foreach cell $cells {
            lassign $cell name x0 y0 x1 y1
            if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                lappend intruded "$name at [$inst getName]"
            }
        }
    }
    result macro_keepout [expr {[llength $missing] == 0}] \
        [expr {[llength $missing] ? "no keep-out of $macro_keepout_um um around [some $missing]" \
            : "$macro_keepout_um um around every macro ([join [dict keys $kinds] {, }])"}]
    result keepout_clear [expr {[llength $intruded] == 0}] \
        [expr {[llength $intruded] ? "[llength $intruded] cells inside a keep-out: [some $intruded]" \
            : "no cell inside a macro keep-out"}]

    # Pin edges: occupancy banks toward the cull, feature banks toward the
    # channel of their pair, which must face them back.
    set wrong {}
    foreach inst $occupancy {
        set edge [pin_edge $inst]
        if {$edge ne $occupancy_pin_edge} {
            lappend wrong "[$inst getName] ([$inst getOrient], pins $edge)"
        }
    }
    result occupancy_pins [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "pins not on the $occupancy_pin_edge edge: [some $wrong]" \
            : "pins of [llength $occupancy] banks face $occupancy_pin_edge"}]

    set wrong {}
    set channels {}
    foreach inst $feature {
        set edge [pin_edge $inst]
        if {$edge eq "none"} {
            lappend wrong "[$inst getName] ([$inst getOrient], pins on no single edge)"
            continue
        }
        lassign [facing $inst $edge $feature] partner gap
        if {$partner eq ""} {
            lappend wrong "[$inst getName] ([$inst getOrient], pins $edge face no feature bank)"
            continue
        }
        set back [lindex [facing $partner [opposite $edge] $feature] 0]
        if {[pin_edge $partner] ne [opposite $edge] || $back ne $inst} {
            lappend wrong "[$inst getName] ([$inst getOrient], pins $edge toward [$partner getName],\
                           which does not face it)"
            continue
        }
        lappend channels [format "%.2f" [microns $gap]]
    }
    result feature_pins [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "pins not facing a pair's channel: [some $wrong]" \
            : "[llength $feature] banks in pairs facing channels of [join [lsort -unique -real $channels] {, }] um"}]

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    set wrong {}
    set sides {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set planned ""
        foreach {pattern edge} $port_edges {
            if {[string match $pattern $name]} {
                set planned $edge
                break
            }
        }
        set edge [port_edge $bterm $die]
        if {$planned eq "" || $edge ne $planned} {
            lappend wrong "$name on $edge (planned [expr {$planned eq {} ? {none} : $planned}])"
        } else {
            dict incr sides $edge
        }
    }
    set counts {}
    dict for {edge count} $sides {
        lappend counts "$count $edge"
    }
    result port_edges [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "[llength $wrong] ports off their edge: [some $wrong]" \
            : "every port on its planned edge ([join $counts {, }])"}]

    # ------------------------------------------------------------------------
    # Outline and pins
    # ------------------------------------------------------------------------

    # Pin table of release 1.3
    set table_units ""
    set table_die   ""
    set table_pins  [dict create]
    set unread      {}
    if {![file exists $pin_table]} {
        lappend unread "no pin table at $pin_table"
    } else {
        set channel [open $pin_table]
        set lines [split [read $channel] "\n"]
        close $channel
        set number 0
        foreach line $lines {
            incr number
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} {
                continue
            }
            set name [lindex $fields 0]
            set box  [table_box $fields $table_units]
            if {$name eq "units" && [llength $fields] == 2 && [string is integer -strict [lindex $fields 1]]} {
                set table_units [lindex $fields 1]
            } elseif {$name eq "die" && [llength $fields] == 9 && $box ne ""} {
                set table_die $box
            } elseif {[llength $fields] == 10 && $box ne "" && ![dict exists $table_pins $name]} {
                dict set table_pins $name [concat [lindex $fields 1] $box]
            } else {
                lappend unread "line $number of $pin_table"
            }
        }
        if {$table_units eq "" || $table_die eq "" || [dict size $table_pins] == 0} {
            lappend unread "no units, die or pins in $pin_table"
        }
    }

    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[llength $unread] > 0} {
        result outline 0 "cannot read the pin table: [some $unread]"
    } else {
        result outline [expr {$table_units == $units && $table_die eq $die_box}] \
            "die [box_microns $die_box] um at $units units per um\
             (pin table [box_microns $table_die] um at $table_units)"
    }

    # Every signal pin on its layer and box, power pins apart
    set seen      [dict create]
    set extra     {}
    set moved     {}
    set relayered {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $table_pins $name]} {
            lappend extra $name
            continue
        }
        dict set seen $name 1
        set shapes {}
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] eq "NONE"} {
                continue
            }
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set planned [dict get $table_pins $name]
        if {[llength $shapes] != 1} {
            lappend moved "$name ([llength $shapes] placed boxes)"
        } elseif {[lindex $shapes 0 0] ne [lindex $planned 0]} {
            lappend relayered "$name on [lindex $shapes 0 0] (table [lindex $planned 0])"
        } elseif {[lindex $shapes 0] ne $planned} {
            lappend moved "$name at [box_microns [lrange [lindex $shapes 0] 1 4]]\
                           (table [box_microns [lrange $planned 1 4]])"
        }
    }
    set missing {}
    foreach name [dict keys $table_pins] {
        if {![dict exists $seen $name]} {
            lappend missing $name
        }
    }
    if {[llength $unread] > 0} {
        result pins 0 "cannot read the pin table: [some $unread]"
    } else {
        set faults {}
        foreach {label names} [list missing $missing extra $extra moved $moved "on another layer" $relayered] {
            if {[llength $names] > 0} {
                lappend faults "[llength $names] $label: [some $names]"
            }
        }
        result pins [expr {[llength $faults] == 0}] \
            [expr {[llength $faults] ? [join $faults "; "] \
                : "[dict size $table_pins] signal pins on the layers and boxes of [file tail $pin_table]"}]
    }

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    set bottom_level [[$tech findLayer $signal_layer_bottom] getRoutingLevel]
    set top_level    [[$tech findLayer $signal_layer_top] getRoutingLevel]
    set low  [$block getMinRoutingLayer]
    set high [$block getMaxRoutingLayer]
    if {$low <= 0 || $high <= 0} {
        result routing_layers 0 "the database holds no signal routing layers (set_routing_layers before write_db)"
    } else {
        set low_name  [[$tech findRoutingLayer $low] getName]
        set high_name [[$tech findRoutingLayer $high] getName]
        result routing_layers [expr {$low >= $bottom_level && $high == $top_level}] \
            "signals on $low_name to $high_name (within $signal_layer_bottom to $signal_layer_top, top $signal_layer_top)"
    }

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------

    # Free spare flops have their clock and scan pins tied and stand on no
    # chain; a spare flop that a metal-only fix took is a register like any.
    set flops 0
    set spares 0
    set plain {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![matches_any $master $flop_masters]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {[string match spare_* [$inst getName]] && $clock_net ne "NULL"
            && [string match spare_*_tie_* [$clock_net getName]]} {
            incr spares
            continue
        }
        incr flops
        if {[string match $scan_masters $master]} {
            lappend scan_flops $inst
        } else {
            lappend plain "[$inst getName] ($master)"
        }
    }
    result scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
        [expr {[llength $plain] ? "[llength $plain] of $flops flops are no $scan_masters: [some $plain]" \
            : "every one of $flops flops is $scan_masters, $spares spare flops apart"}]

    set inputs  {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^scan_in\[(\d+)\]$} $name -> index]} {
            lappend inputs $index
        } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> index]} {
            lappend outputs $index
        }
    }
    result scan_ports [expr {[llength $inputs] == $scan_chains && [llength $outputs] == $scan_chains}] \
        "[llength $inputs] scan_in and [llength $outputs] scan_out ports (expected $scan_chains each)"

    # Trace each chain from its scan_in port to the scan_out port of the same
    # index, through buffers and inverters.
    set broken {}
    set lengths {}
    array set on_chain {}
    foreach index [lsort -integer $inputs] {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set ending ""
        while {$ending eq ""} {
            array unset visited
            set loads [chain_loads $net visited]
            if {[llength $loads] == 0} {
                set ending "reaches no scan input or scan_out after $length flops"
                break
            }
            if {[llength $loads] > 1} {
                set ending "reaches [llength $loads] scan inputs after $length flops"
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                set ending "ends at $object"
                break
            }
            if {[info exists on_chain([$object getName])]} {
                set ending "reaches [$object getName] a second time"
                break
            }
            set on_chain([$object getName]) $index
            incr length
            set net [flop_output $object]
        }
        if {$ending ne "ends at scan_out\[$index\]"} {
            lappend broken "scan_in\[$index\] $ending"
        }
        lappend lengths $length
    }
    set loose [expr {[llength $scan_flops] - [array size on_chain]}]
    set span [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" : "none"}]
    result scan_chains [expr {[llength $broken] == 0 && $loose == 0 && [llength $inputs] == $scan_chains}] \
        [expr {[llength $broken] ? "broken: [some $broken]" \
            : "[llength $lengths] chains of $span, $loose scan flops on no chain"}]
}

# ============================================================================
# Run
# ============================================================================

if {[catch check_design message]} {
    result run 0 "the check could not run: $message"
}
if {$failures > 0} {
    puts "Floorplan check: $failures of $items items failed"
    exit 1
}
puts "Floorplan check: all $items items passed"
exit 0
