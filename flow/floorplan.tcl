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

# Every pin keeps its layer and box of release 1.3, from the pin table, so
# that this speed grade can replace release 1.3 in the SoC without change.
# The table holds the candidate lanes on the west edge, the features on the
# east edge, loads, clocks, resets and the register port on the south edge
# and scan_en on the north edge. Each scan port stands beside an end of its
# chain as release 1.3 placed it.
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "constraints/hge_pins.txt"}]
if {![file exists $pin_table]} {
    error "no pin table at $pin_table"
}
set channel [open $pin_table]
set lines [split [read $channel] "\n"]
close $channel

# Box in database units, then in um
set box_pattern {\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)(?:\s+\S+){4}\s*$}

set tech        [$db getTech]
set die         [$block getDieArea]
set table_units ""
set outline     ""
set tabled      {}
set number      0
foreach line $lines {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^units\s+(\d+)\s*$} $line -> table_units]} {
        if {$table_units != $units} {
            error "$pin_table line $number: $table_units units per um, the database has $units"
        }
        continue
    }
    if {[regexp "^die$box_pattern" $line -> left bottom right top]} {
        set outline [list $left $bottom $right $top]
        if {$outline ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
            error "$pin_table line $number: die $outline differs from the die\
                   [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
        }
        continue
    }
    if {![regexp "^(\\S+)\\s+(\\S+)$box_pattern" $line -> name layer_name left bottom right top]} {
        error "$pin_table line $number: cannot read '$line'"
    }
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL"} {
        error "$pin_table line $number: hge has no port $name"
    }
    if {$layer eq "NULL"} {
        error "$pin_table line $number: no layer $layer_name"
    }
    if {[dict exists $tabled $name]} {
        error "$pin_table line $number: $name is listed twice"
    }
    dict set tabled $name 1

    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $left $bottom $right $top
    $bpin setPlacementStatus FIRM
}
if {$table_units eq "" || $outline eq ""} {
    error "$pin_table gives no units or no die"
}
puts "Pins: [dict size $tabled] ports placed from $pin_table"

# Every port must have been placed.
set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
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
