# ============================================================================
# eco_metal.tcl: routes only the nets whose pins changed, on M1 to M4
# ============================================================================
#
# A scratch session, read from the rewired DEF since held nets can't be
# made special in a session read from the database. Every net that keeps
# its pins is held: its wires become special wires of the same shapes, so
# that the router sees them as fixed metal and can neither move them nor
# need an access point on their pins. The nets of 10_changed_nets.txt are
# then routed globally and in detail with M4 as the top layer, and their
# wires are written to 10_metal_wires.txt for eco_splice.py, which puts
# them into the rewired database. Nothing else of this session is kept.
#
# The router doesn't hold a new wire to the corner spacing of a special
# wire's corner. A neighbour that a round's check finds too near a new wire
# (eco_markers.py) is left unheld in the next round: a regular net with its
# wires, held to every rule, which the router may move. A moved neighbour is
# written with the changed nets and listed in 10_metal_moved.txt.

source [file join [file dirname [info script]] kit.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $build/10_rewire.def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set changed {}
set channel [open $build/10_changed_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        error "eco_metal: no net $name"
    }
    dict set changed $name 1
}
close $channel

# Neighbours left unheld: regular nets with their wires, which the router
# holds to every rule and may move. eco_markers.py names them after a round
# whose markers paired a held net with a changed one.
set unheld {}
if {[file exists $build/10_metal_unheld.txt]} {
    set channel [open $build/10_metal_unheld.txt]
    foreach name [split [string trim [read $channel]] "\n"] {
        if {$name eq ""} {
            continue
        }
        if {[$block findNet $name] eq "NULL"} {
            error "eco_metal: no net $name"
        }
        dict set unheld $name 1
    }
    close $channel
}
puts "eco_metal: [dict size $unheld] neighbours left unheld"

