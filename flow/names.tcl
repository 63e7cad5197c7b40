# ============================================================================
# names.tcl: instance names apart from net names
# ============================================================================

# A Verilog or SPEF reader cannot hold a cell and a wire of one name, and
# insert_buffer gives a buffer and its net the same number. Each instance
# that shares a net's name is renamed; the layout is unchanged.
proc rename_instances {block} {
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] eq "NULL"} {
            continue
        }
        set fresh ${name}_buffer
        if {[$block findInst $fresh] ne "NULL" || [$block findNet $fresh] ne "NULL"} {
            error "cannot rename $name: $fresh is taken"
        }
        $inst rename $fresh
        incr renamed
    }
    return $renamed
}
