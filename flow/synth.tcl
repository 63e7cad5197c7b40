# ============================================================================
# synth.tcl: Yosys synthesis of hge at the slow corner
# ============================================================================

yosys -import
package require json

set build      $::env(FLOW_BUILD)
set platform   $::env(FLOW_HOME)/platforms/asap7
set library    $platform/lib/NLDM
set period_ps  $::env(CLOCK_PERIOD_PS)
file mkdir $build

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner in the three flavors. Flops, ties and buffers are LVT.
set liberty_files {}
foreach flavor {LVT RVT SLVT} {
    lappend liberty_files \
        $library/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
        $library/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
set flop_liberty  $library/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_liberty $library/fakeram_256x64.lib

foreach file [concat $liberty_files [list $macro_liberty]] {
    read_liberty -lib -overwrite $file
}

set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}

# Cells that the platform keeps out of mapping, and every flop but DFFHQNx1,
# whose scan twin SDFHx1 the scan stage swaps in.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
              DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read the RTL
# ----------------------------------------------------------------------------

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "designs/hge_1g2.json"}]
if {[file exists $design_file]} {
    set channel [open $design_file]
    set design [json::json2dict [read $channel]]
    close $channel
    set rtl_files {}
    foreach pattern [dict get $design files] {
        lappend rtl_files {*}[lsort [glob $pattern]]
    }
} else {
    set rtl_files [lsort [glob rtl/*.sv]]
}

read_slang --threads 1 --top hge --keep-hierarchy \
    --blackboxed-module fakeram_256x64 {*}$rtl_files
setattr -unset init
hierarchy -check -top hge

# Registers copied in the RTL to split a wide fanout carry keep on their
# wires. Their flops get it too, or synthesis would merge them into one.
setattr -set keep 1 a:keep %ci1:+\[Q\] t:\$*dff* %i
if {[llength [tee -q -s result.string select -list a:keep t:\$*dff* %i]] == 0} {
    error "no kept register copies found"
}

# Clock gates are liberty cells, kept whatever the optimizer sees.
setattr -set keep 1 t:ICG*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Each unit instantiated by the top stays a module until the cells are
# counted. Wrappers and helper modules are flattened into their unit.
proc unit_module {instance} {
    set modules [tee -q -s result.string select -list-mod hge/$instance %M]
    return [lindex [split [string trim $modules] "\n"] 0]
}

set units {cull compact hash gather interp load regs cfg_port}
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 [unit_module $unit]
}

synth -top hge -flatten -run :fine
synth -top hge -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Bits get their own wires and each flop the name of the register bit it
# drives, so the netlist can be matched against the RTL by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# No adder map: the adders stay logic with Kogge-Stone carries, which maps
# faster than the kit's full and half adder cells. The stock speed script
# is used, since Yosys's own script for a delay target gave slower logic.
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

abc -script $::env(ABC_SCRIPT) -D $period_ps -constr $constraints \
    {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Count by unit
# ----------------------------------------------------------------------------

set area_args $liberty_args
lappend area_args -liberty $macro_liberty
tee -q -o $build/synth_stat.json stat -json -hierarchy -top hge {*}$area_args
tee -q -o $build/synth_stat.txt stat -hierarchy -top hge {*}$area_args

# The file begins with the log of reading the libraries.
set channel [open $build/synth_stat.json]
set text [read $channel]
close $channel
set statistics [json::json2dict [string range $text [string first "\n\{" $text] end]]
set modules [dict get $statistics modules]

set channel [open $build/synth_units.txt w]
puts $channel [format "%-10s %8s %12s %8s %7s" unit cells area_um2 flops macros]
set total_cells  0
set total_area   0.0
set total_flops  0
set total_macros 0
foreach unit [concat $units top] {
    if {$unit eq "top"} {
        set entry [dict get $modules "\\hge"]
        set count local_count
        set area  local_area
    } else {
        set entry [dict get $modules "\\[unit_module $unit]"]
        set count count
        set area  area
    }
    set flops      0
    set macros     0
    set macro_area 0.0
    dict for {type figures} [dict get $entry num_cells_by_type] {
        if {[string match DFF* $type]} {
            incr flops [dict get $figures $count]
        }
        if {[string match fakeram* $type]} {
            incr macros [dict get $figures $count]
            set macro_area [expr {$macro_area + [dict get $figures $area]}]
        }
    }
    set cells [expr {[dict get $entry num_cells $count] - $macros}]
    set cell_area [expr {[dict get $entry num_cells $area] - $macro_area}]
    incr total_cells  $cells
    incr total_flops  $flops
    incr total_macros $macros
    set total_area [expr {$total_area + $cell_area}]
    puts $channel [format "%-10s %8d %12.1f %8d %7d" $unit $cells $cell_area $flops $macros]
}
puts $channel [format "%-10s %8d %12.1f %8d %7d" total $total_cells $total_area $total_flops $total_macros]
close $channel
log [exec cat $build/synth_units.txt]

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
tee -o $build/synth_check.txt check -mapped -assert
tee -q -o $build/synth_stat_flat.txt stat -top hge {*}$area_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
