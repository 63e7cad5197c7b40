# ============================================================================
# route.tcl: detailed routing and fill of hge
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $build/6_grt.odb
read_routed_constraints

set block [ord::get_db_block]

# Overflow of the global route stage, for the summary
set channel [open $build/grt_summary.txt]
if {![regexp {overflow\s+(\d+)} [read $channel] -> overflow]} {
    error "no overflow in $build/grt_summary.txt"
}
close $channel

# ============================================================================
# Detailed routing
# ============================================================================

set drc_report $build/route_drc.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -verbose 1
set_thread_count $threads

set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
puts "Router violations: $markers"
write_db $build/6_route.odb

# ============================================================================
# Fill
# ============================================================================

# Filler cells only: decap cells put in after routing can break spacing to
# the wires. Each gap is filled in the threshold voltage of its neighbours,
# so every flavour is offered.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers

set violations [check_placement -verbose -report_file_name $build/route_placement.rpt]
if {$violations > 0} {
    error "$violations placement violations after fill"
}

# Every row must be covered from end to end, taps included.
set units      [$block getDbUnitsPerMicron]
set row_width  {}
set cell_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict incr cell_width [$box yMin] [$master getWidth]
}
set gaps 0
dict for {y width} $row_width {
    set filled [expr {[dict exists $cell_width $y] ? [dict get $cell_width $y] : 0}]
    if {$filled != $width} {
        puts [format "Row at %.3f um: %.3f of %.3f um filled" \
            [expr {double($y) / $units}] [expr {double($filled) / $units}] [expr {double($width) / $units}]]
        incr gaps
    }
}
if {$gaps > 0} {
    error "$gaps rows are not filled"
}

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
}

# ============================================================================
# Outputs
# ============================================================================

set channel [open $build/route_summary.txt w]
puts $channel [format "overflow              %d" $overflow]
puts $channel [format "router_violations     %d" $markers]
close $channel

write_db  $build/6_final.odb
write_def $build/6_final.def
