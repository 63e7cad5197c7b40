# ============================================================================
# floorplan_targets.tcl: floorplan, layer and scan targets of hge
# ============================================================================

# Outline
set target_utilization    0.48
set target_aspect         1.25

# Macros, found by master and by the unit in their instance names
set macro_master          fakeram_256x64
set occupancy_banks       cull.*
set feature_banks         gather.*
set occupancy_bank_count  2
set feature_bank_count    8
set macro_keepout_um      2.0
set occupancy_pin_edge    west

# Ports by edge, first matching pattern wins
set port_edges {
    in_*            west
    out_*           east
    load_*          south
    cfg_*           south
    core_clk        south
    core_rst_n      south
    scan_en         north
    {scan_in\[15\]}  east
    scan_in*        west
    scan_out*       east
}

# Signal routing layers
set signal_layer_bottom   M1
set signal_layer_top      M7

# Scan
set scan_chains           16
set scan_masters          SDFH*
set flop_masters          {DFF* SDF* ASYNC_DFF*}
