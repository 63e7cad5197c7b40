# ============================================================================
# kit.tcl: ASAP7 views, threads and slow-corner timing setup
# ============================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file $::env(SDC)

# Last stage of the layout, which the reports, views and checks read
set final $build/[expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "11_eco"}]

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

# ----------------------------------------------------------------------------
# Side pins
# ----------------------------------------------------------------------------

# Places one pin on the west or east edge as near a height (um) as the pins
# already there allow, keeping 0.3 um from each neighbour.
proc place_side_pin {name edge layer y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set edge_x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    set below [expr {double([$die yMin]) / $units}]
    set above [expr {double([$die yMax]) / $units}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $name} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$bpin getBBox]
            if {($edge eq "west" && [$box xMin] != $edge_x) || ($edge eq "east" && [$box xMax] != $edge_x)} {
                continue
            }
            set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            if {$center <= $y && $center > $below} {
                set below $center
            } elseif {$center > $y && $center < $above} {
                set above $center
            }
        }
    }
    set clearance 0.3
    if {$above - $below < 2 * $clearance} {
        error "no room for $name on the $edge edge near $y um"
    }
    set y [expr {min(max($y, $below + $clearance), $above - $clearance)}]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($edge_x) / $units}] $y] \
        -pin_size {0.240 0.024} -force_to_die_boundary
}
