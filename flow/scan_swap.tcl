source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/2_power.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "the design has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# every flop becomes the scan flop of the same drive
# SE joins scan_en and SI stays open for stitching
set swapped 0
set inverted 0
set kept 0
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    incr kept
    continue
  }
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    if {[is_sequential $master] && ![string match ICG* $master_name]} {
      lappend faults "$name ($master_name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  if {[$master findMTerm QN] ne "NULL"} {
    set output_net [[$inst findITerm QN] getNet]
    set invert 0
  } else {
    set output_net [[$inst findITerm Q] getNet]
    set invert 1
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$status ni {NONE UNPLACED}} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }

  # a flop with a true output takes its data inverted, because the scan flop has QN only
  if {$invert} {
    set vt [lindex [split $twin_name _] end]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_data_inverter]
    set inverted_net [odb::dbNet_create $block ${name}_data_inverted]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
    incr inverted
  }
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
foreach fault $faults {
  puts "scan swap: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] flops cannot be scanned"
}
global_connect
check_supply_pins
puts "scan swap: $swapped flops swapped ($inverted with a data inverter), $kept already scan flops"
report_design_area

write_stage 3_scan_swap
