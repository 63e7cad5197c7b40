# ============================================================================
# picture.tcl: layout picture with units, macros and spares
# ============================================================================

# Run in openroad -gui, which the highlights need, offscreen.

source [file join [file dirname [info script]] kit.tcl]

set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$final.odb"}]
set image    [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$build/units.png"}]

read_db $database

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Unit of each cell
# ============================================================================

# Registers keep their unit in their names. A gate takes the unit of the
# first named cell that it drives or is driven by, over a few passes. Clock
# buffers, hold cells, fill and taps keep none and stay grey.
set group_of {cull 0 compact 1 hash 2 gather 3 interp 4 load 5 regs 6 cfg_port 6 spare 7}

proc named_unit {inst} {
    if {[regexp {^\\?(cull|compact|hash|gather|interp|load|regs|cfg_port)[.\[]} [$inst getName] -> unit]} {
        return $unit
    }
    if {[string match spare_* [$inst getName]]} {
        return spare
    }
    return ""
}

set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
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
                set name [[$other getInst] getName]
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
puts "picture: [dict size $unit_of] cells by unit, [llength $open] left grey"

dict for {name unit} $unit_of {
    gui::highlight_inst $name [dict get $group_of $unit]
}

# ============================================================================
# Image
# ============================================================================

# Cells and macros only, without wires, grid or fill
save_image -width 640 \
    -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $image
puts "picture: $image"
