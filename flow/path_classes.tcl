# ============================================================================
# path_classes.tcl: worst setup and hold path of each class
# ============================================================================

# CLASS_DB and CLASS_SPEF name a final database and its extraction; writes
# CLASS_OUT, one line for each class with its worst setup path at SS and
# worst hold path at FF in func mode.

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database $::env(CLASS_DB)
set spef     $::env(CLASS_SPEF)
set output   $::env(CLASS_OUT)

read_corner_libraries
read_db $database
source $platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] macro_gates.tcl]

# Pin sets of the classes
set macros      [get_cells -filter "ref_name == fakeram_256x64" *]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name != clk"]
set sram_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_enables {}
foreach macro [macros_by_name] {
    if {[catch {macro_gate $macro} gate]} {
        continue
    }
    lappend macro_enables [get_pins [[$gate findITerm ENA] getName]]
}
set other_enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R" *] -filter "lib_pin_name == ENA"] {
    if {[lsearch -exact $macro_enables $pin] < 0} {
        lappend other_enables $pin
    }
}
set flops [get_cells -filter "ref_name =~ SDFH*" *]
set flop_inputs [get_pins -of_objects $flops -filter "direction == input && is_clock == 0"]
set flop_clocks [get_pins -of_objects $flops -filter "is_clock == 1"]

set classes [list \
    "register to register"    [list -from $flop_clocks -to $flop_inputs] \
    "input port to register"  [list -from [all_inputs] -to $flop_inputs] \
    "register to output port" [list -from $flop_clocks -to [all_outputs]] \
    "to SRAM input"           [list -to $sram_inputs] \
    "from SRAM output"        [list -through $sram_outputs] \
    "SRAM gate enable"        [list -to $macro_enables] \
    "other gate enable"       [list -to $other_enables]]

proc worst {side corner arguments} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack {*}$arguments]
    if {[llength $paths] == 0} {
        error "path_classes: no $side path for $arguments"
    }

    # One path comes from each path group, so the worst is taken over them.
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set channel [open $output w]
puts $channel [format "# %s with %s, func mode, setup at SS and hold at FF" [file tail $database] [file tail $spef]]
puts $channel [format "%-24s %9s %-44s %9s %s" class setup_ps "setup endpoint" hold_ps "hold endpoint"]
foreach {name arguments} $classes {
    if {[llength [lindex $arguments end]] == 0} {
        puts $channel [format "%-24s %9s %-44s %9s %s" $name - "no such path" - -]
        continue
    }
    lassign [worst max slow $arguments] setup setup_start setup_end
    lassign [worst min fast $arguments] hold hold_start hold_end
    puts $channel [format "%-24s %9.1f %-44s %9.1f %s" $name $setup $setup_end $hold $hold_end]
}
close $channel
puts [exec cat $output]
