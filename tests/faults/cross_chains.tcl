# ============================================================================
# cross_chains.tcl: scan chains 3 and 7 crossed in the final database
# ============================================================================

set database build/flow/7_eco.odb
set chains   build/flow/scan_chains.txt

# First flop of each chain
set first_flop [dict create]
set channel [open $chains]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+\S+\s+\d+\s+(\S+)} $line -> chain flop]} {
        dict set first_flop $flop $chain
    }
}
close $channel

read_db $database
set block [ord::get_db_block]

# The table gives names without their escapes.
set scan_pin [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $first_flop $name]} {
        dict set scan_pin [dict get $first_flop $name] [$inst findITerm SI]
    }
}

# Swap the scan inputs
set first  [dict get $scan_pin 3]
set second [dict get $scan_pin 7]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "crossed [[$first getInst] getName] and [[$second getInst] getName]"

write_db $database
