source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/eco_connect.tcl

# the pins are moved again inside an incremental global route, which then routes only what changed
read_db $::env(ECO_BASE)
set hold_corner 1
set clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set record [eco_record $::env(ECO_RECORD)]
global_route -start_incremental
set touched [eco_connect $record]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/2_eco_congestion.rpt
eco_verify $record

detailed_route -output_drc $reports/2_eco_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
set violations [route_violations $reports/2_eco_route_drc.rpt]
set antennas [check_antennas -report_file $reports/2_eco_antennas.rpt]
puts "router violations: $violations, antenna violations: $antennas"
if {$violations || $antennas} {
  write_db $::env(FLOW_BUILD)/2_eco_route_failed.odb
  error "$violations router and $antennas antenna violations, listed in $reports"
}
check_placement
global_connect
check_supply_pins
write_stage 2_eco_route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/2_eco_route.spef
read_spef $::env(FLOW_BUILD)/2_eco_route.spef
report_stage_timing 2_eco
report_clock_tree $reports/2_eco_clock_tree.rpt
