# ==============================================================================
# hge_1g2.toml: sign-off configuration of the 1.2 GHz grade
# ==============================================================================

include = "signoff/hge_1g2.limits.toml"
design  = "designs/hge_1g2.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/7_eco.odb"
gds   = "build/flow/7_eco.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hge_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hge_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# The bypass case runs under the bench's peak procedure from a folder of its
# own, which measures its rate against 8 cycles a sample. make own-checks
# runs it too, since an extra bench is left out at a release.
[[extra_bench]]
top      = "hge_tb"
files    = ["tb/hge_tb.sv", "tb/hge_tb_protocol.sv"]
plusargs = ["+test=peak +cases=tests/cases/bypass"]

# The COUNT_HOLD cases, beyond the twelve runs that the design description
# holds. make own-checks runs them too.
[[extra_bench]]
top      = "hge_tb"
files    = ["tb/hge_tb.sv", "tb/hge_tb_protocol.sv"]
plusargs = ["+test=hold"]

[[extra_bench]]
top      = "hge_tb"
files    = ["tb/hge_tb.sv", "tb/hge_tb_protocol.sv"]
plusargs = ["+test=hold_reset"]

# New table words right after register port resets, the first of each
# written while the core side is still flushed. make own-checks runs it too.
[[extra_bench]]
top      = "hge_tb"
files    = ["tb/hge_tb.sv", "tb/hge_tb_protocol.sv"]
plusargs = ["+test=reset_load"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ------------------------------------------------------------------------------
# Crossings and structure
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_port.request_reg", "regs.acknowledge_reg"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "reset"
from   = ["cfg_port.config_reset_reg"]
reason = "register port reset, synchronized into core_clk for the register block and the flush"

[[crossing]]
scheme = "qualified"
from   = ["cfg_port.address*", "cfg_port.write_enable_reg", "cfg_port.write_data*", "regs.read_data*"]
reason = "held by the handshake until the synchronized request or acknowledge has moved"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]",
          "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
          "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
          "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
          "in_data[62]", "in_data[126]", "in_data[190]", "in_data[254]"]
reason = "no register has write bits above 11, and bit 62 of each candidate lane is reserved"

# ------------------------------------------------------------------------------
# Utilization in the outline of release 1.3
# ------------------------------------------------------------------------------

[[goal]]
figure = "utilisation_pct"
max    = 48.0

# ------------------------------------------------------------------------------
# Workload energy at TT, 0.90 nJ for each of the 275 samples
# ------------------------------------------------------------------------------

[[goal]]
figure = "workload_energy_nj"
max    = 247.5

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# The kit's fakeram model can't stand in for the project's one here, because
# signoff takes out its OR write before simulating it. The patch gives the
# project's model that write instead.
[[fault]]
patch = "tests/cases/faults/sram_or_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/full_queue_issue.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_reset_registers.patch"
fails = "bench:run/test=reset_core"

# An extra bench is no item of the bench check, so the run that catches a
# flushed SRAM enable is the command.
[[fault]]
patch   = "tests/cases/faults/flushed_sram_gate.patch"
command = "make bench-one TEST=reset_load BENCH_BUILD=build/tb_fault_gate"
says    = "BENCH FAIL: section 5"

# Synthesized and linked without layout. Only the synchronizer item is
# judged, since the netlist before scan stitching also shows an unlisted
# scan_en crossing in shift mode, which the final netlist does not.
[[fault]]
patch = "tests/cases/faults/unsynchronized_request.patch"
build = "make synth && openroad -exit -no_splash -threads 4 tests/faults/netlist_db.tcl"
fails = "crossings:synchroniser/cfg_port.request_reg"

[[fault]]
patch   = "tests/cases/faults/late_gather_return.patch"
command = "tests/latency/run.sh"
says    = "round trip of 6 cycles exceeds the limit of 5"

[[fault]]
patch   = "tests/cases/faults/tail_valid_no_reset.patch"
command = "tests/xreset/xreset.sh"
says    = "XRESET FAIL out_valid is x"

[[fault]]
name    = "crossed_scan_chains"
build   = "openroad -exit -no_splash -threads 4 tests/faults/cross_chains.tcl"
command = "SCAN_DB=build/flow/7_eco.odb SCAN_CHAINS=build/flow/scan_chains.txt flow/scan_shift.sh"
says    = "SCAN FAIL 2 of 16 chains"
needs   = ["build/flow/7_eco.odb", "build/flow/scan_chains.txt"]
release = true

[[fault]]
name    = "mirrored_feature_bank"
build   = "openroad -exit -no_splash -threads 4 tests/faults/mirror_bank.tcl"
command = "PLACED_DB=build/flow/7_eco.odb openroad -exit -no_splash -threads 4 flow/check_floorplan.tcl"
says    = "FAIL  feature_pins"
needs   = ["build/flow/7_eco.odb"]
release = true

[[fault]]
name    = "slvt_share"
build   = "openroad -exit -no_splash -threads 4 tests/faults/slvt_swap.tcl"
command = "CHECK_DB=build/flow/7_eco.odb openroad -exit -no_splash -threads 4 flow/check_vt.tcl"
says    = "FAIL  SLVT on"
needs   = ["build/flow/7_eco.odb"]
release = true
