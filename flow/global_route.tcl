source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/clocks.tcl

read_db $::env(FLOW_BUILD)/6_clock_tree.odb
set hold_corner 1
set clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# no via lands within reach of a macro's pin edge
# the macros' M4 supply stripes end 48 nm from their pins, so a via's M4 enclosure there breaks the
# wide-metal spacing; each pin is left on M4 first, straight out of the macro
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keepout [dbu $::env(MACRO_PIN_VIA_KEEPOUT)]
foreach inst [block_macros] {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x - [$box xMin] < [$box xMax] - $x} {
      incr west
    } else {
      incr east
    }
  }
  set edge [expr {$west > $east ? [$box xMin] : [$box xMax]}]
  foreach layer $::env(MACRO_PIN_VIA_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$edge - $keepout}] [$box yMin] [expr {$edge + $keepout}] [$box yMax]
  }
}

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
global_route -congestion_report_file $reports/7_1_congestion.rpt -verbose

# repairs on the global routes' parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_1_congestion_repaired.rpt

# antennas, with metal bridges alone, since the kit has no diode cell
repair_antennas -jumper_only
check_antennas -report_file $reports/7_1_antennas.rpt

check_placement
global_connect
check_supply_pins
estimate_parasitics -global_routing
report_stage_timing 7_1
report_design_area
report_clock_tree $reports/7_1_clock_tree.rpt

write_stage 7_1_global_route
