# ==============================================================================
# hge.limits.toml: sign-off limits of the hge block
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                              # twice the planned 50,000 cells

[limits]
ir_drop_pct = 2                             # static drop per rail

[routing]
top_layer = "M7"                            # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 1.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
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
# Ports in functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["in_*"]                        # west, candidate stream
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["out_*"]                       # east, feature stream
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["load_*"]                      # south, table load
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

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
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_peak_cycles_per_sample"     # no candidate culled
max    = 8.0

[[goal]]
figure = "bench_cycles_per_sample"          # sustained, 97% of candidates culled
max    = 11.0

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Die 187.92 x 185.76 um, from the final area of the frozen RTL at 48% utilization
[[goal]]
figure = "die_area_um2"
max    = 34908.1
