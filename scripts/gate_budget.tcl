set mode $::env(BUDGET_MODE)
set summary [open $::env(BUDGET_REPORT) w]

proc fail {message} {
  puts "gate budget $::mode: FAIL, $message"
  puts $::summary "gate budget $::mode: FAIL, $message"
  exit 1
}

foreach name {CHECK_DB BUDGET_SDC BUDGET_SPEF} {
  if {![file exists $::env($name)]} {
    fail "no $::env($name)"
  }
}
read_db $::env(CHECK_DB)
foreach lib $::env(BUDGET_LIB_FILES) {
  read_liberty $lib
}
set clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)

# worst setup slack into a pin, with the clock arrival and slew at the capturing clock pin
proc pin_slack {pin} {
  with_output_to_variable text [list report_checks -to $pin -path_delay max -digits 2]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "no setup path into [get_full_name $pin]"
  }
  return $slack
}

proc clock_pin {inst names} {
  foreach name $names {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# macro enable pins and, where a gate clocks the port, the gate's enable
set macro_ports {
  ren_in {rclk} u_read_gate
  wen_in {wclk} u_write_gate
  ce_in {clk} u_clock_gate
}
set count 0
foreach macro [get_cells -hierarchical *u_macro] {
  set wrapper [regsub {\.u_macro$} [get_full_name $macro] {}]
  foreach {enable clocks gate_name} $macro_ports {
    set pin [get_pins -quiet [get_full_name $macro]/$enable]
    if {$pin eq ""} {
      continue
    }
    set clock [clock_pin $macro $clocks]
    set arrival [get_property $clock arrival_max_rise]
    set slew [get_property $clock slew_max]
    set line [format "pin %s %s slack %.2f clock_arrival %.2f clock_slew %.2f" [get_full_name $macro] $enable \
      [pin_slack $pin] $arrival $slew]
    set gate [get_cells -quiet $wrapper.$gate_name.u_icg]
    if {$gate ne ""} {
      set gate_enable [get_pins [get_full_name $gate]/ENA]
      set gate_clock [get_pins [get_full_name $gate]/CLK]
      append line [format " gate %s enable_slack %.2f gate_arrival %.2f gate_slew %.2f" [get_full_name $gate] \
        [pin_slack $gate_enable] [get_property $gate_clock arrival_max_rise] [get_property $gate_clock slew_max]]
    }
    puts $line
    puts $summary $line
    incr count
  }
}
if {$count == 0} {
  fail "no macro enable pin"
}
puts $summary "gate budget $mode: PASS, $count enable pins"
close $summary