# The rectangles of a wire, in order, from its raw codes (kRect = 14 under
# the mask 0x1F, with its four offsets in the data of that code and the
# next three), since the decoder gives them to Tcl without their offsets
proc wire_rects {wire} {
    set rects {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1F) == 14} {
            lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                               [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    return $rects
}

# Decoder opcodes (dbWireDecoder::OpCode)
array set op {PATH 0 JUNCTION 1 SHORT 2 VWIRE 3 POINT 4 POINT_EXT 5 VIA 6 TECH_VIA 7 RECT 8 ITERM 9 BTERM 10 RULE 11 END 12}

# ============================================================================
# Held nets
# ============================================================================

# The shapes of a wire, as dbWireShapeItr gives them: a segment between two
# points of a path is as wide as the layer's default or the rule's width,
# a wrong-way segment without a rule as its wrong-way width, and reaches
# past each point by its extension or by half the default width; a via
# stands on the last point; a rectangle is offset from it.
proc segment_box {layer x1 y1 e1 x2 y2 e2 dw ext} {
    if {$x1 == $x2} {
        set lo_y [expr {min($y1, $y2)}]
        set hi_y [expr {max($y1, $y2)}]
        set lo_e [expr {$y1 <= $y2 ? $e1 : $e2}]
        set hi_e [expr {$y1 <= $y2 ? $e2 : $e1}]
        if {$y1 == $y2} {
            return [list [expr {$x1 - $dw}] [expr {$y1 - $dw}] [expr {$x1 + $dw}] [expr {$y1 + $dw}]]
        }
        return [list [expr {$x1 - $dw}] [expr {$lo_y - ($lo_e eq "" ? $ext : $lo_e)}] \
                     [expr {$x1 + $dw}] [expr {$hi_y + ($hi_e eq "" ? $ext : $hi_e)}]]
    }
    set lo_x [expr {min($x1, $x2)}]
    set hi_x [expr {max($x1, $x2)}]
    set lo_e [expr {$x1 <= $x2 ? $e1 : $e2}]
    set hi_e [expr {$x1 <= $x2 ? $e2 : $e1}]
    return [list [expr {$lo_x - ($lo_e eq "" ? $ext : $lo_e)}] [expr {$y1 - $dw}] \
                 [expr {$hi_x + ($hi_e eq "" ? $ext : $hi_e)}] [expr {$y1 + $dw}]]
}

proc hold_net {net} {
    global op
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set has_width 0
    set dw 0
    set points 0
    set virtual 0
    set shapes 0
    set rects [wire_rects $wire]
    set rect_index 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $op(END)} {
            break
        }
        switch -- $opcode {
            0 - 2 - 3 {
                set layer [$decoder getLayer]
                set points 0
                set dw [expr {[$layer getWidth] / 2}]
                set virtual [expr {$opcode == $op(VWIRE)}]
            }
            1 {
                set layer [$decoder getLayer]
                set points 0
                set dw [expr {[$layer getWidth] / 2}]
                set virtual 0
            }
            11 {
                set dw [expr {[[$decoder getRule] getWidth] / 2}]
                set has_width 1
            }
            4 - 5 {
                if {$opcode == $op(POINT)} {
                    lassign [$decoder getPoint] x y
                    set e ""
                } else {
                    lassign [$decoder getPoint_ext] x y e
                }
                if {$points > 0 && $x == $px && $y == $py} {
                    # A point on the last one sets or cancels its extension.
                    incr points
                    if {$e ne ""} {
                        set pe $e
                        continue
                    }
                    if {$pe ne ""} {
                        set pe ""
                        continue
                    }
                    if {$points > 2 && !$virtual} {
                        set box [segment_box $layer $px $py "" $px $py "" $dw $dw]
                        odb::dbSBox_create $swire $layer {*}$box NONE
                        incr shapes
                    }
                    continue
                }
                if {$points > 0 && !$virtual} {
                    set width $dw
                    set direction [$layer getDirection]
                    if {!$has_width && (($x == $px && $direction eq "HORIZONTAL")
                                        || ($y == $py && $direction eq "VERTICAL"))} {
                        set width [expr {[$layer getWrongWayWidth] / 2}]
                    }
                    set box [segment_box $layer $px $py $pe $x $y $e $width $dw]
                    odb::dbSBox_create $swire $layer {*}$box NONE
                    incr shapes
                }
                incr points
                set px $x
                set py $y
                set pe $e
            }
            6 - 7 {
                set via [expr {$opcode == $op(VIA) ? [$decoder getVia] : [$decoder getTechVia]}]
                odb::dbSBox_create $swire $via $px $py NONE
                incr shapes
                set layer [$decoder getLayer]
                if {!$has_width} {
                    set dw [expr {[$layer getWidth] / 2}]
                }
                set pe ""
            }
            8 {
                lassign [lindex $rects $rect_index] x1 y1 x2 y2
                incr rect_index
                odb::dbSBox_create $swire $layer [expr {$px + $x1}] [expr {$py + $y1}] \
                    [expr {$px + $x2}] [expr {$py + $y2}] NONE
                incr shapes
            }
            9 - 10 {}
            default {
                error "eco_metal: opcode $opcode in the wire of [$net getName]"
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $shapes
}

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $unheld [$net getName]]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    incr shapes [hold_net $net]
    incr held
}
puts "eco_metal: $held nets held as special wiring, $shapes shapes"


