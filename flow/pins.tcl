# ============================================================================
# pins.tcl: clock arrival and port and SRAM pin slack
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set mode [file rootname [lindex [split [file tail $sdc_file] _] end]]

set block [ord::get_db_block]

# Routed length of nets, from the router's own report, in um
proc routed_length {nets} {
    utl::redirectStringBegin
    report_wire_length -net $nets -detailed_route
    set lines [utl::redirectStringEnd]
    set total 0.0
    set found 0
    foreach {match length} [regexp -all -inline {wire length: ([\d.]+)um} $lines] {
        set total [expr {$total + $length}]
        incr found
    }
    if {$found != [llength $nets]} {
        error "no routed length for some of $nets"
    }
    return $total
}

# Worst slack at each endpoint among pins, from one report
proc endpoint_slacks {pins side corner} {
    sta::redirect_string_begin
    report_checks -to $pins -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 1
    set lines [sta::redirect_string_end]
    set slacks {}
    foreach line [split $lines "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
            dict set slacks [string map {\\ {}} $pin] $slack
        }
    }
    return $slacks
}

proc slack_of {slacks pin} {
    set pin [string map {\\ {}} $pin]
    return [expr {[dict exists $slacks $pin] ? [dict get $slacks $pin] : "untimed"}]
}

set report $build/pins_$mode.rpt
set channel [open $report w]

# ============================================================================
# Clock arrival
# ============================================================================

# Register and SRAM clock pins of each clock, as the port budgets count them
puts $channel "Clock arrival at the registers, $mode mode, extracted parasitics"
puts $channel [format "%-9s %-6s %7s %9s %9s %9s" clock corner pins mean_ps min_ps max_ps]
foreach clock {core_clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name latencies means
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $latencies {
            lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
        puts $channel [format "%-9s %-6s %7d %9.1f %9.1f %9.1f" $clock [dict get {slow SS fast FF} $corner] \
            [llength $times] [sta::time_sta_ui [dict get $means $corner]] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}

# Worst hold between the two clocks, which only shift mode times
puts $channel "\nHold between the clocks, $mode mode"
puts $channel [format "%-20s %-6s %10s  %s" crossing corner hold_ps endpoint]
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach corner {slow fast} {
        set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
            -scenes $corner -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path] == 0} {
            puts $channel [format "%-20s %-6s %10s" "$from to $to" [dict get {slow SS fast FF} $corner] untimed]
            continue
        }
        set path [lindex $path 0]
        puts $channel [format "%-20s %-6s %10.1f  %s" "$from to $to" [dict get {slow SS fast FF} $corner] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

# ============================================================================
# Scan inputs
# ============================================================================

# The path from each scan_in port through its port and hold buffers to the
# first flop of its chain
puts $channel "\nScan inputs, $mode mode, extracted parasitics"
puts $channel [format "%-13s %-40s %8s %8s %10s %10s" port "first flop" wire_um buffers hold_ss_ps hold_ff_ps]
set ports {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend ports [list [$bterm getName] $bterm]
    }
}
foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name bterm
    set net [$bterm getNet]
    set nets {}
    set buffers 0
    set flop ""
    while {$flop eq ""} {
        lappend nets [$net getName]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength $nets] > 50} {
            error "[$net getName] on the path from $name has [llength $loads] loads"
        }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] eq "SI"} {
            set flop $load
            break
        }
        incr buffers
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    set pin [get_pins [$flop getName]]
    set hold {}
    foreach corner {slow fast} {
        lappend hold [slack_of [endpoint_slacks $pin min $corner] [get_full_name $pin]]
    }
    puts $channel [format "%-13s %-40s %8.1f %8d %10s %10s" $name \
        [string map {\\ {}} [[$flop getInst] getName]] [routed_length $nets] $buffers {*}$hold]
}

# ============================================================================
# SRAM pins
# ============================================================================

