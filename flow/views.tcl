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

# The abstract, the netlist and the SDC need no timing, so they are written
# in the session without a corner.
if {$corner eq "none"} {
    read_db $build/7_eco.odb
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
    foreach mode {func shift} {
        file copy -force [file join [file dirname $sdc_file] hge_$mode.sdc] $views/hge_$mode.sdc
    }
    file copy -force $build/7_eco.gds  $views/hge.gds
    file copy -force $build/7_eco.spef $views/hge.spef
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

read_db $build/7_eco.odb
read_spef $build/7_eco.spef

# The SDC's driving cell would be counted into every arc of the model, so
# the model is written from a copy without it, with ideal input edges, and
# the integrator's driver is added at the top.
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $views/model_$corner.sdc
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