# A wire as the decoder gives it, one code a list, with the points' junction
# numbers, so that eco_splice.py can encode it again unchanged
proc wire_codes {net low_only} {
    global op
    set name [$net getName]
    set wire [$net getWire]
    set ops {}
    set rects [wire_rects $wire]
    set rect_index 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $op(END)} {
            break
        }
        switch -- $opcode {
            0 {
                set layer [[$decoder getLayer] getName]
                if {$low_only && [lsearch -exact {M1 M2 M3 M4} $layer] < 0} {
                    error "eco_metal: net $name is routed on $layer"
                }
                lappend ops [list PATH $layer [$decoder getWireType]]
            }
            1 { lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]] }
            4 { lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 { lappend ops [list VIA [$decoder getJunctionId] [[$decoder getVia] getName]] }
            7 {
                set via [$decoder getTechVia]
                if {$low_only && [[$via getTopLayer] getName] ni {M1 M2 M3 M4}} {
                    error "eco_metal: net $name has a via to [[$via getTopLayer] getName]"
                }
                lappend ops [list TECH_VIA [$decoder getJunctionId] [$via getName]]
            }
            8 {
                lappend ops [list RECT {*}[lindex $rects $rect_index]]
                incr rect_index
            }
            11 {
                set rule [$decoder getRule]
                lappend ops [list RULE [[$rule getNonDefaultRule] getName]]
            }
            9 - 10 {}
            default {
                error "eco_metal: opcode $opcode in the wire of $name"
            }
        }
    }
    return $ops
}

set unheld_before {}
foreach name [dict keys $unheld] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "eco_metal: unheld neighbour $name has no wires"
    }
    dict set unheld_before $name [wire_codes $net 0]
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

set_routing_layers -signal M2-M4 -clock M2-M4
set_global_routing_layer_adjustment M2-M4 0.25
global_route -congestion_report_file $build/10_metal_congestion.rpt

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
        error "eco_metal: changed net $name has no global route"
    }
}

set drc_report $build/10_metal_drc.rpt
file delete -force $drc_report
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $drc_report \
    -verbose 1
set_thread_count $threads

# A marker that names a changed net is the patch's. A marker between held
# nets alone (a minimum area at a port, where the held wire no longer counts
# the pin's shape) belongs to the held copy, not to the layout: each such
# box is checked again on the spliced database by eco_splice.tcl.
set patch_markers 0
set held_markers {}
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    foreach block_text [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $block_text -> x1 y1 x2 y2 layer]} {
            error "eco_metal: can't read the marker: $block_text"
        }
        set ours 0
        foreach {-> name} [regexp -all -inline {net:(\S+)} $block_text] {
            if {[dict exists $changed $name] || [dict exists $unheld $name]} {
                set ours 1
            }
        }
        if {$ours || ![regexp {net:} $block_text]} {
            incr patch_markers
            puts "eco_metal: patch marker: [string trim $block_text]"
        } else {
            lappend held_markers [list $x1 $y1 $x2 $y2 $layer [lindex [split [string trim $block_text] "\n"] 0]]
        }
    }
}
puts "eco_metal: router markers on the patch $patch_markers, between held nets [llength $held_markers]"
if {$patch_markers > 0} {
    error "eco_metal: $patch_markers router markers on the patch, see $drc_report"
}
set channel [open $build/10_metal_held_markers.txt w]
foreach marker $held_markers {
    puts $channel $marker
}
close $channel

# ============================================================================
# Wires of the changed nets
# ============================================================================

# The wires of the changed nets, and of the unheld neighbours that the
# router moved, are written one code a line between "net NAME" and "end".
set channel [open $build/10_metal_wires.txt w]
set wired 0
set moved {}
foreach name [lsort [concat [dict keys $changed] [dict keys $unheld]]] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            error "eco_metal: net $name has no wires after routing"
        }
        continue
    }
    if {[dict exists $unheld $name]} {
        set ops [wire_codes $net 0]
        if {$ops eq [dict get $unheld_before $name]} {
            continue
        }
        # A neighbour that the router moved is written whole, and may then
        # use M1 to M4 only.
        wire_codes $net 1
        lappend moved $name
    } else {
        set ops [wire_codes $net 1]
    }
    puts $channel "net $name"
    foreach entry $ops {
        puts $channel [join $entry " "]
    }
    puts $channel "end"
    incr wired
}
close $channel
set channel [open $build/10_metal_moved.txt w]
foreach name $moved {
    puts $channel $name
}
close $channel
puts "eco_metal: [llength $moved] unheld neighbours moved by the router: $moved"
puts "eco_metal: $wired nets written, on M1 to M4"
