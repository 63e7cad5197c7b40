# ============================================================================
# hold_numbers.tcl: hold buffers by insertion number and load
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build/6_cts.odb"}]
read_db $database
set block [ord::get_db_block]

# Hold buffers and their loads
set loads {}
foreach inst [$block getInsts] {
    if {![regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        continue
    }
    set kind other
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            set kind scan
        }
    }
    dict set loads $number $kind
}

# Runs of consecutive numbers
# The resizer names every instance that it inserts from one counter, so a
# number missing inside a repair is a buffer that was inserted and rolled
# back. Each rollback resets the printed hold buffer count to zero.
set runs {}
set first ""
foreach number [lsort -integer [dict keys $loads]] {
    if {$first eq "" || $number != $last + 1} {
        if {$first ne ""} {
            lappend runs [list $first $last $kinds]
        }
        set first $number
        set kinds {}
    }
    dict incr kinds [dict get $loads $number]
    set last $number
}
if {$first ne ""} {
    lappend runs [list $first $last $kinds]
}

# Report
puts [format "%-24s %6d" "hold buffers" [dict size $loads]]
foreach run $runs {
    lassign $run first last kinds
    set counts {}
    dict for {kind count} $kinds {
        lappend counts "$kind $count"
    }
    puts [format "hold%-8d hold%-8d %6d   %s" $first $last [expr {$last - $first + 1}] [join $counts ", "]]
}
