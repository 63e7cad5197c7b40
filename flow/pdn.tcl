# ============================================================================
# pdn.tcl: power grid of hge from M1 rails to M9 pins
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and followpins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 straps, over the rows and the macros alike
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run horizontally, so the vertical M7 straps are what join
# the top mesh to the lower grid.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# Top meshes; M9 carries the block's supply pins.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# The via arrays between M6 and M7 and between M8 and M9 get a wider cut
# pitch than pdngen's own, whose cuts stand closer than the kit's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAM supply pins run across the macro on M4, under the core grid's M5
# straps, so a via array at each crossing is all that the macros need.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells $macro_name -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Every supply pin of every instance must be connected.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
}

write_db $build/3_pdn.odb
