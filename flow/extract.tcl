# ============================================================================
# extract.tcl: parasitics of the routed hge for the ECO
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] names.tcl]

set stage [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_final"}]

read_libraries
read_db $build/$stage.odb
puts "extract: renamed [rename_instances [ord::get_db_block]] instances"

# Extraction rewrites the wires of the database it reads, so it runs in a
# session of its own that writes nothing but the SPEF.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
