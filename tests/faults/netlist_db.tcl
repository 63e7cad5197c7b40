# ============================================================================
# netlist_db.tcl: synthesized netlist linked into an unplaced database
# ============================================================================

# Makefile defaults, for a run outside make
foreach {name value} {FLOW_HOME /opt/orfs/flow FLOW_BUILD build/flow SDC constraints/hge_func.sdc} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_libraries
read_verilog $build/1_synth.v
link_design hge

# The crossings check reads the final database, so the netlist takes its place.
write_db $build/7_eco.odb
