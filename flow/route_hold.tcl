source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/clocks.tcl

read_db $::env(FLOW_BUILD)/7_2_detail_route.odb
set hold_corner 1
set clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set reports $::env(FLOW_BUILD)/reports

# hold on the routed wires
# Hold repair on the global routes' estimate left a few paths at FF some ps
# under the margin once the wires were drawn, so the routed database is
# repaired once more on sign-off's parasitics, and only the nets that this
# touches are routed again.
read_spef $::env(FLOW_BUILD)/7_2_signoff.spef
# port budgets follow the clock arrivals on these parasitics
read_constraints
report_worst_slack -min -digits 1

global_route -start_incremental
repair_hold $::env(HOLD_ROUTED_GUARD)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_3_congestion.rpt

detailed_route -output_drc $reports/7_3_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
set violations [route_violations $reports/7_3_route_drc.rpt]
set antennas [check_antennas -report_file $reports/7_3_antennas.rpt]
puts "router violations: $violations, antenna violations: $antennas"
if {$violations || $antennas} {
  write_db $::env(FLOW_BUILD)/7_3_hold_repair_failed.odb
  error "$violations router and $antennas antenna violations, listed in $reports"
}
check_placement
global_connect
check_supply_pins
write_stage 7_3_hold_repair

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/7_3_hold_repair.spef
read_spef $::env(FLOW_BUILD)/7_3_hold_repair.spef
report_stage_timing 7_3
report_clock_tree $reports/7_3_clock_tree.rpt
