# ============================================================================
# eco_patch.tcl: functional patch and spare cells on the base layout
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
package require json

read_db $::env(ECO_BASE)

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The fillers give way to the new cells, and the route stage fills again.
remove_fillers

set base_cells [$block getInsts]
set base_count [llength $base_cells]

set channel [open $build/8_patch.json]
set patch [json::json2dict [read $channel]]
close $channel

# ============================================================================
# Nets
# ============================================================================

# Every net of the patch is found before the first pin moves, since a pin's
# old net is one of them.
proc instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name in the base"
    }
    return $inst
}

set tie_cells {}
set patch_nets {}
dict for {reference entry} [dict get $patch nets] {
    switch [dict get $entry kind] {
        new {
            set name [dict get $entry name]
            if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
                error "eco_patch: the name $name is taken"
            }
            set net [odb::dbNet_create $block $name]
        }
        pinnet {
            set net [[[instance [dict get $entry cell]] findITerm [dict get $entry pin]] getNet]
        }
        tie {
            set value [dict get $entry value]
            set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set tie [odb::dbInst_create $block $master eco_tie_$value]
            set net [odb::dbNet_create $block eco_tie_${value}_net]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
            lappend tie_cells $tie
        }
        old {
            set net NULL
            foreach source [dict get $entry sources] {
                lassign $source kind name pin
                if {$kind eq "port"} {
                    set bterm [$block findBTerm $name]
                    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
                } else {
                    set inst [$block findInst $name]
                    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
                }
                if {$net ne "NULL"} {
                    break
                }
            }
            if {$net eq "NULL"} {
                error "eco_patch: no base net for $reference ([dict get $entry sources])"
            }
        }
    }
    if {$net eq "NULL"} {
        error "eco_patch: net $reference is not connected in the base"
    }
    dict set patch_nets $reference $net
}

# ============================================================================
# Cells
# ============================================================================

# Registers become scan flops of their flavour.
set new_cells $tie_cells
set new_registers {}
foreach cell [dict get $patch cells] {
    set master_name [dict get $cell master]
    if {[dict get $cell register]} {
        regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavor
        set master_name SDFHx1_ASAP7_75t_$flavor
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_patch: no master $master_name"
    }
    set name [dict get $cell name]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "eco_patch: the name $name is taken"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin reference} [dict get $cell pins] {
        [$inst findITerm $pin] connect [dict get $patch_nets $reference]
    }
    lappend new_cells $inst
    if {[dict get $cell register]} {
        lappend new_registers [list $inst [dict get $cell peers]]
    }
}

# The cell that drives a reconnected pin stands beside that pin's register,
# since the register's old input path is usually its longest.
set anchored {}
foreach end [dict get $patch reconnect] {
    set register [instance [dict get $end cell]]
    set iterm [$register findITerm [dict get $end pin]]
    $iterm disconnect
    set net [dict get $patch_nets [dict get $end net]]
    $iterm connect $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        dict set anchored [[$driver getInst] getName] $register
    }
}

puts "eco_patch: [llength $new_cells] cells added, [llength [dict get $patch reconnect]] pins reconnected"

