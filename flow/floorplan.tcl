# ============================================================================
# floorplan.tcl: outline, macros, taps and pins of hge
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_libraries
read_verilog $build/1_synth.v
link_design hge
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area_of {master_name} {
    global db units
    set master [$db findMaster $master_name]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# ============================================================================
# Outline
# ============================================================================

# Measured area
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQNx1_* [$master getName]]} {
        incr flops
    }
}

# Until the RTL is frozen the core is sized for the layout after scan, clock
# tree and repair, not for the synthesized count: every flop grows to its
# scan twin, and the tree, hold buffers and repair add an allowance on top.
set scan_growth   [expr {[area_of SDFHx1_ASAP7_75t_L] - [area_of DFFHQNx1_ASAP7_75t_L]}]
set allowance     $::env(REPAIR_ALLOWANCE)
set utilization   $::env(CORE_UTILIZATION)
set expected_area [expr {($cell_area + $flops * $scan_growth) * (1.0 + $allowance)}]
set core_area     [expr {($expected_area + $macro_area) / $utilization}]

# A core side of 2.16 um keeps rows (0.27), sites (0.054) and the M4 and M5
# tracks (0.048) in step, and the taps are counted once the side is known.
set step   2.16
set margin 2.16
if {$::env(CORE_AREA_FIXED) ne ""} {
    lassign $::env(CORE_AREA_FIXED) core_width core_height
    set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
    if {$aspect > 1.25} {
        error "core aspect $aspect is over 1.25"
    }
} else {
    set side [expr {$step * ceil(sqrt($core_area) / $step)}]
    set rows [expr {$side / 0.27}]
    set tap_area [expr {$rows * (ceil($side / 25.0) + 2) * [area_of $tap_master]}]
    set side [expr {$step * ceil(sqrt($core_area + $tap_area / $utilization) / $step)}]
    set core_width  $side
    set core_height $side
}

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

puts [format "Outline: cells %.1f um2, %d flops, macros %.1f um2, expected cells %.1f um2" \
    $cell_area $flops $macro_area $expected_area]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

# ============================================================================
# Macros
# ============================================================================

set macro_master [$db findMaster $macro_name]
set macro_width   [expr {double([$macro_master getWidth]) / $units}]
set macro_height  [expr {double([$macro_master getHeight]) / $units}]
set channel_width 12.0
set pair_gap      14.0
set halo          2.0

