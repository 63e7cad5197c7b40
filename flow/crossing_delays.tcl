# ============================================================================
# crossing_delays.tcl: register port crossings against the cfg_ack count
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] names.tcl]

read_corner_libraries
read_db $final.odb
puts "crossing_delays: renamed [rename_instances [ord::get_db_block]] instances"

# Parasitics are extracted here, as in the report stage, since a final
# database need not come with a SPEF of its own.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(CROSSING_OUT)].spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

set report $::env(CROSSING_OUT)
set channel [open $report w]

set core_period [sta::time_sta_ui [[sta::find_clock core_clk] period]]
set cfg_period  [sta::time_sta_ui [[sta::find_clock cfg_clk] period]]
if {[info exists ::env(CROSSING_CFG_PERIOD_PS)]} {
    set cfg_period $::env(CROSSING_CFG_PERIOD_PS)
}

# The maximum delay check leaves out clock uncertainty, so the SDC's setup
# uncertainty is added at each of the two captures.
set sdc_text [read [set sdc_channel [open $sdc_file]]]
close $sdc_channel
if {![regexp -line {^set_clock_uncertainty -setup +([\d.]+) +\[all_clocks\]} $sdc_text -> uncertainty]} {
    error "no setup uncertainty of all clocks in $sdc_file"
}

# Clock arrival at a register's clock pin, in ps
proc latency_of {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        error "no $clock arrival at [get_full_name $pin] at $corner"
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc clock_pin_of {cell} {
    set found [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $found] != 1} {
        error "[get_full_name $cell]: [llength $found] clock pins"
    }
    return [lindex $found 0]
}

# ============================================================================
# Worst paths of each direction
# ============================================================================

# Each crossing is bounded by a maximum delay of one core_clk period. Its
# slack counts the data delay with OCV and the capture flop's setup, so the
# period less the slack is what one crossing takes from the handshake.
puts $channel "Register port crossings, $sdc_file"
puts $channel [format "core_clk period %.1f ps, cfg_clk period %.1f ps, setup uncertainty %.1f ps\n" \
    $core_period $cfg_period $uncertainty]
puts $channel [format "%-6s %-22s %8s %8s  %s" corner crossing slack_ps used_ps "start -> end"]

# Each search frees the paths of the one before, so every path is read out
# before the next search.
set used {}
foreach corner {slow fast} {
    foreach {from to name launch capture} {
        cfg_clk  core_clk request     cfg_port.request_reg  regs.request_sync.first_stage_reg
        core_clk cfg_clk  acknowledge regs.acknowledge_reg  cfg_port.acknowledge_sync.first_stage_reg
    } {
        foreach kind [list worst $name] {
            if {$kind eq "worst"} {
                set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -scenes $corner -group_path_count 1 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -from [get_cells $launch] -to [get_cells $capture] -path_delay max \
                    -scenes $corner -group_path_count 1 -endpoint_path_count 1]
            }
            if {[llength $paths] != 1} {
                error "no timed $kind path from $from to $to at $corner"
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set taken [expr {$core_period - $slack}]
            puts $channel [format "%-6s %-22s %8.1f %8.1f  %s -> %s" [dict get {slow SS fast FF} $corner] \
                "$from $kind" $slack $taken \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            dict set used $corner $name $kind $taken
        }
        dict set used $corner $name cells [list [get_cells $launch] [get_cells $capture]]
    }
}

# ============================================================================
# Handshake count
# ============================================================================

# The request is launched on the cfg_clk edge that first samples cfg_req
# high. It reaches the core synchronizer, waits up to one core_clk period for
# an edge, and the acknowledge register rises two edges later. The
# acknowledge must then reach the cfg_clk synchronizer before the next
# cfg_clk edge for cfg_ack to rise on the third edge. Clock arrival differs
# between the launching and capturing flops of each crossing, and that
# difference is added too.
puts $channel "\nHandshake count, worst crossing of each direction"
puts $channel [format "%-6s %9s %11s %9s %11s %9s %9s %9s  %s" corner request acknowledge core_wait uncertainty skew total \
    margin verdict]
set failed 0
foreach corner {slow fast} {
    set skew 0.0
    set latencies {}
    foreach {name launch capture} {request cfg_clk core_clk acknowledge core_clk cfg_clk} {
        lassign [dict get $used $corner $name cells] start_cell end_cell
        set start_latency [latency_of [clock_pin_of $start_cell] $launch $corner]
        set end_latency [latency_of [clock_pin_of $end_cell] $capture $corner]
        set skew [expr {$skew + $start_latency - $end_latency}]
        lappend latencies [format "%s %.1f -> %.1f ps" $name $start_latency $end_latency]
    }
    set request [dict get $used $corner request worst]
    set acknowledge [dict get $used $corner acknowledge worst]
    set wait [expr {3 * $core_period}]
    set total [expr {$request + $acknowledge + $wait + 2 * $uncertainty + $skew}]
    set margin [expr {$cfg_period - $total}]
    set verdict [expr {$margin > 0 ? "PASS" : "FAIL"}]
    if {$margin <= 0} {
        set failed 1
    }
    puts $channel [format "%-6s %9.1f %11.1f %9.1f %11.1f %9.1f %9.1f %9.1f  %s   clock arrival: %s" \
        [dict get {slow SS fast FF} $corner] $request $acknowledge $wait [expr {2 * $uncertainty}] $skew $total \
        $margin $verdict [join $latencies ", "]]
}

# The worst path of each direction at SS in full
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    sta::redirect_string_begin
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -scenes slow \
        -format full_clock_expanded -digits 1
    puts $channel "\n[sta::redirect_string_end]"
}
close $channel
puts [exec cat $report]

if {$failed} {
    puts "CROSSING FAIL: the acknowledge can miss the cfg_clk edge that the stated count needs"
    exit 1
}
puts "CROSSING PASS"
