# ============================================================================
# base_netlist.tcl: netlist of the base layout for eco_spares.py
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $::env(ECO_BASE)
write_verilog $build/10_base.v
