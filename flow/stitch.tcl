# ============================================================================
# stitch.tcl: scan chains of hge, ordered by placement
# ============================================================================

# Sourced by place.tcl between global placement and repair, with the design
# and its constraints loaded.

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_chains   15
set config_chain  15
set bin_width_um  6.0
set buffer_master BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# The clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
    global clock_ports
    set start [$net getName]
    if {[info exists clock_ports($start)]} {
        return $clock_ports($start)
    }
    set port ""
    while {$port eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by [$inst getName] ($master)"
        }
    }
    set clock_ports($start) $port
    return $port
}

set core_flops   {}
set config_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
        core_clk { lappend core_flops $inst }
        cfg_clk  { lappend config_flops $inst }
        default  { error "scan flop [$inst getName] is clocked from $port" }
    }
}

# First stages of the hge_sync synchronizers
set first_stages {}
foreach inst [concat $core_flops $config_flops] {
    if {[string match *.first_stage_reg [$inst getName]]} {
        dict set first_stages [$inst getName] 1
    }
}
if {[dict size $first_stages] == 0} {
    error "no synchronizer first stage found among the scan flops"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine from west to east over columns of bins: down the even columns,
# up the odd ones.
proc serpentine {flops} {
    global core units bin_width_um
    set bin_width [expr {round($bin_width_um * $units)}]
    set keys {}
    foreach inst $flops {
        lassign [center $inst] x y
        set column [expr {($x - [$core xMin]) / $bin_width}]
        set along [expr {$column % 2 ? $y : -$y}]
        lappend keys [list $column $along $inst]
    }
    set order {}
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
        lappend order [lindex $key 2]
    }
    return $order
}

# Core flops in bands of equal count from north to south, one band a chain
set by_height {}
foreach inst $core_flops {
    lappend by_height [list [lindex [center $inst] 1] $inst]
}
set by_height [lsort -integer -decreasing -index 0 $by_height]

set chains {}
set count [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    set band {}
    foreach entry [lrange $by_height $first $last] {
        lappend band [lindex $entry 1]
    }
    lappend chains [serpentine $band]
}

# The cfg_clk flops lie in the south-east corner, so their chain starts at
# its east end, next to its ports on the east edge.
lappend chains [lreverse [serpentine $config_flops]]

# A chain's last flop drives scan_out, which must never hang on a
# synchronizer's first stage. The nearest other flop takes its place.
set ordered {}
foreach flops $chains {
    set index [expr {[llength $flops] - 1}]
    while {$index >= 0 && [dict exists $first_stages [[lindex $flops $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "a scan chain holds only synchronizer first stages"
    }
    set tail [lindex $flops $index]
    lappend ordered [concat [lreplace $flops $index $index] [list $tail]]
}
set chains $ordered

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The scan ports stay where the pin table put them. A port buffer stands
# inside the core next to the pin, for detailed placement to legalize.
proc port_buffer {name bterm} {
    global db block core units buffer_master
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $units)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $units)}]
    set inst [odb::dbInst_create $block [$db findMaster $buffer_master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The scan outputs share the tie cell of the RTL's constant, which goes.
set tie_cells {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        if {[llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                lappend tie_cells [$iterm getInst]
            }
            odb::dbNet_destroy $net
        }
    }
}
foreach inst $tie_cells {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        error "scan_out was driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0

set report [open $build/scan_chains.txt w]
puts $report [format "%-6s %-9s %-7s %-50s %s" chain clock length first last]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set buffer [port_buffer scan_in_buffer_$chain $scan_in]
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block scan_in_$chain]
    [$buffer findITerm Y] connect $net

    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $net
        }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set buffer [port_buffer scan_out_buffer_$chain $scan_out]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net

    set clock [expr {$chain == $config_chain ? "cfg_clk" : "core_clk"}]
    puts $report [format "%-6d %-9s %-7d %-50s %s" $chain $clock [llength $flops] \
        [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
}
close $report

# Every scan input now hangs on a chain, so the tie goes.
if {[llength [$tie_net getITerms]] != 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied low"
}
odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net

puts "Scan: [llength $core_flops] core_clk flops in $core_chains chains,\
      [llength $config_flops] cfg_clk flops in chain $config_chain"
puts [exec cat $build/scan_chains.txt]