# ============================================================================
# Placement of the patch
# ============================================================================

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A new cell starts at the mean of the cells it connects to. New registers
# also pull toward their clock peers, and the means are taken again until
# they settle.
set position {}
foreach inst $new_cells {
    dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] \
        [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
set peer_center {}
foreach entry $new_registers {
    lassign $entry inst peers
    set xs {}
    set ys {}
    foreach name $peers {
        lassign [center [instance $name]] x y
        lappend xs $x
        lappend ys $y
    }
    dict set peer_center [$inst getName] [list [tcl::mathop::+ {*}$xs] [tcl::mathop::+ {*}$ys] [llength $xs]]
}

dict for {name register} $anchored {
    dict set position $name [center $register]
}

for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $anchored [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $position [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } else {
                    lassign [center $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {[dict exists $peer_center [$inst getName]]} {
            lassign [dict get $peer_center [$inst getName]] x y n
            set sum_x [expr {$sum_x + $x / $n}]
            set sum_y [expr {$sum_y + $y / $n}]
            incr count
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock and scan of the new registers
# ============================================================================

# Each new register takes the clock leaf and the scan enable net of the
# nearest register behind the same clock gate, and enters that register's
# chain just ahead of it.
set stitched {}
foreach entry $new_registers {
    lassign $entry inst peers
    lassign [dict get $position [$inst getName]] x y
    set nearest ""
    foreach name $peers {
        set peer [instance $name]
        lassign [center $peer] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $peer]
        }
    }
    set peer [lindex $nearest 1]
    [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]

    set peer_input [$peer findITerm SI]
    set chain_net [$peer_input getNet]
    $peer_input disconnect
    [$inst findITerm SI] connect $chain_net
    $peer_input connect [[$inst findITerm QN] getNet]
    lappend stitched [list [$inst getName] [$peer getName] [format %.1f [expr {[lindex $nearest 0] / $units}]]]
}
foreach entry $stitched {
    puts "eco_patch: [lindex $entry 0] ahead of [lindex $entry 1] on its clock leaf, [lindex $entry 2] um away"
}

# ============================================================================
# Spare cells
# ============================================================================

# Clusters on a 5 by 5 grid over the core, so that no cell lies more than
# about 26 um from one. A cluster whose point falls on an SRAM moves to the
# nearest point beside it. Gate inputs are tied, and the route stage keeps
# the gates from repair. The flops are left free for the tree builder, with
# clock, data and scan pins tied low so that they never switch.
set spare_mix {
    NAND2x1_ASAP7_75t_L 4  NOR2x1_ASAP7_75t_L 3  INVx2_ASAP7_75t_L 3
    AOI22x1_ASAP7_75t_L 2  OAI22x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2
    XOR2x1_ASAP7_75t_L 2   SDFHx1_ASAP7_75t_L 2
}
set tied_high {NAND2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
set grid_count 5
set macro_halo [expr {round(1.5 * $units)}]

set macro_boxes {}
foreach inst $base_cells {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
            [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    }
}

proc outside_macros {x y} {
    global macro_boxes core
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]]
            set best ""
            foreach move $moves {
                lassign $move mx my
                if {$mx <= [$core xMin] || $mx >= [$core xMax] || $my <= [$core yMin] || $my >= [$core yMax]} {
                    continue
                }
                set distance [expr {abs($mx - $x) + abs($my - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $mx $my]
                }
            }
            return [outside_macros [lindex $best 1] [lindex $best 2]]
        }
    }
    return [list $x $y]
}

proc spare_tie {name master pin x y} {
    global db block spare_cells spare_ties
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
    lappend spare_ties $net
    return $net
}

set spare_cells {}
set spare_ties {}
set clusters {}
set step_x [expr {double([$core dx]) / $grid_count}]
set step_y [expr {double([$core dy]) / $grid_count}]
for {set row 0} {$row < $grid_count} {incr row} {
    for {set column 0} {$column < $grid_count} {incr column} {
        set cluster [expr {$row * $grid_count + $column}]
        lassign [outside_macros [expr {[$core xMin] + ($column + 0.5) * $step_x}] \
            [expr {[$core yMin] + ($row + 0.5) * $step_y}]] x y
        lappend clusters [list $cluster $x $y]

        set low      [spare_tie spare_${cluster}_tie_low  TIELOx1_ASAP7_75t_L L $x $y]
        set low_flop [spare_tie spare_${cluster}_tie_flop TIELOx1_ASAP7_75t_L L $x $y]
        set high     [spare_tie spare_${cluster}_tie_high TIEHIx1_ASAP7_75t_L H $x $y]
        foreach {master count} $spare_mix {
            for {set index 0} {$index < $count} {incr index} {
                regexp {^([A-Z0-9]+)x} $master -> kind
                set inst [odb::dbInst_create $block [$db findMaster $master] \
                    spare_${cluster}_[string tolower $kind]_$index]
                set tie [expr {$master in $tied_high ? $high : $low}]
                if {[string match SDFH* $master]} {
                    set tie $low_flop
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
                $inst setLocation [expr {round($x)}] [expr {round($y)}]
                $inst setPlacementStatus PLACED
                lappend spare_cells $inst
            }
        }
    }
}
puts "eco_patch: [llength $spare_cells] spare cells in [llength $clusters] clusters"

# ============================================================================
# Legalization with the base held
# ============================================================================

set held {}
foreach inst $base_cells {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

set violations [check_placement -verbose -report_file_name $build/8_patch_placement.rpt]
if {$violations > 0} {
    error "$violations placement violations"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect


# ============================================================================
# Reports
# ============================================================================

set channel [open $build/8_patch_cells.txt w]
puts $channel [format "%-48s %-24s %9s %9s" cell master x_um y_um]
foreach inst [concat $new_cells $spare_cells] {
    lassign [center $inst] x y
    puts $channel [format "%-48s %-24s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / $units}] [expr {$y / $units}]]
}
close $channel

set channel [open $build/8_spare_clusters.txt w]
puts $channel [format "%-8s %9s %9s" cluster x_um y_um]
foreach entry $clusters {
    lassign $entry cluster x y
    puts $channel [format "%-8d %9.2f %9.2f" $cluster [expr {$x / $units}] [expr {$y / $units}]]
}
close $channel

# Nets on a pin of any new cell, for the route stage to route again
set changed {}
foreach inst [concat $new_cells $spare_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
set channel [open $build/8_patch_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "eco_patch: [dict size $changed] nets to route again"

write_db $build/8_patch.odb
