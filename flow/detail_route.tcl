source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/clocks.tcl

read_db $::env(FLOW_BUILD)/7_1_global_route.odb
set hold_corner 1
set clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

set reports $::env(FLOW_BUILD)/reports
detailed_route -output_drc $reports/7_2_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# the stage stops on any violation that the router or the antenna check leaves, after saving what it made
set violations [route_violations $reports/7_2_route_drc.rpt]
set antennas [check_antennas -report_file $reports/7_2_antennas.rpt]
puts "router violations: $violations, antenna violations: $antennas"
if {$violations || $antennas} {
  write_db $::env(FLOW_BUILD)/7_2_detail_route_failed.odb
  error "$violations router and $antennas antenna violations, listed in $reports"
}
write_stage 7_2_detail_route

# timing on extracted parasitics; the database is written first, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/7_2_detail_route.spef
read_spef $::env(FLOW_BUILD)/7_2_detail_route.spef
report_stage_timing 7_2
report_clock_tree $reports/7_2_clock_tree.rpt
