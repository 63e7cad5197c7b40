# ============================================================================
# power_parts.tcl: typical-corner power of the final layout by window
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set database $::env(POWER_DB)
set spef     $::env(POWER_SPEF)
set windows  $::env(POWER_WINDOWS)
set scope    $::env(POWER_SCOPE)
set reports  $::env(POWER_REPORTS)

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

# OpenSTA carries activity only along combinational arcs, and the SRAM's view
# drives rd_out from clk by a clock-to-output arc, which leaves the read data
# and its first loads without activity. The copy read here relates rd_out to
# ce_in by a combinational arc instead. It serves this power run only.
set channel [open $library/$macro_name.lib]
set view [read $channel]
close $channel
set arcs [regsub {related_pin : "clk" ;(\s*)timing_type : rising_edge;} $view \
    {related_pin : "ce_in" ;\1timing_type : combinational;} view]
if {$arcs != 1} {
    error "power_parts: expected one read arc in $library/$macro_name.lib, found $arcs"
}
set macro_view [file join [file dirname $windows] $macro_name.lib]
set channel [open $macro_view w]
puts -nonewline $channel $view
close $channel

source $platform/liberty_suppressions.tcl
foreach file [lsearch -all -inline -not -glob $liberty_files */$macro_name.lib] {
    read_liberty [string map {_SS_ _TT_} $file]
}
read_liberty $macro_view

read_db $database
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

set leaf_pins [get_pins -of_objects [get_cells *]]

set channel [open $windows]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name dump

    # Every dump declares the same signals, so each read replaces the whole
    # activity of the window before.
    read_vcd -scope $scope $dump

    sta::redirect_file_begin $reports/$name.annotation
    report_activity_annotation
    sta::redirect_file_end

    # Where each pin's activity in use comes from
    set origins [dict create]
    foreach pin $leaf_pins {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    set report [open $reports/$name.origins w]
    dict for {origin count} $origins {
        puts $report "$origin $count"
    }
    close $report

    report_power -digits 6 > $reports/$name.power
    puts "power_parts: $name from $dump"
}
close $channel
