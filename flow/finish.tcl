source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/7_3_hold_repair.odb

# every row is filled, with cells that carry no metal but the rails, since the wires are in place
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins
report_design_area

write_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_BUILD)/final.v
