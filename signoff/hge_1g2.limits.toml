# ==============================================================================
# hge_1g2.limits.toml: sign-off limits of the hge 1.2 GHz speed grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 116000                              # twice the planned 58,000 cells

[limits]
ir_drop_pct = 2                             # static drop per rail

[routing]
top_layer = "M7"                            # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 1.8               # 1.5 mW at 1.0 GHz, scaled with the clock

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Ports in functional mode, as shares of the core_clk period
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["in_*"]                       # west, candidate stream
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["out_*"]                      # east, feature stream
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["load_*"]                     # south, table load
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name      = ["cfg_*"]                       # south, register port
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ------------------------------------------------------------------------------
# Resets, scan and shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------------------------
# Throughput, in core_clk cycles
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_peak_cycles_per_sample"     # no candidate culled
max    = 8.0

[[goal]]
figure = "bench_cycles_per_sample"          # sustained, 97% of candidates culled
max    = 11.0

# ------------------------------------------------------------------------------
# Outline of release 1.3, kept for a drop-in
# ------------------------------------------------------------------------------

# Die 187.92 x 185.76 um
[[goal]]
figure = "die_area_um2"
max    = 34908.1

[[goal]]
figure = "die_width_um"
min    = 187.91
max    = 187.93

[[goal]]
figure = "die_height_um"
min    = 185.75
max    = 185.77
