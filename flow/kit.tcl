# ============================================================================
# kit.tcl: ASAP7 views, threads and slow-corner timing setup
# ============================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file $::env(SDC)

# Last stage of the layout, which the reports, views and checks read
set final $build/[expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "7_eco"}]

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform/lef/fakeram_256x64.lef

set site        asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_L
set macro_name  fakeram_256x64

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------

set library $platform/lib/NLDM
set liberty_files {}
foreach flavor {LVT RVT SLVT} {
    lappend liberty_files \
        $library/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
        $library/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
lappend liberty_files $library/fakeram_256x64.lib

# Cells the platform keeps out of repair, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
              DFFL* DFFASR* DHL* DLL*}

proc read_libraries {} {
    global platform liberty_files
    source $platform/liberty_suppressions.tcl
    foreach file $liberty_files {
        read_liberty $file
    }
}

# Wire parasitics, the SDC and the cells left to repair
proc read_constraints {} {
    global platform sdc_file dont_use

    source $platform/setRC.tcl
    read_sdc $sdc_file

    # The flow times scan_en as an input, so that shift paths are repaired
    # with the functional ones. Its setup is a shift-mode figure at 100 MHz,
    # so it is not repaired against the core_clk period.
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]

    # The SDC holds these derates already. They are set again so that the
    # flow's reports carry them with any SDC.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

    set_dont_use $dont_use
}
