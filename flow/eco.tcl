# ============================================================================
# eco.tcl: name fixes on the routed database of hge
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $build/6_final.odb

set block [ord::get_db_block]

# Instance names that equal a net name
# The clock-tree stage names each SRAM clock buffer after the net that it
# drives, and a Verilog reader cannot hold a cell and a wire of one name. The
# buffers are renamed; the layout is unchanged.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        set fresh ${name}_buffer
        if {[$block findInst $fresh] ne "NULL" || [$block findNet $fresh] ne "NULL"} {
            error "cannot rename $name: $fresh is taken"
        }
        $inst rename $fresh
        incr renamed
    }
}
puts "eco: renamed $renamed instances that shared a net's name"

foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        error "instance [$inst getName] still shares a net's name"
    }
}

write_db  $build/7_eco.odb
write_def $build/7_eco.def
