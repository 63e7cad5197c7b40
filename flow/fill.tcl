# ============================================================================
# fill.tcl: fill cells and supply connections of the routed hge
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $build/6_route.odb

set block [ord::get_db_block]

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

# global_connect passes over dont_touch cells, which the spare gates are,
# and a dont_touch cell takes no connection, so each is freed for the
# connection of its supply pins and held again.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            $iterm connect [dict get $supplies $type]
        }
    }
    $inst setDoNotTouch 1
}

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

write_db  $build/6_final.odb
write_def $build/6_final.def
