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

# The unit of each cell as flow/units.tcl finds it; clock buffers, hold
# cells, fill and taps stay grey. Macros are drawn with their names.
source [file join [file dirname [info script]] units.tcl]
set group_of {cull 0 compact 1 hash 2 gather 3 interp 4 load 5 regs 6 cfg_port 6 spare 7}
lassign [unit_map $block] unit_of open
foreach name [dict keys $unit_of] {
    if {[[[$block findInst $name] getMaster] isBlock]} {
        dict unset unit_of $name
    }
}
puts "picture: [dict size $unit_of] cells by unit, [llength $open] left grey"

dict for {name unit} $unit_of {
    gui::highlight_inst $name [dict get $group_of $unit]
}

# ============================================================================
# Bank labels
# ============================================================================

# The macros' own names are too long to show, so each is labelled by its
# bank: OCC0 and OCC1 in the cull, FB0 to FB7 in the gather.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^cull\.occ([01])\.} $name -> bank]} {
        set label OCC$bank
    } elseif {[regexp {^gather\.bank\\?\[([0-7])\\?\]\.} $name -> bank]} {
        set label FB$bank
    } else {
        error "picture: no bank label for $name"
    }
    set box [$inst getBBox]
    add_label -position [list [expr {double([$box xMin] + [$box xMax]) / 2 / $units}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]] -anchor center -color white -size 14 $label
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
    -display_option {Misc/Instances/Names false} \
    $image
puts "picture: $image"
