source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/5_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl

# M8 and M9 carry no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# flat activity until the workload gives the real one, and macros at their planned power
set_power_activity -global -activity $::env(IR_ACTIVITY)
foreach inst [block_macros] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_MACRO_MW) * 1e-3}]
}
report_power

# drop at the typical corner, fed at the points that sign-off takes
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
foreach net {VDD VSS} {
  set points [open $::env(FLOW_BUILD)/feed_points_$net.txt]
  set sources [open $reports/ir_sources_$net.csv w]
  while {[gets $points line] >= 0} {
    lassign $line x y
    puts $sources "$x, $y, $::env(IR_SOURCE_SIZE), $::env(IR_SUPPLY)"
  }
  close $points
  close $sources
  analyze_power_grid -net $net -vsrc $reports/ir_sources_$net.csv -voltage_file $reports/ir_$net.csv
}
