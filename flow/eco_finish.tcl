source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/2_eco_route.odb
check_placement -verbose
check_supply_pins
report_design_area

write_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_BUILD)/final.v
