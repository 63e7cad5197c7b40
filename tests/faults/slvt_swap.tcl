# ============================================================================
# slvt_swap.tcl: every LVT cell of the final database made SLVT
# ============================================================================

set database build/flow/7_eco.odb

read_db $database
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    # Taps have no flavour, and the spare gates are dont_touch.
    if {[$master getType] eq "CORE_WELLTAP" || [$inst isDoNotTouch]} {
        continue
    }
    if {[regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
        set slvt [$db findMaster $twin]
        if {$slvt eq "NULL"} {
            error "no master $twin"
        }
        $inst swapMaster $slvt
        incr swapped
    }
}
if {$swapped == 0} {
    error "no LVT cell to swap"
}
puts "swapped $swapped cells to SLVT"

write_db $database
