# ============================================================================
# scan.tcl: every flop of hge swapped for its scan twin
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $build/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable and a low scan input
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

# Chains are stitched by a later stage. Until then every scan input is held
# low by one tie cell, whose net repair leaves alone.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie        [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net    [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFHx1 has more pins than DFFHQNx1, so odb can't swap the master in
# place. Each flop is rebuilt under its own name, on the nets of its D, CLK
# and QN, and SE and SI are added.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        continue
    }
    set flop_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavor] $flop_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}

# No flop may be left without scan.
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
            && ![string match ICG* [$master getName]]} {
        puts "Flop without scan: [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain > 0} {
    error "$plain flops have no scan"
}

global_connect

set channel [open $build/scan.txt w]
puts $channel "scan_flops  $swapped"
close $channel
puts "Scan: $swapped flops swapped for SDFHx1"

write_db $build/4_scan.odb
