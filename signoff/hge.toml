# ==============================================================================
# hge.toml: sign-off configuration of the hge block
# ==============================================================================

include = "signoff/hge.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/11_eco.odb"
gds   = "build/flow/11_eco.gds"

# ------------------------------------------------------------------------------
# Metal-only ECO on the release 1.2 layout
# ------------------------------------------------------------------------------

# The base is the final database of release 1.2, rebuilt from its commit by
# make base. The patch connects spare cells in place of their ties and routes
# only the nets whose pins change, on M1 to M4.
[frozen]
start  = "build/base/flow/9_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_4_sdfh_0"]
reason = """spare_4_sdfh_0 is the spare scan flop that holds CONTROL.COUNT_HOLD: the patch takes it off its \
tie and puts it on the ungated leaf clknet_4_10__leaf_core_clk_regs, the nearest leaf to it whose wires lie \
below M5, so the clock tree gains one sink. No cell is added, removed, moved or resized. The patch's routes \
use M1 to M4 and their vias; M5 and V4 change too, since the read data input of bit 1 (_42560_) must end at \
the new select, so its old wire, which ran on M5 from the read select to the register, is taken off. \
Nothing from V5 up changes."""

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

# The COUNT_HOLD cases of release 1.3, beyond the twelve runs that the design
# description holds. make own-checks runs them too.
[[extra_bench]]
top      = "hge_tb"
files    = ["tb/hge_tb.sv", "tb/hge_tb_protocol.sv"]
plusargs = ["+test=hold"]

[[extra_bench]]
top      = "hge_tb"
files    = ["tb/hge_tb.sv", "tb/hge_tb_protocol.sv"]
plusargs = ["+test=hold_reset"]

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
names  = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[2*]", "cfg_wdata[3*]", "in_data[62]", "in_data[126]", "in_data[190]", "in_data[254]"]
reason = "no register has write bits above 11, and bit 62 of each candidate lane is reserved"

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 187.91
max    = 187.93

[[goal]]
figure = "die_height_um"
min    = 185.75
max    = 185.77

[[goal]]
figure = "utilisation_pct"
max    = 48.0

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
command = "SCAN_DB=build/flow/11_eco.odb SCAN_CHAINS=build/flow/10_scan_chains.txt flow/scan_shift.sh"
says    = "SCAN FAIL 2 of 16 chains"
needs   = ["build/flow/11_eco.odb", "build/flow/10_scan_chains.txt"]
release = true

[[fault]]
name    = "mirrored_feature_bank"
build   = "openroad -exit -no_splash -threads 4 tests/faults/mirror_bank.tcl"
command = "PLACED_DB=build/flow/11_eco.odb openroad -exit -no_splash -threads 4 flow/check_floorplan.tcl"
says    = "FAIL  feature_pins"
needs   = ["build/flow/11_eco.odb"]
release = true

[[fault]]
name    = "slvt_share"
build   = "openroad -exit -no_splash -threads 4 tests/faults/slvt_swap.tcl"
command = "CHECK_DB=build/flow/11_eco.odb openroad -exit -no_splash -threads 4 flow/check_vt.tcl"
says    = "FAIL  SLVT on"
needs   = ["build/flow/11_eco.odb"]
release = true
