# ============================================================================
# clock_spread.tcl: where core_clk register arrivals spread
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$final.odb"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set output   [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build/clock_spread.txt"}]

read_corner_libraries
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Extracted wires where a SPEF is given, else placement estimates
if {$spef ne ""} {
    source $platform/setRC.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set parasitics "extracted ($spef)"
} elseif {[info exists ::env(CLOCK_GRT)]} {
    read_routed_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    read_routed_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
sta::worst_slack_cmd max

# ============================================================================
# Sinks and their gates
# ============================================================================

proc arrival_of {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# The clock gate above a clock pin, or the root, and the buffers between
proc gate_above {iterm} {
    set levels 0
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list root $levels]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list [$inst getName] $levels]
        }
        incr levels
        set net [[$inst findITerm A] getNet]
    }
}

proc center_um {iterm} {
    global units
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set groups [dict create]
set all_slow {}
set all_fast {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    set slow [arrival_of $pin slow]
    set fast [arrival_of $pin fast]
    if {$slow eq "" || $fast eq ""} {
        continue
    }
    lassign [gate_above $iterm] gate levels
    lassign [center_um $iterm] x y
    dict lappend groups $gate [list $slow $fast $levels $x $y]
    lappend all_slow $slow
    lappend all_fast $fast
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc column {rows index} {
    set values {}
    foreach row $rows {
        lappend values [lindex $row $index]
    }
    return $values
}

# ============================================================================
# Report
# ============================================================================

set channel [open $output w]
puts $channel "core_clk register arrivals, $parasitics, database $database"
puts $channel [format "registers %d, groups %d" [llength $all_slow] [dict size $groups]]
foreach {label values} [list SS $all_slow FF $all_fast] {
    puts $channel [format "%s  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" $label \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts $channel ""

set rows {}
dict for {gate members} $groups {
    set slow [column $members 0]
    set xs   [column $members 3]
    set ys   [column $members 4]
    set levels [column $members 2]
    set gate_x ""
    set gate_y ""
    set gate_arrival ""
    if {$gate ne "root"} {
        set inst [$block findInst $gate]
        lassign [center_um [$inst findITerm GCLK]] gate_x gate_y
        set gate_arrival [arrival_of [get_pins $gate/CLK] slow]
    }
    set centroid_x [mean $xs]
    set centroid_y [mean $ys]
    set offset [expr {$gate eq "root" ? 0.0 : abs($gate_x - $centroid_x) + abs($gate_y - $centroid_y)}]
    lappend rows [list $gate [llength $members] \
        [tcl::mathfunc::min {*}$slow] [mean $slow] [tcl::mathfunc::max {*}$slow] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
        $offset [expr {$gate_arrival eq "" ? 0.0 : $gate_arrival}] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
}

set means {}
set inside {}
foreach row $rows {
    lappend means [lindex $row 3]
    lappend inside [expr {[lindex $row 4] - [lindex $row 2]}]
}
puts $channel [format "group means  %6.1f to %6.1f ps, widest group %6.1f ps, median group %6.1f ps" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::max {*}$inside] [lindex [lsort -real $inside] [expr {[llength $inside] / 2}]]]
puts $channel ""
puts $channel [format "%-44s %5s %7s %7s %7s %7s %7s %7s %7s %7s %6s" \
    gate regs min mean max width height offset gate_clk spread levels]
foreach row [lsort -real -index 3 $rows] {
    lassign $row gate count low average high width height offset gate_arrival least most
    puts $channel [format "%-44s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %3d-%-2d" \
        $gate $count $low $average $high $width $height $offset $gate_arrival \
        [expr {$high - $low}] $least $most]
}

# ============================================================================
# Registers on port paths
# ============================================================================

# Registers that capture a core_clk stream input or launch a stream output,
# each against the mean register arrival at its corner. The grade holds
# them within 35 ps at every corner, inside sign-off's 5% of the period.
set port_limit [expr {[info exists ::env(PORT_LIMIT)] ? $::env(PORT_LIMIT) : 35.0}]
set port_registers [dict create]
set stream_inputs  [get_ports {in_* out_ready load_*}]
set stream_outputs [get_ports {out_* in_ready load_ready}]
foreach path_end [find_timing_paths -from $stream_inputs -path_delay max -group_path_count 5000 \
                       -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
        set inst [get_cells -of_objects $pin]
        if {[string match DFF* [get_property $inst ref_name]] || [string match SDF* [get_property $inst ref_name]]} {
            dict set port_registers [get_full_name $inst] $inst
        }
    }
}
foreach path_end [find_timing_paths -to $stream_outputs -path_delay max -group_path_count 5000 \
                       -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
        set inst [get_cells -of_objects $pin]
        if {[string match DFF* [get_property $inst ref_name]] || [string match SDF* [get_property $inst ref_name]]} {
            dict set port_registers [get_full_name $inst] $inst
        }
    }
}
if {[dict size $port_registers] == 0} {
    error "clock_spread: no register found on a stream port path"
}

set worst_port {}
puts $channel ""
puts $channel "registers on stream port paths: [dict size $port_registers]"
foreach {corner values} [list slow $all_slow fast $all_fast] {
    set average [mean $values]
    set worst 0.0
    set worst_name ""
    dict for {name inst} $port_registers {
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
        if {$clock_pin eq ""} {
            continue
        }
        set arrival [arrival_of [lindex $clock_pin 0] $corner]
        if {$arrival eq ""} {
            continue
        }
        if {abs($arrival - $average) > abs($worst)} {
            set worst [expr {$arrival - $average}]
            set worst_name $name
        }
    }
    puts $channel [format "%-4s mean %6.1f ps, farthest port-path register %+6.1f ps (%s), limit %.0f ps" \
        $corner $average $worst $worst_name $port_limit]
    lappend worst_port $worst
}

# ============================================================================
# Targets
# ============================================================================

# The grade's tree targets at SS, and the port-path window at each corner
set spread_limit [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 40.0}]
set mean_limit   [expr {[info exists ::env(MEAN_LIMIT)] ? $::env(MEAN_LIMIT) : 325.3}]
set spread [expr {[tcl::mathfunc::max {*}$all_slow] - [tcl::mathfunc::min {*}$all_slow]}]
set verdicts [list \
    spread    [expr {$spread <= $spread_limit}]   [format "%.1f ps at SS, limit %.1f" $spread $spread_limit] \
    insertion [expr {[mean $all_slow] <= $mean_limit}] [format "mean %.1f ps at SS, limit %.1f" [mean $all_slow] $mean_limit] \
    port_path [expr {max(abs([lindex $worst_port 0]), abs([lindex $worst_port 1])) <= $port_limit}] \
        [format "%+.1f ps at SS and %+.1f ps at FF from the mean, limit %.1f" {*}$worst_port $port_limit]]
set failed 0
puts $channel ""
foreach {item passed message} $verdicts {
    puts $channel [format "%s  %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $message]
    incr failed [expr {!$passed}]
}
close $channel
puts [exec head -8 $output]
puts [exec tail -8 $output]
if {$failed > 0 && [info exists ::env(CLOCK_CHECK)]} {
    error "clock_spread: $failed of 3 tree targets missed"
}
