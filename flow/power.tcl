source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 straps at half the M6 pitch join M6 to M8: with a 50 um feed pitch most of the
# drop forms in the stack between the rails and M8. M7 may be no wider than 0.64 um,
# so the straps are narrow and dense. The cut pitches keep V6 and V8 at their
# spacing rules
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# dense M5 straps over each macro take its supply pins on M4 up to M6
# The core grid gives way to a macro over a halo narrower above and below than the placement halo.
# With the full halo the core straps stopped short of the rail at the halo's edge, so the rows that
# border a macro had one rail without a stack across the width of a macro pair.
set macro_cells {}
foreach inst [block_macros] {
  set name [[$inst getMaster] getName]
  if {$name ni $macro_cells} {
    lappend macro_cells $name
  }
}
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE -halo [list $::env(MACRO_HALO) $::env(PDN_MACRO_HALO_Y)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# feed points for sign-off, written as a generated file
source $::env(FLOW_DIR)/feed_points.tcl

write_stage 2_power
