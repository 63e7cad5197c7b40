# ============================================================================
# units.tcl: the unit of each cell of the block
# ============================================================================

# Sourced by picture.tcl and power_units.tcl. Registers and macros keep
# their unit in their names. A gate takes the unit of the first named cell
# that it drives or is driven by, over a few passes. Clock buffers, hold
# cells, fill and taps keep none; spare cells are "spare".

proc named_unit {inst} {
    if {[regexp {^\\?(cull|compact|hash|gather|interp|load|regs|cfg_port)[.\[]} [$inst getName] -> unit]} {
        return $unit
    }
    if {[string match spare_* [$inst getName]]} {
        return spare
    }
    return ""
}

# Dictionary of instance name to unit, and the list of cells left without
proc unit_map {block} {
    set unit_of [dict create]
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set unit [named_unit $inst]
            if {$unit ne ""} {
                dict set unit_of [$inst getName] $unit
            }
            continue
        }
        if {[$master getType] ne "CORE"} {
            continue
        }
        set unit [named_unit $inst]
        if {$unit ne ""} {
            dict set unit_of [$inst getName] $unit
        } elseif {![regexp {^(HB|FILLER|TAPCELL)} [$master getName]] && ![string match clk* [$inst getName]]} {
            lappend open $inst
        }
    }

    for {set pass 0} {$pass < 6 && [llength $open] > 0} {incr pass} {
        set still {}
        foreach inst $open {
            set found ""
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {[[$other_inst getMaster] isBlock]} {
                        continue
                    }
                    set name [$other_inst getName]
                    if {[dict exists $unit_of $name] && [dict get $unit_of $name] ne "spare"} {
                        set found [dict get $unit_of $name]
                        break
                    }
                }
                if {$found ne ""} {
                    break
                }
            }
            if {$found eq ""} {
                lappend still $inst
            } else {
                dict set unit_of [$inst getName] $found
            }
        }
        set open $still
    }
    return [list $unit_of $open]
}