# Macros by unit, in the order of the bank index in their names
proc macros_of {unit} {
    global block macro_name
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_name && [string match $unit.* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set occupancy_banks [macros_of cull]
set feature_banks   [macros_of gather]
if {[llength $occupancy_banks] != 2 || [llength $feature_banks] != 8} {
    error "expected 2 occupancy and 8 feature banks, found $occupancy_banks $feature_banks"
}

# Snap down to a multiple of a pitch, counted from the core origin.
proc snap {value pitch} {
    global margin
    return [expr {$margin + $pitch * floor(($value - $margin) / $pitch + 1e-9)}]
}

# The macro pins lie on the left edge, on M4, 0.012 um from the edge to
# their centre. A left edge on the M5 grid (0.048) puts R0 pins on track,
# and a mirrored macro is moved on by what its width leaves over.
proc place_bank {name x y orientation} {
    global macro_width
    if {$orientation eq "MY"} {
        set x [expr {$x + fmod(0.048 - fmod($macro_width - 0.024, 0.048), 0.048)}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
}

# Occupancy banks, west third, pins facing the cull logic to their west
set occupancy_x [snap [expr {$core_left + 0.12 * $core_width}] 0.048]
set occupancy_y [list \
    [snap [expr {$core_bottom + 0.75 * $core_height - $macro_height / 2}] 0.048] \
    [snap [expr {$core_bottom + 0.25 * $core_height - $macro_height / 2}] 0.048]]
foreach name $occupancy_banks y $occupancy_y {
    place_bank $name $occupancy_x $y R0
}

# Feature banks: FB0 to FB3 along the north edge and FB4 to FB7 along the
# south edge, from a column of logic east of the occupancy banks. Each pair
# mirrors its first bank so that both pin edges face the channel between them.
set pair_width [expr {2 * $macro_width + $channel_width}]
set row_width  [expr {2 * $pair_width + $pair_gap}]
set row_left   [snap [expr {$occupancy_x + $macro_width + 2 * $halo + 10.0}] 0.048]
if {$row_left + $row_width > $core_right - 14.0} {
    error "the feature banks leave less than 14 um at the east edge"
}
set row_y      [list [snap [expr {$core_top - $macro_height}] 0.048] $core_bottom]

# Soft blockages keep the placer out of the channels, so the pins stay
# reachable, while buffers may still be put there by repair.
foreach row {0 1} {
    set y [lindex $row_y $row]
    foreach pair {0 1} {
        set left_bank  [lindex $feature_banks [expr {4 * $row + 2 * $pair}]]
        set right_bank [lindex $feature_banks [expr {4 * $row + 2 * $pair + 1}]]
        set pair_left  [expr {$row_left + $pair * ($pair_width + $pair_gap)}]
        set right_x    [snap [expr {$pair_left + $macro_width + $channel_width}] 0.048]
        place_bank $left_bank  $pair_left $y MY
        place_bank $right_bank $right_x   $y R0

        set left_box  [[$block findInst $left_bank] getBBox]
        set right_box [[$block findInst $right_bank] getBBox]
        set blockage [odb::dbBlockage_create $block \
            [expr {[$left_box xMax] + round($halo * $units)}] [$left_box yMin] \
            [expr {[$right_box xMin] - round($halo * $units)}] [$left_box yMax]]
        $blockage setSoft
    }
}

# ============================================================================
# Taps
# ============================================================================

# Rows are cut with the halo around every macro, and taps and end caps go in.
tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $halo \
    -halo_width_y $halo

# ============================================================================
# Pins
# ============================================================================

# Spread a list of pins evenly over one stretch of an edge, in list order:
# west and east from north to south, north and south from west to east.
proc spread_pins {edge layer pins from to} {
    global core_right core_top margin
    set count [llength $pins]
    set pitch [expr {($to - $from) / $count}]
    set die_right [expr {$core_right + $margin}]
    set die_top   [expr {$core_top + $margin}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list 0 [expr {$to - ($along - $from)}]] }
            east  { set location [list $die_right [expr {$to - ($along - $from)}]] }
            north { set location [list $along $die_top] }
            south { set location [list $along 0] }
        }
        # Minimum width across the edge, as the layer's width table allows
        if {$edge in {west east}} {
            set size {0.240 0.024}
        } else {
            set size {0.024 0.240}
        }
        place_pin -pin_name $pin -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Ports of a bus, least significant bit first
proc bus {name} {
    set bits {}
    foreach port [get_ports $name\[*\]] {
        lappend bits [get_full_name $port]
    }
    return [lsort -dictionary $bits]
}

proc lane {first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "in_data\[$bit\]"
    }
    return $bits
}

# Free stretches of the north and south edges, beside the feature rows
set west_end   [expr {$row_left - $halo}]
set gap_left   [expr {$row_left + $pair_width + $halo}]
set gap_right  [expr {$row_left + $pair_width + $pair_gap - $halo}]
set east_start [expr {$row_left + $row_width + $halo}]

# West: candidate lanes 0 and 1 above the handshake, lanes 2 and 3 below it
spread_pins west M4 [concat [lane 0 127] in_valid in_ready [lane 128 255]] \
    [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# East: the handshake and tag between the features of levels 0 to 3 and 4 to 7
set features [bus out_data]
spread_pins east M4 \
    [concat [lrange $features 0 127] out_valid out_ready [bus out_tag] [lrange $features 128 255]] \
    [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# South: loads toward the cull, clock and core reset in the middle, the
# register port toward the east
spread_pins south M5 [concat load_valid load_ready [bus load_addr] [bus load_data]] \
    [expr {$core_left + 1.0}] $west_end
spread_pins south M5 {core_rst_n core_clk} $gap_left $gap_right
spread_pins south M5 \
    [concat cfg_clk cfg_rst_n cfg_req cfg_we [bus cfg_addr] [bus cfg_wdata] cfg_ack [bus cfg_rdata]] \
    $east_start [expr {$core_right - 1.0}]

# North: the scan enable
spread_pins north M5 scan_en [expr {$core_left + 1.0}] $west_end

# Scan ports stand beside the ends of their chains. Chain 15 holds the
# cfg_clk flops by the register port, in the south-east corner. The core
# chains take bands of equal height here and move to their bands' ends once
# they are stitched.
set band_height [expr {($core_top - $core_bottom) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
    set y [expr {$core_top - ($chain + 0.5) * $band_height}]
    place_side_pin "scan_in\[$chain\]"  west M4 $y
    place_side_pin "scan_out\[$chain\]" east M4 $y
}
place_side_pin {scan_in[15]}  east M4 [expr {$core_bottom + 4.0}]
place_side_pin {scan_out[15]} east M4 [expr {$core_bottom + 8.0}]

# Every port must have been placed.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}

# ============================================================================
# Checks and reports
# ============================================================================

check_setup -verbose
report_design_area

set channel [open $build/floorplan.txt w]
puts $channel [format "core_width_um   %.2f" $core_width]
puts $channel [format "core_height_um  %.2f" $core_height]
puts $channel [format "die_width_um    %.2f" [expr {$core_width + 2 * $margin}]]
puts $channel [format "die_height_um   %.2f" [expr {$core_height + 2 * $margin}]]
puts $channel [format "cell_area_um2   %.1f" $cell_area]
puts $channel [format "macro_area_um2  %.1f" $macro_area]
puts $channel [format "expected_um2    %.1f" $expected_area]
puts $channel [format "flops           %d" $flops]
foreach name [concat $occupancy_banks $feature_banks] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "%-32s %8.3f %8.3f %s" $name [expr {double($x) / $units}] \
        [expr {double($y) / $units}] [$inst getOrient]]
}
close $channel

write_db $build/2_floorplan.odb
