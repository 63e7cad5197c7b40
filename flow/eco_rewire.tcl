# ============================================================================
# eco_rewire.tcl: the metal-only patch of release 1.3 on the spare cells
# ============================================================================
#
# Reads the final database of release 1.2 and the patch of eco_spares.py,
# and connects spare cells in place of their ties. No cell is added,
# removed, moved or resized: each cell of the patch is the unused spare of
# its master nearest to the pins that the patch rewires, and each base net
# of several equal candidates is the one whose driver is nearest to that
# spare. The spare flip-flop takes an ungated core_clk leaf whose wires lie
# on M1 to M4 only, so that its new route leaves the upper layers alone,
# that leaf's scan enable net, and the place in the chain just ahead of the
# nearest register on that leaf. Used spares lose dont_touch; the rest keep
# it. Every net whose pins change loses its wires, and its name goes to
# 10_changed_nets.txt for the route stage.

source [file join [file dirname [info script]] kit.tcl]
package require json

set base $::env(ECO_BASE)
read_db $base
set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set channel [open $build/10_patch.json]
set patch [json::json2dict [read $channel]]
close $channel

proc instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_rewire: no instance $name in the base"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc master_base {name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $name {} name
    return $name
}

# Metal and via layers that a net's wires use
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
        if {$opcode in {0 1 2}} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$opcode == 6} {
            set via [$decoder getVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } elseif {$opcode == 7} {
            set via [$decoder getTechVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

set low_layers {M1 M2 M3 M4}

# ============================================================================
# Spares
# ============================================================================

set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [master_base [[$inst getMaster] getName]]
    if {[string match TIE* $master]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && ![string match spare_*_tie_* [$net getName]]} {
            set used 1
        }
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend spares $master $inst
    }
}
dict for {master list} $spares {
    puts "eco_rewire: [llength $list] free spare $master"
}

# The patch's place: the middle of the pins that it rewires
set xs 0
set ys 0
set count 0
foreach end [dict get $patch reconnect] {
    lassign [center [instance [dict get $end cell]]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
}
set anchor [list [expr {$xs / $count}] [expr {$ys / $count}]]
puts [format "eco_rewire: patch centre (%.1f, %.1f) um" [expr {[lindex $anchor 0] / $units}] [expr {[lindex $anchor 1] / $units}]]

set taken {}
proc take_spare {master} {
    global spares taken anchor
    if {![dict exists $spares $master]} {
        error "eco_rewire: no free spare $master"
    }
    set best NULL
    foreach inst [dict get $spares $master] {
        if {[lsearch -exact $taken $inst] >= 0} {
            continue
        }
        set d [distance [center $inst] $anchor]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        error "eco_rewire: no free spare $master is left"
    }
    lappend taken $best
    $best setDoNotTouch 0
    return $best
}

# ============================================================================
# Nets
# ============================================================================

set changed {}
set held_ties {}
proc touched {net} {
    global changed
    if {$net ne "NULL"} {
        dict set changed [$net getName] 1
    }
}

proc net_driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    error "eco_rewire: net [$net getName] has no driver"
}

# The register or port that a net copies through buffers and inverters, and
# how many of them lie between; {} for a net that some other gate drives
proc tree_source {net} {
    set depth 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
                return [list [[lindex [$net getBTerms] 0] getName] $depth]
            }
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return [list [$inst getName] $depth]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
        incr depth
    }
}

# 1 for a net with wires above M4, which a new route would take away
proc high_wires {net} {
    foreach layer [wire_layers $net] {
        if {[lsearch -exact $::low_layers $layer] < 0} {
            return 1
        }
    }
    return 0
}

proc key_less {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}

# A net of the patch: new nets are made once. Of several base nets of one
# signature, only those that copy a register or port through buffers and
# inverters are taken, since random patterns can't tell a gate that differs
# only in a rare event from such a copy; of those, the one nearest to the
# source in buffers and inverters, so that the patch meets the source's
# timing, then the one whose driver is nearest to the cell. A synchronizer's
# own output is left alone.
set new_nets {}
proc patch_net {entry inst} {
    global block new_nets
    if {[dict get $entry kind] eq "new"} {
        set name [dict get $entry name]
        if {[dict exists $new_nets $name]} {
            return [dict get $new_nets $name]
        }
        if {[$block findNet $name] ne "NULL"} {
            error "eco_rewire: the name $name is taken"
        }
        set net [odb::dbNet_create $block $name]
        dict set new_nets $name $net
        return $net
    }
    set names [dict get $entry nets]
    if {[llength $names] == 1} {
        set net [$block findNet [lindex $names 0]]
        if {$net eq "NULL"} {
            error "eco_rewire: no net [lindex $names 0] in the base"
        }
        return $net
    }
    set best NULL
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_rewire: no net $name in the base"
        }
        set source [tree_source $net]
        if {$source eq "" || ([lindex $source 1] == 0 && [string match *sync* [lindex $source 0]])} {
            continue
        }
        set key [list [high_wires $net] [lindex $source 1] [distance [net_driver_point $net] [center $inst]]]
        if {$best eq "NULL" || [key_less $key $best_key]} {
            set best $net
            set best_key $key
        }
    }
    if {$best eq "NULL"} {
        error "eco_rewire: none of $names copies a register or port through buffers"
    }
    puts "eco_rewire: [$inst getName] takes [$best getName], [lindex $best_key 1] buffers from its source"
    return $best
}

