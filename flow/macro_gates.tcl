# ============================================================================
# macro_gates.tcl: SRAM clock gates and their places
# ============================================================================

# Sourced by place.tcl and cts.tcl, with block and units set.

# Clock pin of a macro
proc macro_clock_pin {macro} {
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "macro [$macro getName] has no clock pin"
}

# The clock gate that drives a macro's clock pin, through buffers if any
proc macro_gate {macro} {
    set net [[macro_clock_pin $macro] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no clock gate drives the clock pin of [$macro getName]"
}

# Lower-left corner for a cell of the given width, on the macro's pin side,
# gap um beyond the macro's edge, centred on the clock pin's row
proc beside_clock_pin {macro width gap} {
    global units
    set pin_box [[macro_clock_pin $macro] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$macro getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - round($gap * $units) - $width}]
    } else {
        set x [expr {[$box xMax] + round($gap * $units)}]
    }
    return [list $x $pin_y]
}

# Macros in the order of their names
proc macros_by_name {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set macros {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend macros [lindex $entry 1]
    }
    return $macros
}
