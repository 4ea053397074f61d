source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/3_spares.odb
source $::env(FLOW_DIR)/timing.tcl

# cells that constraints name or that stand as written keep their size and place in the netlist
foreach pattern $::env(DONT_TOUCH_CELLS) {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "no cell matches $pattern"
  }
  set_dont_touch $cells
}

# one tie cell a load, so that the many tied macro pins get no buffer trees
repair_tie_fanout -separation 0.5

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/scan_stitch.tcl

# a buffer at every port, the scan outputs included once they are stitched
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# port nets are held, so that no later repair takes a port's buffer away
set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set_dont_touch $port_nets
puts "ports: [llength $port_nets] port nets held"

# slew, load and fanout after stitching, scan_en included
estimate_parasitics -placement
repair_design
global_connect

check_macros
check_supply_pins
check_constrained $::env(FLOW_BUILD)/4_unconstrained.rpt
report_design_area

write_stage 4_global_place
