source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/4_global_place.odb
source $::env(FLOW_DIR)/timing.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply_pins
check_constrained $::env(FLOW_BUILD)/5_unconstrained.rpt

# setup at the slow corner, ideal clocks
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/5_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/5_setup_ends.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# congestion
global_route -congestion_report_file $reports/5_congestion.rpt -allow_congestion -verbose

# cell density of the middle band, across the macro columns and between the rows
set block [ord::get_db_block]
set band_left 1e12
set band_right 0
set band_bottom 0
set band_top 1e12
foreach inst [block_macros] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  if {$name eq $::env(PAYLOAD_MACRO)} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {$name eq $::env(PENDING_MACRO)} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    continue
  }
  set band_left [expr {min($band_left, [$box xMin])}]
  set band_right [expr {max($band_right, [$box xMax])}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $band_left && $x < $band_right && $y >= $band_bottom && $y < $band_top} {
    set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
  }
}
set band_area [expr {double($band_right - $band_left) * ($band_top - $band_bottom)}]
puts [format "middle band: %.1f x %.1f um, cell density %.1f%%" \
  [microns [expr {$band_right - $band_left}]] [microns [expr {$band_top - $band_bottom}]] \
  [expr {100.0 * $cell_area / $band_area}]]

write_stage 5_detail_place
write_verilog $::env(FLOW_BUILD)/5_detail_place.v
