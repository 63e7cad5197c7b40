# ============================================================================
# check_vt.tcl: threshold flavour mix of the standard cells
# ============================================================================

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set limit    [expr {[info exists ::env(CHECK_VT_LIMIT)] ? $::env(CHECK_VT_LIMIT) : 35}]

proc check_vt {} {
    global database limit

    if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
        error "SLVT limit '$limit' is no percentage"
    }
    if {![file exists $database]} {
        error "no database at $database"
    }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no block"
    }

    # Count by master
    set counts [dict create SLVT 0 LVT 0 RVT 0]
    set skipped [dict create]
    set unknown [dict create]
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            incr macros
            continue
        }

        # Fill, decap and tap cells carry no logic
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match FILL* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
            dict incr skipped [$master getType]
            continue
        }

        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
            dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
        } else {
            dict incr unknown $name
        }
    }

    set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
    puts "Database $database"
    puts [format "%-8s %8s %8s" Flavour Cells Share]
    foreach flavour {SLVT LVT RVT} {
        set count [dict get $counts $flavour]
        puts [format "%-8s %8d %7.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
    }
    puts [format "%-8s %8d" Total $total]
    dict for {type count} $skipped {
        puts [format "excluded %d cells of type %s" $count $type]
    }
    puts "excluded $macros macros"

    # A cell of no known flavour leaves the shares unknown, so it fails the
    # check rather than being left out of the count.
    if {[dict size $unknown] > 0} {
        set listed {}
        dict for {name count} $unknown {
            lappend listed "$name ($count)"
        }
        error "cells of no known threshold flavour: [join [lrange $listed 0 9] {, }]"
    }
    if {$total == 0} {
        error "no standard cells counted in $database"
    }

    set share [expr {100.0 * [dict get $counts SLVT] / $total}]
    if {$share > $limit} {
        puts [format "FAIL  SLVT on %.1f%% of cells (at most %g%%)" $share $limit]
        return 0
    }
    puts [format "PASS  SLVT on %.1f%% of cells (at most %g%%)" $share $limit]
    return 1
}

if {[catch check_vt passed]} {
    puts "FAIL  the Vt check could not run: $passed"
    exit 1
}
exit [expr {$passed ? 0 : 1}]