# Every signal input of every macro, with its setup slack at SS and hold
# slack at SS and FF. The macro's hold figures come from its typical view.
set sram_pins {}
set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            set pin [get_pins [$iterm getName]]
            lappend pins $pin
            lappend sram_pins [string map {\\ {}} [get_full_name $pin]]
        }
    }
}
set setup_slow [endpoint_slacks $pins max slow]
set hold_slow  [endpoint_slacks $pins min slow]
set hold_fast  [endpoint_slacks $pins min fast]

# Worst of each macro and pin group, then every pin
set groups {}
foreach pin [lsort -dictionary $sram_pins] {
    regexp {^(.*)/([a-z_]+)(\[\d+\])?$} $pin -> macro group
    foreach {key slacks} [list setup_slow $setup_slow hold_slow $hold_slow hold_fast $hold_fast] {
        set slack [slack_of $slacks $pin]
        if {$slack eq "untimed"} {
            error "SRAM pin $pin has no $key check"
        }
        set name "$macro $group $key"
        if {![dict exists $groups $name] || $slack < [dict get $groups $name]} {
            dict set groups $name $slack
        }
    }
}

puts $channel "\nSRAM inputs, $mode mode, worst of each pin group"
puts $channel [format "%-36s %-8s %10s %10s %10s" macro pins setup_ss_ps hold_ss_ps hold_ff_ps]
set worst_fast ""
foreach name [lsort -dictionary -unique [lmap key [dict keys $groups] {lrange $key 0 1}]] {
    lassign $name macro group
    set values {}
    foreach key {setup_slow hold_slow hold_fast} {
        lappend values [dict get $groups "$macro $group $key"]
    }
    puts $channel [format "%-36s %-8s %10.1f %10.1f %10.1f" $macro $group {*}$values]
    if {$worst_fast eq "" || [lindex $values 2] < $worst_fast} {
        set worst_fast [lindex $values 2]
    }
}
set short 0
foreach pin $sram_pins {
    if {[dict get $hold_fast $pin] < 10.0} {
        incr short
    }
}
puts $channel [format "\nSRAM pins %d, worst hold at FF %.1f ps with the SDC's 10 ps SRAM margin, %d pins below 10 ps" \
    [llength $sram_pins] $worst_fast $short]

# Hold requirement at each SRAM input with the SDC's SRAM margin and with
# the clock's own uncertainty, from the required times of the same paths.
# Only the tables above use timing, so the SDC is not read again.
proc hold_required {pins corner} {
    set required {}
    foreach pin $pins {
        set ends [find_timing_paths -to $pin -path_delay min -scenes $corner]
        if {[llength $ends] == 0} {
            error "SRAM pin [get_full_name $pin] has no hold path at $corner"
        }
        dict set required [string map {\\ {}} [get_full_name $pin]] \
            [sta::time_sta_ui [[lindex $ends 0] data_required_time]]
    }
    return $required
}

set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "lib_pin_name == clk"]
set with_margin {}
foreach corner {slow fast} {
    dict set with_margin $corner [hold_required $pins $corner]
}
unset_clock_uncertainty -setup -hold $sram_clocks
puts $channel "\nSRAM hold requirement, $mode mode, SDC against the clock uncertainty alone"
puts $channel [format "%-6s %6s %12s %12s" corner pins growth_min growth_max]
foreach corner {slow fast} {
    set without [hold_required $pins $corner]
    set growth {}
    dict for {pin time} [dict get $with_margin $corner] {
        lappend growth [expr {$time - [dict get $without $pin]}]
    }
    puts $channel [format "%-6s %6d %12.1f %12.1f" [dict get {slow SS fast FF} $corner] [llength $growth] \
        [tcl::mathfunc::min {*}$growth] [tcl::mathfunc::max {*}$growth]]
}

puts $channel "\nSRAM inputs, $mode mode, every pin"
puts $channel [format "%-52s %10s %10s %10s" pin setup_ss_ps hold_ss_ps hold_ff_ps]
foreach pin [lsort -dictionary $sram_pins] {
    puts $channel [format "%-52s %10.1f %10.1f %10.1f" $pin \
        [dict get $setup_slow $pin] [dict get $hold_slow $pin] [dict get $hold_fast $pin]]
}
close $channel
puts [exec head -60 $report]
