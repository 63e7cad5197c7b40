# ============================================================================
# spares.tcl: spare cell clusters after global placement
# ============================================================================

# Sourced by place.tcl between global placement and repair.

set spare_core [$block getCoreArea]

# Clusters on a 5 by 5 grid over the core, so that no cell lies more than
# about 26 um from one. A cluster whose point falls on an SRAM moves to the
# nearest point beside it. Gate inputs are tied and kept from repair. The
# flops are left free for the tree builder, with clock, data and scan pins
# tied low so that they never switch.
set spare_mix {
    NAND2x1_ASAP7_75t_L 4  NOR2x1_ASAP7_75t_L 3  INVx2_ASAP7_75t_L 3
    AOI22x1_ASAP7_75t_L 2  OAI22x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2
    XOR2x1_ASAP7_75t_L 2   SDFHx1_ASAP7_75t_L 2
}
set spare_tied_high {NAND2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
set spare_grid  5
set spare_halo  [expr {round(1.5 * $units)}]

set spare_macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_macro_boxes [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
            [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
    }
}

proc spare_outside_macros {x y} {
    global spare_macro_boxes spare_core
    foreach box $spare_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]]
            set best ""
            foreach move $moves {
                lassign $move mx my
                if {$mx <= [$spare_core xMin] || $mx >= [$spare_core xMax] ||
                    $my <= [$spare_core yMin] || $my >= [$spare_core yMax]} {
                    continue
                }
                set distance [expr {abs($mx - $x) + abs($my - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $mx $my]
                }
            }
            return [spare_outside_macros [lindex $best 1] [lindex $best 2]]
        }
    }
    return [list $x $y]
}

# Supply pins by name, since the cells are made after the grid stage's
# global connection and later ones pass over dont_touch cells
proc spare_supplies {inst} {
    global block
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER  { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
}

proc spare_tie {name master pin x y} {
    global block spare_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    spare_supplies $inst
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
    return $net
}

set spare_cells {}
set spare_clusters {}
set step_x [expr {double([$spare_core dx]) / $spare_grid}]
set step_y [expr {double([$spare_core dy]) / $spare_grid}]
for {set row 0} {$row < $spare_grid} {incr row} {
    for {set column 0} {$column < $spare_grid} {incr column} {
        set cluster [expr {$row * $spare_grid + $column}]
        lassign [spare_outside_macros [expr {[$spare_core xMin] + ($column + 0.5) * $step_x}] \
            [expr {[$spare_core yMin] + ($row + 0.5) * $step_y}]] x y
        lappend spare_clusters [list $cluster $x $y]

        set low      [spare_tie spare_${cluster}_tie_low  TIELOx1_ASAP7_75t_L L $x $y]
        set low_flop [spare_tie spare_${cluster}_tie_flop TIELOx1_ASAP7_75t_L L $x $y]
        set high     [spare_tie spare_${cluster}_tie_high TIEHIx1_ASAP7_75t_L H $x $y]
        foreach {master count} $spare_mix {
            for {set index 0} {$index < $count} {incr index} {
                regexp {^([A-Z0-9]+)x} $master -> kind
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
                    spare_${cluster}_[string tolower $kind]_$index]
                spare_supplies $inst
                set tie [expr {$master in $spare_tied_high ? $high : $low}]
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

# Ties and gates are kept from repair and buffering; flops stay free.
foreach inst $spare_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
}

set channel [open $build/spare_clusters.txt w]
puts $channel [format "%-8s %9s %9s" cluster x_um y_um]
foreach entry $spare_clusters {
    lassign $entry cluster x y
    puts $channel [format "%-8d %9.2f %9.2f" $cluster [expr {$x / $units}] [expr {$y / $units}]]
}
close $channel
puts "spares: [llength $spare_cells] spare cells in [llength $spare_clusters] clusters"
