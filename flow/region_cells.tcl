# ============================================================================
# region_cells.tcl: cells by unit inside one window
# ============================================================================

# REGION_DB is a placed or final database and REGION_BOX the window in um
# (x0 y0 x1 y1). Prints the cell area by unit inside it, and each SRAM
# clock gate and pin buffer that lies there.

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] units.tcl]

set database $::env(REGION_DB)
lassign $::env(REGION_BOX) x0 y0 x1 y1

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [unit_map $block] unit_of open

set area_of [dict create]
set count_of [dict create]
set clock_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $unit_of $name]} {
        set unit [dict get $unit_of $name]
    } elseif {[string match HB* [$master getName]]} {
        set unit "hold cells"
    } else {
        set unit "clock and other"
    }
    if {[string match sram_clock_* $name] || ([string match ICG* [$master getName]] && [string match *.gate.gate $name])} {
        lappend clock_cells [format "%s %s at %.2f %.2f" $name [$master getName] $x $y]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {![dict exists $area_of $unit]} {
        dict set area_of $unit 0.0
    }
    dict incr count_of $unit
    dict set area_of $unit [expr {[dict get $area_of $unit] + $area}]
}

if {[dict size $area_of] == 0} {
    error "region_cells: no cell in the window $x0 $y0 $x1 $y1 um"
}
set window [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "window %.1f %.1f %.1f %.1f um, %.1f um2, %s" $x0 $y0 $x1 $y1 $window [file tail $database]]
puts [format "%-16s %7s %9s %7s" unit cells area_um2 share]
set total 0.0
foreach unit [lsort [dict keys $area_of]] {
    set area [dict get $area_of $unit]
    set total [expr {$total + $area}]
    puts [format "%-16s %7d %9.1f %6.1f%%" $unit [dict get $count_of $unit] $area [expr {100.0 * $area / $window}]]
}
puts [format "%-16s %7s %9.1f %6.1f%%" total "" $total [expr {100.0 * $total / $window}]]
foreach line $clock_cells {
    puts "SRAM clock cell: $line"
}
