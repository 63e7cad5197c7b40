# ============================================================================
# power_kinds.tcl: power kind of each instance, for the power split
# ============================================================================

# Writes KINDS_OUT (default $build/power_kinds.tsv) from the final database
# and the sign-off folder SIGNOFF_FOLDER, for flow/power_split.py.

source [file join [file dirname [info script]] kit.tcl]

set signoff_folder [expr {[info exists ::env(SIGNOFF_FOLDER)] ? $::env(SIGNOFF_FOLDER) : "build/signoff/hge_1g2"}]
set output         [expr {[info exists ::env(KINDS_OUT)] ? $::env(KINDS_OUT) : "$build/power_kinds.tsv"}]
set spef_file      $signoff_folder/parasitics/TT.spef
set activity_file  $signoff_folder/activity/activity.tcl

foreach file [list $final.odb $spef_file $activity_file] {
    if {![file exists $file]} {
        error "power_kinds: $file not found"
    }
}

# ----------------------------------------------------------------------------
# Sign-off's power setup
# ----------------------------------------------------------------------------

# Typical Liberty and extraction, and the workload's activity on every pin.
# No SDC is read, as in sign-off's power run, so that clock pins keep the
# slew of the extracted tree.
source $platform/liberty_suppressions.tcl
foreach file $liberty_files {
    read_liberty [string map {_SS_ _TT_} $file]
}
read_db $final.odb
read_spef $spef_file

# The activity file fills ::so::activity and sets every pin from it.
namespace eval ::so {}
source $activity_file
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    error "power_kinds: $activity_file sets no activity"
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Toggle rate and duty that the activity file gives a pin
proc pin_activity {pin} {
    set key [string map {/ .} [plain_name $pin]]
    if {![info exists ::so::activity($key)]} {
        error "power_kinds: no activity for pin [plain_name $pin]"
    }
    return $::so::activity($key)
}

# ----------------------------------------------------------------------------
# Registers and macros
# ----------------------------------------------------------------------------

set kind_of [dict create]
set clock_pin_of [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    set db_inst [sta::sta_to_db_inst $cell]
    set name [plain_name $cell]
    dict set kind_of $name [expr {[[$db_inst getMaster] isBlock] ? "macro" : "register"}]
    set clock_pins {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        }
    }
    if {[llength $clock_pins] != 1} {
        error "power_kinds: $name has [llength $clock_pins] clock pins"
    }
    dict set clock_pin_of $name [lindex $clock_pins 0]
}
if {[llength [dict filter $kind_of value register]] == 0} {
    error "power_kinds: no register in $final.odb"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# From every input port, buffers, inverters and clock gates are followed
# downstream. A port is a clock root when this reaches a clock pin, and the
# cells passed on its way are the clock tree. A clock net that reaches any
# other pin stops the script, since its power could not be placed.
set clock_cells [dict create]
set roots {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set passed [dict create]
    set strays {}
    set reached 0
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                set follow 1
            } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr reached
                continue
            } else {
                set library_cell [get_lib_cells -quiet */[$master getName]]
                set follow [expr {$library_cell ne ""
                                  && ([get_property [lindex $library_cell 0] is_buffer]
                                      || [get_property [lindex $library_cell 0] is_inverter])}]
            }
            if {!$follow} {
                lappend strays "[$inst getName]/$pin ([$master getName])"
                continue
            }
            if {[dict exists $passed [$inst getName]]} {
                continue
            }
            dict set passed [$inst getName] 1
            foreach driver [$inst getITerms] {
                if {[$driver isOutputSignal] && [$driver getNet] ne "NULL"} {
                    lappend queue [$driver getNet]
                }
            }
        }
    }
    if {$reached == 0} {
        continue
    }
    if {[llength $strays] > 0} {
        error "power_kinds: clock [$bterm getName] reaches [llength $strays] pins of no clock cell, such as [lindex $strays 0]"
    }
    lappend roots [$bterm getName]
    foreach name [dict keys $passed] {
        dict set clock_cells [string map {\\ {}} $name] 1
    }
}
if {[llength $roots] == 0} {
    error "power_kinds: no input port reaches a clock pin"
}

# ----------------------------------------------------------------------------
# Power of every instance
# ----------------------------------------------------------------------------

set rows [dict create]
set counts [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [plain_name $inst]
    set type [[[sta::sta_to_db_inst $inst] getMaster] getType]
    if {[dict exists $kind_of $name]} {
        set kind [dict get $kind_of $name]
    } elseif {[dict exists $clock_cells $name]} {
        set kind clock
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        set kind physical
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set kind logic
    } else {
        error "power_kinds: $name is of type $type, of no kind"
    }
    if {$kind ne "physical" && [$inst liberty_cell] eq "NULL"} {
        error "power_kinds: $name ([get_property $inst ref_name]) has no Liberty cell"
    }
    set total [lindex [sta::instance_power $inst $scene] 3]
    set rate -
    if {$kind in {register macro}} {
        set rate [lindex [pin_activity [dict get $clock_pin_of $name]] 0]
    }
    dict set rows $name [list $inst [get_property $inst ref_name] $kind $total $rate]
    dict incr counts $kind
}

# Register clock pins: every other pin of each register is set to no
# toggles, at its own duty, so that the state-dependent tables of the clock
# pin keep their weights. The internal power left is the clock pin's.
set clock_power [dict create]
dict for {name row} $rows {
    if {[lindex $row 2] ne "register"} {
        continue
    }
    set inst [lindex $row 0]
    set clock_pin [dict get $clock_pin_of $name]
    foreach pin [get_pins -of_objects $inst] {
        if {$pin eq $clock_pin || [$pin is_pwr_gnd] || [get_property $pin direction] ni {input output}} {
            continue
        }
        sta::set_power_pin_activity $pin 0 [lindex [pin_activity $pin] 1]
    }
}
dict for {name row} $rows {
    if {[lindex $row 2] eq "register"} {
        dict set clock_power $name [lindex [sta::instance_power [lindex $row 0] $scene] 0]
    }
}

set channel [open $output w]
puts $channel "instance\tcell\tkind\ttotal_w\tclock_pin_w\tclock_toggles_per_s"
dict for {name row} $rows {
    lassign $row inst cell kind total rate
    set pin_power [expr {[dict exists $clock_power $name] ? [dict get $clock_power $name] : "-"}]
    puts $channel "$name\t$cell\t$kind\t$total\t$pin_power\t$rate"
}
close $channel

set listed {}
dict for {kind count} $counts {
    lappend listed "$count $kind"
}
puts "power_kinds: [join $listed {, }]; clock roots [join $roots {, }]; in $output"
