read_db $::env(FLOW_BUILD)/final.odb

# All corners are loaded together, so that each port budget refers to the one
# register that lies nearest the mean clock arrival at every corner.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

set clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# clock periods and slacks that the written file must reproduce
set slacks [open $::env(HANDOFF_SLACKS) w]
foreach clock [all_clocks] {
  puts $slacks [format "clock %s period %.2f" [get_name $clock] [get_property $clock period]]
}
foreach corner $::env(HANDOFF_CORNERS) {
  puts $slacks [format "%s setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $slacks

# The writer names the first corner's library in every set_driving_cell, which a
# session with another corner's libraries lacks, so that option is dropped.
write_sdc $::env(HANDOFF_SDC).part
set file [open $::env(HANDOFF_SDC).part]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file
file delete $::env(HANDOFF_SDC).part
