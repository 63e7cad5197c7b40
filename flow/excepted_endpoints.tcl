# ============================================================================
# excepted_endpoints.tcl: endpoints under the clock-crossing exceptions
# ============================================================================
#
# Lists every endpoint of a path between cfg_clk and core_clk, in either
# direction, which the SDC's set_max_delay and hold false paths cover, for
# the database in EXCEPTED_DB; written to EXCEPTED_OUT, one a line.

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] names.tcl]

read_corner_libraries
read_db $::env(EXCEPTED_DB)
rename_instances [ord::get_db_block]
read_routed_constraints
set_propagated_clock [all_clocks]

set found {}
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -scenes slow] {
        dict set found "[get_full_name [get_property $path endpoint]] $from>$to" 1
    }
}
set channel [open $::env(EXCEPTED_OUT) w]
foreach name [lsort [dict keys $found]] {
    puts $channel $name
}
close $channel
puts "excepted_endpoints: [dict size $found] endpoints in $::env(EXCEPTED_DB)"
