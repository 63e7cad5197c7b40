# ==============================================================================
# hge_func.sdc: functional mode constraints of the hge block
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The 1.2 GHz grade. Stream port budgets are shares of the core_clk period.
set core_period 833

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan is idle in this mode, so the scan enable is held at its functional value.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and variation
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so its delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# The SRAM's view is typical only and gives one 50 ps hold figure for every
# corner, so its inputs are timed with 10 ps of hold margin on top of the
# clock uncertainty. An uncertainty on a pin replaces that of its clock, so
# the setup figure is given again.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] \
    -filter "lib_pin_name == clk"]
set_clock_uncertainty -setup 30 $sram_clock_pins
set_clock_uncertainty -hold  18 $sram_clock_pins

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core [at_mean_arrival core_clk]

set in_budget   [expr {0.45 * $core_period}]
set out_budget  [expr {0.40 * $core_period}]
set load_budget [expr {0.55 * $core_period}]
set test_budget [expr {0.40 * $core_period}]
set cfg  [at_mean_arrival cfg_clk]

# Candidate stream, west
set_input_delay  {*}$core -max $in_budget   [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$core -min 0    [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max $in_budget   [get_ports in_ready]
set_output_delay {*}$core -min 0    [get_ports in_ready]

# Feature stream, east
set_input_delay  {*}$core -max $out_budget  [get_ports out_ready]
set_input_delay  {*}$core -min 0    [get_ports out_ready]
set_output_delay {*}$core -max $out_budget  [get_ports {out_valid out_data[*] out_tag[*]}]
set_output_delay {*}$core -min 0    [get_ports {out_valid out_data[*] out_tag[*]}]

# Table load, south
set_input_delay  {*}$core -max $load_budget [get_ports {load_valid load_addr[*] load_data[*]}]
set_input_delay  {*}$core -min 0    [get_ports {load_valid load_addr[*] load_data[*]}]
set_output_delay {*}$core -max $load_budget [get_ports load_ready]
set_output_delay {*}$core -min 0    [get_ports load_ready]

# Register port and its reset, south
set_input_delay  {*}$cfg  -max 2500 [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$cfg  -min 0    [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg  -max 2500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg  -min 0    [get_ports {cfg_ack cfg_rdata[*]}]

# Core reset, 40% of the period
set_input_delay  {*}$core -max $test_budget [get_ports core_rst_n]
set_input_delay  {*}$core -min 0    [get_ports core_rst_n]

# Scan ports, 40% of the period of the chain's clock (chain 15 is on cfg_clk)
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core -max $test_budget [get_ports [list scan_en {*}$core_scan_in]]
set_input_delay  {*}$core -min 0    [get_ports [list scan_en {*}$core_scan_in]]
set_output_delay {*}$core -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$cfg  -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$cfg  -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg  -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Register port crossing
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Request, acknowledge and the register port reset
# cross as levels into hge_sync, and address, write enable, write data and read
# data are held by the handshake until a synchronized level has moved. Each
# crossing is bounded by one core_clk period so that the handshake's cycle
# counts hold, and has no hold check because the clocks have no fixed phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
