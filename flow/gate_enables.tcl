# ============================================================================
# gate_enables.tcl: slack of each SRAM's gate enable and macro inputs
# ============================================================================

# GATE_DB is a placed, tree-stage or final database; with GATE_SPEF it is
# timed on those parasitics, else on placement estimates, with ideal clocks
# before the tree stage. Writes GATE_OUT, one line a macro.

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database $::env(GATE_DB)
set spef     [expr {[info exists ::env(GATE_SPEF)] ? $::env(GATE_SPEF) : ""}]
set output   $::env(GATE_OUT)

read_corner_libraries
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] macro_gates.tcl]

source $platform/setRC.tcl
set tree [expr {[$block findInst sram_clock_0_buffer] ne "NULL"}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$spef ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}
if {$tree} {
    set_propagated_clock [all_clocks]
}

# Setup slack is the worst over both corners, which is the slow one here.
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack > 1e6} {
        error "no timed path ends at [get_full_name $pin]"
    }
    return $slack
}

set channel [open $output w]
puts $channel [format "# %s, %s, clocks %s" [file tail $database] \
    [expr {$spef eq "" ? "placement estimates" : "extracted"}] [expr {$tree ? "propagated" : "ideal"}]]
puts $channel [format "%-34s %-40s %9s %9s %9s %9s %9s" macro gate enable_setup enable_hold \
    ce_setup ce_hold we_setup]
set worst ""
foreach macro [macros_by_name] {
    set gate [macro_gate $macro]
    set enable [get_pins [[$gate findITerm ENA] getName]]
    set chip_enable [get_pins [$macro getName]/ce_in]
    set write [get_pins [$macro getName]/we_in]
    set enable_setup [pin_slack $enable max]
    puts $channel [format "%-34s %-40s %9.1f %9.1f %9.1f %9.1f %9.1f" [$macro getName] [$gate getName] \
        $enable_setup [pin_slack $enable min] [pin_slack $chip_enable max] [pin_slack $chip_enable min] \
        [pin_slack $write max]]
    if {$worst eq "" || $enable_setup < $worst} {
        set worst $enable_setup
    }
}
puts $channel [format "worst_enable_setup_ps %.1f" $worst]
close $channel
puts [exec cat $output]
