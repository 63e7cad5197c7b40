# ============================================================================
# views.tcl: hand-off views of the final hge layout
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set views  $::env(VIEWS)
set corner $::env(VIEW_CORNER)
file mkdir $views

# ============================================================================
# Physical views
# ============================================================================

# The abstract and the netlist need no timing, so they are written in the
# session without a corner.
if {$corner eq "none"} {
    read_db $final.odb
    write_abstract_lef -bloat_occupied_layers $views/hge.lef

    # The abstract states no symmetry, and a placer then keeps the block at
    # R0. The block may be mirrored in x and y.
    set channel [open $views/hge.lef]
    set text [read $channel]
    close $channel
    if {[regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text] != 1} {
        error "no SIZE line in $views/hge.lef"
    }
    set channel [open $views/hge.lef w]
    puts -nonewline $channel $text
    close $channel
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/hge.v
    file copy -force $final.gds  $views/hge.gds
    file copy -force $final.spef $views/hge.spef
    exit
}

# ============================================================================
# Stand-alone SDC of one mode
# ============================================================================

# The committed SDC takes the reference register of its port delays from
# /opt/signoff/sdc.tcl, which the integrator does not have. The session reads
# it as the flow does after the tree, at all three corners, and writes a copy
# that names the chosen registers and sources nothing. Each mode has a session
# of its own because a second read_sdc adds to the first.
if {$corner eq "sdc"} {
    set output [file join $views [file tail $sdc_file]]
    file delete $output

    source $platform/liberty_suppressions.tcl
    define_corners slow typical fast
    foreach {name process} {slow SS typical TT fast FF} {
        foreach file [string map [list _SS_ _${process}_] $liberty_files] {
            read_liberty -corner $name $file
        }
    }

    read_db $final.odb
    foreach name {slow typical fast} {
        read_spef -corner $name $final.spef
    }

    set ::clock_tree_built 1
    read_sdc $sdc_file

    # Copy with the reference pins
    set channel [open $sdc_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set written {}
    set sourced 0
    set references {}
    foreach line $lines {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            incr sourced

            # The file sets every clock propagated once the tree is built,
            # and the copy must time the same way.
            lappend written "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {![regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head clock]} {
            lappend written $line
            continue
        }
        if {![dict exists $references $clock]} {
            set words [at_mean_arrival $clock]
            if {[lindex $words 2] ne "-reference_pin"} {
                error "at_mean_arrival gave no reference pin for $clock: $words"
            }
            set pin [lindex $words 3]
            set pin_name [sta::get_full_name $pin]
            if {[string match {*[{}]*} $pin_name] || [get_pins $pin_name] ne $pin} {
                error "$pin_name of $clock can't be named in an SDC"
            }
            dict set references $clock $pin_name
        }
        lappend written "$head\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    }

    if {$sourced != 1} {
        error "expected one 'source /opt/signoff/sdc.tcl' in $sdc_file, found $sourced"
    }
    foreach clock {core_clk cfg_clk} {
        if {![dict exists $references $clock]} {
            error "no 'set NAME \[at_mean_arrival $clock\]' in $sdc_file"
        }
    }

    # The SDC asked for the same registers while it was read
    close [file tempfile loaded .sdc]
    write_sdc -no_timestamp $loaded
    set channel [open $loaded]
    set constraints [read $channel]
    close $channel
    file delete $loaded
    set loaded_pins {}
    foreach {match clock pin_name} [regexp -all -inline -- \
        {-clock \[get_clocks \{([^\}]*)\}\][^\n]* -reference_pin \[get_pins \{([^\}]*)\}\]} $constraints] {
        dict set loaded_pins $clock $pin_name 1
    }
    dict for {clock pin_name} $references {
        if {![dict exists $loaded_pins $clock] || [dict keys [dict get $loaded_pins $clock]] ne [list $pin_name]} {
            error "$sdc_file as read refers $clock delays to other pins than $pin_name"
        }
    }
    if {[dict size $loaded_pins] != [dict size $references]} {
        error "$sdc_file as read has reference pins on clocks [dict keys $loaded_pins]"
    }

    set text [join $written "\n"]
    if {[regexp -line {^.*(/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival).*$} $text line]} {
        error "left in the copy of $sdc_file: $line"
    }

    set listed {}
    dict for {clock pin_name} $references {
        lappend listed "$pin_name ($clock)"
    }
    set channel [open $output w]
    puts $channel "# Generated by flow/views.tcl from $sdc_file with reference pins [join $listed {, }]"
    puts -nonewline $channel $text
    close $channel
    exit
}

# ============================================================================
# Timing view of one corner
# ============================================================================

# Each corner is written in a session of its own. With both corners loaded
# the fast view takes the slow corner's clock-to-output and hides hold
# misses at the top.
set process [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib] {
        read_liberty $library/$file
    }
}
read_liberty $library/fakeram_256x64.lib

read_db $final.odb
read_spef $final.spef

# The SDC's driving cell would be counted into every arc of the model, so
# the model is written from a copy without it, with ideal input edges, and
# the integrator's driver is added at the top.
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $build/model_$corner.sdc
set channel [open $model_sdc w]
set dropped 0
foreach line $lines {
    if {[string match set_driving_cell* $line]} {
        incr dropped
        continue
    }
    puts $channel $line
}
close $channel
if {$dropped != 1} {
    error "expected one set_driving_cell in $sdc_file, found $dropped"
}

set ::clock_tree_built 1
read_sdc $model_sdc
set_input_transition 0 [all_inputs]

write_timing_model -library_name hge_$process -cell_name hge $views/hge_$process.lib