# Every base net on a reconnected pin is found before the first pin moves.
set pin_nets {}
foreach cell [dict get $patch cells] {
    dict for {pin entry} [dict get $cell pins] {
        if {[dict get $entry kind] eq "old" && [llength [dict get $entry nets]] == 1} {
            set name [lindex [dict get $entry nets] 0]
            if {[$block findNet $name] eq "NULL"} {
                error "eco_rewire: no net $name in the base"
            }
        }
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_rewire: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    touched $old
    if {$old ne "NULL"} {
        # A spare's tie net is dont_touch; it is released for the cut and
        # held again at the end.
        if {[$old isDoNotTouch]} {
            if {![string match spare_*_tie_*_net [$old getName]]} {
                error "eco_rewire: net [$old getName] is dont_touch"
            }
            $old setDoNotTouch 0
            dict set ::held_ties [$old getName] $old
        }
        $iterm disconnect
    }
    $iterm connect $net
    touched $net
}

# ============================================================================
# Spare gates
# ============================================================================

set report [open $build/10_patch_cells.txt w]
puts $report [format "%-18s %-22s %-10s %s" function spare master "place (um)"]
set used_cells {}
foreach cell [dict get $patch cells] {
    set inst [take_spare [dict get $cell master]]
    lappend used_cells $inst
    dict for {pin entry} [dict get $cell pins] {
        connect_pin $inst $pin [patch_net $entry $inst]
    }
    lassign [center $inst] x y
    puts $report [format "%-18s %-22s %-10s (%.2f, %.2f)" [dict get $cell name] [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / $units}] [expr {$y / $units}]]
}

# ============================================================================
# Spare register
# ============================================================================

set register [dict get $patch register]
set flop [take_spare [dict get $register master]]
lappend used_cells $flop
dict for {pin entry} [dict get $register pins] {
    connect_pin $flop $pin [patch_net $entry $flop]
}

# The ungated leaf nearest to the flop whose wires stay below M5, and on it
# the nearest register that stands on a scan chain
set best NULL
foreach name [dict get $register clocks] {
    set net [$block findNet $name]
    set layers [wire_layers $net]
    set low 1
    foreach layer $layers {
        if {[lsearch -exact $low_layers $layer] < 0} {
            set low 0
        }
    }
    if {!$low} {
        continue
    }
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        # A synchronizer's stages keep their place in the chain, and the
        # scan nets that the flop joins must lie below M5.
        if {[$iterm isOutputSignal] || ![string match SDFH* [[$sink getMaster] getName]]
            || [string match spare_* [$sink getName]] || [string match *sync* [$sink getName]]} {
            continue
        }
        if {[high_wires [[$sink findITerm SI] getNet]] || [high_wires [[$sink findITerm SE] getNet]]} {
            continue
        }
        set d [distance [center $sink] [center $flop]]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $sink
            set best_distance $d
            set clock_net $net
        }
    }
}
if {$best eq "NULL"} {
    error "eco_rewire: no ungated leaf below M5 has a register"
}
set peer $best
set scan_in [[$peer findITerm SI] getNet]
set scan_enable [[$peer findITerm SE] getNet]
set flop_output [[$flop findITerm QN] getNet]
connect_pin $flop CLK $clock_net
connect_pin $flop SE $scan_enable
connect_pin $flop SI $scan_in
connect_pin $peer SI $flop_output

lassign [center $flop] x y
puts $report [format "%-18s %-22s %-10s (%.2f, %.2f)" [string map {\\ {}} [dict get $register name]] \
    [$flop getName] [[$flop getMaster] getName] [expr {$x / $units}] [expr {$y / $units}]]
close $report
puts "eco_rewire: [$flop getName] on [$clock_net getName] ([wire_layers $clock_net]),\
    scan ahead of [$peer getName], [format %.1f [expr {$best_distance / double($units)}]] um away"

# ============================================================================
# Rewired base inputs
# ============================================================================

# An input of a base cell moves to an equal net nearer to its source.
if {[dict exists $patch rewire]} {
    foreach entry [dict get $patch rewire] {
        set inst [instance [dict get $entry cell]]
        connect_pin $inst [dict get $entry pin] [patch_net [dict get $entry net] $inst]
    }
}

# ============================================================================
# Ends
# ============================================================================

foreach end [dict get $patch reconnect] {
    set inst [instance [dict get $end cell]]
    connect_pin $inst [dict get $end pin] [patch_net [dict get $end net] $inst]
}

dict for {name net} $held_ties {
    $net setDoNotTouch 1
}

# ============================================================================
# Checks and wires
# ============================================================================

# Every net of the patch has one driver and a load; a spare output left
# floating or a tie net with no load would show a mistake of the recipe.
dict for {name net} $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "eco_rewire: net $name has $drivers drivers and $loads loads"
    }
}

# A changed net with wires above M4 loses them: those layers change too.
set high [open $build/10_high_nets.txt w]
set channel [open $build/10_changed_nets.txt w]
set destroyed 0
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    puts $channel $name
    if {[high_wires $net]} {
        puts $high "$name [wire_layers $net]"
        puts "eco_rewire: changed net $name has wires on [wire_layers $net]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        error "eco_rewire: the patch touches the supply net $name"
    }
}
close $channel
close $high
puts "eco_rewire: [dict size $changed] nets change their pins, $destroyed of them lose their wires"
puts "eco_rewire: [llength $used_cells] spares used, [dict size $new_nets] new nets"

# Every spare, used or free, for the layout picture (make eco-picture)
set channel [open $build/10_spare_cells.txt w]
puts $channel "name master x_um y_um use"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lassign [center $inst] x y
    puts $channel [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / $units}] [expr {$y / $units}] [expr {[lsearch -exact $used_cells $inst] >= 0 ? "used" : "free"}]]
}
close $channel

write_db  $build/10_rewire.odb
write_def $build/10_rewire.def
