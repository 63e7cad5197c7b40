# ============================================================================
# gate_shares.tcl: registers behind a clock gate, by unit
# ============================================================================

# Reads GATE_DB (default the final database) and writes GATE_REPORT
# (default $build/gate_shares.txt). Each flip-flop's clock is traced
# upstream through buffers and inverters to a clock gate or a port.

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] units.tcl]

set database [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$final.odb"}]
set output   [expr {[info exists ::env(GATE_REPORT)] ? $::env(GATE_REPORT) : "$build/gate_shares.txt"}]

if {![file exists $database]} {
    error "gate_shares: $database not found"
}
read_libraries
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "gate_shares: $database holds no block"
}
lassign [unit_map $block] unit_of open

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Source of the clock at one clock pin: {gate instance}, {port name} or
# {tied instance}. Buffers and inverters are passed; any other driver, an
# open net or a loop stops the script.
proc clock_source {iterm} {
    set what "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq "NULL"} {
            error "gate_shares: the clock of $what is not connected"
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [list port [[lindex $bterms 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "gate_shares: net [plain [$net getName]] at the clock of $what has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            return [list gate $inst]
        }
        if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            return [list tied $inst]
        }
        set library_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$library_cell eq "" || !([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
            error "gate_shares: the clock of $what is driven by [plain [$inst getName]] ([$master getName]),\
                   neither a buffer, an inverter, a clock gate nor a port"
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set net [$input getNet]
            }
        }
    }
    error "gate_shares: the clock of $what does not reach a gate or a port in 100 cells"
}

proc unit_name {inst} {
    global unit_of
    set name [$inst getName]
    return [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "(none)"}]
}

# ----------------------------------------------------------------------------
# Flip-flops and macros
# ----------------------------------------------------------------------------

set registers [dict create]
set gated     [dict create]
set tied      [dict create]
set by_root   [dict create]
set below     [dict create]
set macros    {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend clock_pins $iterm
        }
    }
    if {[llength $clock_pins] != 1} {
        error "gate_shares: [plain [$inst getName]] has [llength $clock_pins] clock pins"
    }
    lassign [clock_source [lindex $clock_pins 0]] kind source
    set unit [unit_name $inst]

    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [plain [$inst getName]] $unit $kind $source]
        if {$kind eq "gate"} {
            dict lappend below [$source getName] macro
        }
        continue
    }
    if {$kind eq "tied"} {
        dict incr tied $unit
        continue
    }
    dict incr registers $unit
    if {$kind eq "gate"} {
        dict incr gated $unit
        dict lappend below [$source getName] register
    } else {
        dict incr by_root $source
    }
}
if {[dict size $registers] == 0} {
    error "gate_shares: no clocked flip-flop in $database"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [list "Registers behind a clock gate, by unit ([file tail $database])" ""]
lappend lines [format "%-10s %10s %10s %7s" unit registers gated share]
set total 0
set total_gated 0
foreach unit [lsort [dict keys $registers]] {
    set count [dict get $registers $unit]
    set behind [expr {[dict exists $gated $unit] ? [dict get $gated $unit] : 0}]
    incr total $count
    incr total_gated $behind
    lappend lines [format "%-10s %10d %10d %6.1f%%" $unit $count $behind [expr {100.0 * $behind / $count}]]
}
lappend lines [format "%-10s %10d %10d %6.1f%%" total $total $total_gated [expr {100.0 * $total_gated / $total}]]
dict for {port count} $by_root {
    lappend lines "  $count registers clocked straight from port $port"
}
dict for {unit count} $tied {
    lappend lines "  $count registers of unit $unit with a tied clock, left out"
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
lappend lines "" [format "%-44s %-9s %-9s %9s %6s" "clock gate" unit clock registers macros]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set loads [expr {[dict exists $below [$inst getName]] ? [dict get $below [$inst getName]] : {}}]
    lassign [clock_source [$inst findITerm CLK]] kind source
    set root [expr {$kind eq "port" ? $source : "$kind [plain [$source getName]]"}]
    lappend lines [format "%-44s %-9s %-9s %9d %6d" [plain [$inst getName]] [unit_name $inst] $root \
                       [llength [lsearch -all $loads register]] [llength [lsearch -all $loads macro]]]
}
lappend lines "  [llength $gates] clock gates"

lappend lines "" [format "%-32s %-9s %s" macro unit clock]
foreach macro [lsort -index 0 $macros] {
    lassign $macro name unit kind source
    lappend lines [format "%-32s %-9s %s" $name $unit [expr {$kind eq "port" ? "port $source" : "$kind [plain [$source getName]]"}]]
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
