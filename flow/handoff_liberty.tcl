read_db $::env(FLOW_BUILD)/final.odb
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# the mode on the routed tree, without driving cells
# a driving cell on the clock ports would go into every arc of the model
set clock_tree_built 1
set driving_cells 0
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::driving_cells
}
read_sdc $::env(HANDOFF_MODE_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
puts "set_driving_cell left out $driving_cells times"
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_min_period

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN) $::env(HANDOFF_LIBERTY)
