# Power grid: Metal1 rails, Metal5 straps over the macros, TopMetal1 and TopMetal2 mesh and core ring

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Supply pins of dont_touch cells
# global_connect skips the revision cells, and odb refuses any connection to
# a dont_touch instance, so the flag is lifted for the connection alone.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            $inst setDoNotTouch 0
            $iterm connect [dict get $supplies $type]
            $inst setDoNotTouch 1
        }
    }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring on both top metals takes its supply from the five VDD and five VSS pads.
# VDD and VSS sit 5.0 um apart, because the kit's TopMetal2 rule TM2.bR asks
# for 5.0 um beside a line wider than 5 um over a run of more than 50 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid
# The SRAM supply pins run upright on Metal4 every 11.24 um. Metal5 pairs every
# 20 um cross them, so at least two pairs land on the short VDD! pins, and
# TopMetal1 picks the straps up.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $srams} {
        lappend srams [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells $srams -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on its net, no piece of the grid left apart
check_supply_pins
check_power_grid -floorplanning -net VDD -error_file $::env(REPORTS)/grid_VDD.rpt
check_power_grid -floorplanning -net VSS -error_file $::env(REPORTS)/grid_VSS.rpt

write_db $::env(OUTPUT_DB)
