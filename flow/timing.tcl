# timing at the slow corner with the flow constraints
# from the clock tree on, a stage sets hold_corner so that the fast corner is loaded too

if {[info exists ::hold_corner]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# a constraint whose query matches nothing stops the flow
# the constraints are read again once the clock tree is built, since port budgets follow it
proc read_constraints {} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set objects [uplevel 1 [list ::sdc_QUERY {*}$args]]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $objects
    }]
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
  foreach query $::unmatched {
    puts "constraints: nothing matches $query"
  }
  if {[llength $::unmatched]} {
    error "[llength $::unmatched] constraints match nothing"
  }
}
read_constraints

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# input port buffers on paths with little setup slack
# Hold repair would otherwise turn such a buffer into a delay cell for the port's shortest branch,
# and the delay would then lie on every path from the port. Held, they leave the delay to the
# short branch alone.
proc setup_critical_port_buffers {} {
  set buffers {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {![string match BUF* [get_property [get_property $inst liberty_cell] name]]} {
        continue
      }
      set output [get_pins -of_objects $inst -filter "direction == output"]
      if {[get_property $output slack_max] < $::env(HOLD_PORT_SETUP_GUARD)} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

# hold repair alone may use the delay cells, which DONT_USE_CELLS bars
# The repair aims a guard past the flow's margin: HOLD_GUARD before routing, since routing moved
# single ends by up to 2 ps, and HOLD_ROUTED_GUARD on the routed database.
proc repair_hold {{guard {}}} {
  if {$guard eq ""} {
    set guard $::env(HOLD_GUARD)
  }
  set margin [expr {$::env(HOLD_MARGIN) + $guard}]
  set held [setup_critical_port_buffers]
  puts "hold repair: [llength $held] port buffers held: [lmap inst $held {get_full_name $inst}]"
  if {[llength $held]} {
    set_dont_touch $held
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_OPTIONS)
  set_dont_use $::env(HOLD_CELLS)
  if {[llength $held]} {
    unset_dont_touch $held
  }
}

# paths, slack by corner and limits after a stage
proc report_stage_timing {stage} {
  set reports $::env(FLOW_BUILD)/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold.rpt
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}

# an endpoint that no constraint reaches stops the flow
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set endpoints 0
  while {[gets $file line] >= 0} {
    if {[string match "  *" $line]} {
      incr endpoints
      if {$endpoints <= 20} {
        puts "unconstrained endpoint: [string trim $line]"
      }
    }
  }
  close $file
  if {$endpoints} {
    error "$endpoints unconstrained endpoints, listed in $report"
  }
  puts "constraints: every endpoint constrained"
}
