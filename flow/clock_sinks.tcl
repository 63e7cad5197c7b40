# ============================================================================
# clock_sinks.tcl: far registers moved to a nearer leaf of their own branch
# ============================================================================

# Sourced by cts.tcl once the tree is built, ahead of the branch balance.
# The tree builder leaves about a hundred registers more than 20 um from the
# buffer of their leaf net, up to 62 um, and the far ones arrive up to 13 ps
# after the rest of their leaf: in the second full pass the latest register
# of all, at 340.2 ps against 330.8 for the next leaf, was one such, 57 um
# from its buffer (run record "Third full pass of hge_1g2"). A register's
# clock pin may hang on any leaf net below the same clock gate (or the same
# clock port, for ungated registers), since all of them carry the same
# clock, so each far register is moved to the leaf net of its own branch
# whose buffer lies nearest, where that one is at least 10 um nearer.

set sinks_far   20.0
set sinks_gain  10.0

# Branch of a clock net: the clock gate or clock port above its buffers
proc sinks_branch {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 0} {
                return ""
            }
            return "port [[lindex $bterms 0] getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return "gate [$inst getName]"
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc sinks_origin {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

proc sinks_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf nets by branch, and the register clock pins with their leaf
set sinks_leaves [dict create]
set sinks_pins {}
set sinks_seen [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set branch [sinks_branch $net]
    if {$branch eq ""} {
        continue
    }
    if {![dict exists $sinks_seen [$net getName]]} {
        dict set sinks_seen [$net getName] 1
        dict lappend sinks_leaves $branch [list $net [sinks_origin [$driver getInst]]]
    }
    lappend sinks_pins [list $iterm $branch [sinks_distance [sinks_origin $inst] [sinks_origin [$driver getInst]]]]
}

set sinks_moved 0
set sinks_left 0
set sinks_worst 0.0
foreach entry $sinks_pins {
    lassign $entry iterm branch distance
    if {$distance <= $sinks_far} {
        set sinks_worst [expr {max($sinks_worst, $distance)}]
        continue
    }
    set here [sinks_origin [$iterm getInst]]
    set best ""
    foreach leaf [dict get $sinks_leaves $branch] {
        lassign $leaf net origin
        set span [sinks_distance $here $origin]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $net $span]
        }
    }
    lassign $best net span
    if {$span > $distance - $sinks_gain} {
        incr sinks_left
        set sinks_worst [expr {max($sinks_worst, $distance)}]
        continue
    }
    $iterm disconnect
    $iterm connect $net
    incr sinks_moved
    set sinks_worst [expr {max($sinks_worst, $span)}]
}
puts [format "Clock sinks: %d registers more than %.0f um from their leaf buffer moved to a nearer leaf of their branch, %d left; farthest now %.1f um" \
    $sinks_moved $sinks_far $sinks_left $sinks_worst]
