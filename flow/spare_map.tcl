# ============================================================================
# spare_map.tcl: spare cell clusters, their units and reach
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$final.odb"}]
read_db $database

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set members {}
set kinds {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_} [$inst getName] -> cluster kind]} {
        continue
    }
    dict lappend members $cluster $inst
    dict incr kinds $kind
}
if {[dict size $members] == 0} {
    error "spare_map: no spare cells in $database"
}

set centers {}
dict for {cluster insts} $members {
    set xs 0.0
    set ys 0.0
    foreach inst $insts {
        lassign [center $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    dict set centers $cluster [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# ----------------------------------------------------------------------------
# Units and reach
# ----------------------------------------------------------------------------

# A register's unit is the first part of its name. Each cluster is named
# after the unit with the most registers within 20 um, and every logic cell
# is measured to its nearest cluster.
set radius [expr {20.0 * $units}]
set near {}
set reach {}
set worst {0 ""}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [string match spare_* $name] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        continue
    }
    lassign [center $inst] x y
    set nearest ""
    dict for {cluster point} $centers {
        lassign $point cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $cluster]
        }
        if {$distance <= $radius && [$master isSequential] && [regexp {^([a-z_]+)\.} $name -> unit]} {
            dict incr near "$cluster $unit"
        }
    }
    set distance [expr {[lindex $nearest 0] / $units}]
    if {[regexp {^([a-z_]+)\.} $name -> unit]} {
        if {![dict exists $reach $unit] || $distance > [dict get $reach $unit]} {
            dict set reach $unit $distance
        }
    }
    if {$distance > [lindex $worst 0]} {
        set worst [list $distance $name]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$build/spare_map.txt"}]
set channel [open $report w]
puts $channel [format "%-8s %8s %8s %6s  %s" cluster x_um y_um cells unit]
dict for {cluster point} $centers {
    lassign $point x y
    set best ""
    dict for {key count} $near {
        lassign $key near_cluster unit
        if {$near_cluster == $cluster && ($best eq "" || $count > [lindex $best 1])} {
            set best [list $unit $count]
        }
    }
    puts $channel [format "%-8d %8.1f %8.1f %6d  %s" $cluster [expr {$x / $units}] [expr {$y / $units}] \
        [llength [dict get $members $cluster]] [expr {$best eq "" ? "none" : [lindex $best 0]}]]
}
puts $channel ""
puts $channel "kind       count"
dict for {kind count} $kinds {
    puts $channel [format "%-10s %5d" $kind $count]
}
puts $channel ""
puts $channel "unit       farthest register or gate from a cluster, um"
dict for {unit distance} $reach {
    puts $channel [format "%-10s %5.1f" $unit $distance]
}
puts $channel [format "\nfarthest cell %s at %.1f um" [lindex $worst 1] [lindex $worst 0]]
close $channel
puts [exec cat $report]
