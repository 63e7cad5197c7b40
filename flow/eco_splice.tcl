# ============================================================================
# eco_splice.tcl: checks of the spliced database
# ============================================================================
#
# Reads 10_splice.odb, where eco_splice.py has put the new wires of the
# changed nets beside release 1.2's, checks that every changed net with two pins or
# more has wires on M1 to M4 only, runs the router's design rule check over
# the patch's area and over each box where the held copy showed a marker
# (eco_markers.py judges the markers against the base's), traces the scan
# chains, and writes 10_route.odb.

source [file join [file dirname [info script]] kit.tcl]

read_db $build/10_splice.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

set low_layers {M1 M2 M3 M4}

# Nets that eco_splice.py gave new wires
set spliced {}
set channel [open $build/10_metal_wires.txt]
while {[gets $channel line] >= 0} {
    if {[lindex [split $line " "] 0] eq "net"} {
        dict set spliced [lindex [split $line " "] 1] 1
    }
}
close $channel

# ============================================================================
# Checks
# ============================================================================

proc wire_layers {net} {
    set wire [$net getWire]
    set layers {}
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        if {$opcode in {0 1}} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$opcode == 6} {
            lappend layers [[[$decoder getVia] getTopLayer] getName]
        } elseif {$opcode == 7} {
            lappend layers [[[$decoder getTechVia] getTopLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Every changed net with two pins or more is routed, on M1 to M4 only, and
# every other signal net still has wires.
set channel [open $build/10_changed_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set xs {}
set ys {}
foreach name $changed {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && ![dict exists $spliced $name]} {
        error "eco_splice: changed net $name has no new wires"
    }
    foreach layer [wire_layers $net] {
        if {[lsearch -exact $low_layers $layer] < 0} {
            error "eco_splice: changed net $name uses $layer"
        }
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "eco_splice: [llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}

# Design rules over the patch's area, 5 um around every cell that a changed
# net reaches, and over each box where the held copy showed a marker
set margin [expr {5 * $units}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set boxes [list [list patch {*}$area]]
set channel [open $build/10_metal_held_markers.txt]
set number 0
while {[gets $channel line] >= 0} {
    lassign $line x1 y1 x2 y2
    set pad 1.0
    lappend boxes [list held[incr number] \
        [expr {round(($x1 - $pad) * $units)}] [expr {round(($y1 - $pad) * $units)}] \
        [expr {round(($x2 + $pad) * $units)}] [expr {round(($y2 + $pad) * $units)}]]
}
close $channel

set report [open $build/10_splice_boxes.txt w]
foreach box $boxes {
    lassign $box label x1 y1 x2 y2
    set file $build/10_splice_drc_$label.rpt
    file delete -force $file
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $file
    if {![file exists $file]} {
        set channel [open $file w]
        close $channel
    }
    puts $report [list $label $x1 $y1 $x2 $y2]
}
close $report

# ============================================================================
# Scan chains
# ============================================================================

proc next_scan_input {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master] && ![string match spare_* [$inst getName]]} {
            lappend found {*}[next_scan_input [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set chain_report [open $build/10_scan_chains.txt w]
puts $chain_report [format "%-6s %-9s %-7s %-50s %s" chain clock length first last]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set loads [next_scan_input $net]
        if {[llength $loads] != 1} {
            break
        }
        set flop [lindex $loads 0]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $loads] > 1 || [llength $flops] == 0} {
        error "eco_splice: scan chain $chain branches or is empty"
    }
    puts $chain_report [format "%-6d %-9s %-7d %-50s %s" $chain [expr {$chain == 15 ? "cfg_clk" : "core_clk"}] \
        [llength $flops] [string map {\\ {}} [[lindex $flops 0] getName]] \
        [string map {\\ {}} [[lindex $flops end] getName]]]
}
close $chain_report
puts [exec cat $build/10_scan_chains.txt]

write_db  $build/10_route.odb
write_def $build/10_route.def
