source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/clocks.tcl

read_db $::env(PROBE_DB)
set hold_corner 1
set clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
# routed parasitics from a SPEF, or the placement estimate that the clock-tree stage repaired hold on
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef $::env(PROBE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_constraints
set block [ord::get_db_block]
set core [$block getCoreArea]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# loads behind a chain of hold cells, and the chain's cells
proc chain {inst} {
  set loads {}
  set cells [list $inst]
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return [list $loads $cells]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_hold [$iterm getInst]]} {
      lassign [chain [$iterm getInst]] more_loads more_cells
      lappend loads {*}$more_loads
      lappend cells {*}$more_cells
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $cells]
}

# endpoints of a load pin, forward through combinational cells, as {kind pin}
proc endpoints {iterm depth} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[$master isBlock]} {
    return [list [list macro $pin]]
  }
  if {[is_sequential $master]} {
    return [list [list [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "flop"}] $pin]]
  }
  set net [output_net $inst]
  if {$depth > 8 || $net eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend found {*}[endpoints $load [expr {$depth + 1}]]
    }
  }
  return $found
}

proc from_port {inst} {
  set net [[buffer_input $inst] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[buffer_input $driver] getNet]
  }
  return 0
}

# the hold check at an endpoint, worst corner: clock arrivals, pessimism removal, required time,
# and the delay that the chain's cells add
proc hold_check {pin} {
  with_output_to_variable text {report_checks -path_delay min -to [get_pins $pin] -format full -digits 2}
  set figures {corner - launch 0.0 external 0.0 capture 0.0 crpr 0.0 required 0.0 slack 0.0 chain 0.0}
  set side launch
  foreach line [split $text \n] {
    if {[regexp {^Corner: (\S+)} $line -> corner]} {
      dict set figures corner $corner
    } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> value]} {
      dict set figures $side $value
    } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+[v^]?\s*input external delay} $line -> value]} {
      dict set figures external $value
    } elseif {[regexp {data arrival time} $line]} {
      set side capture
    } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set figures crpr $value
    } elseif {[regexp {^\s+([-0-9.]+)\s+data required time} $line -> value]} {
      dict set figures required $value
    } elseif {[regexp {^\s+([-0-9.]+)\s+slack} $line -> value]} {
      dict set figures slack $value
    } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+ [v^] hold\d+/} $line -> value]} {
      dict set figures chain [expr {[dict get $figures chain] + $value}]
    }
  }
  return $figures
}

proc unit_of {name} {
  return [lindex [split [regsub -all {\\} $name {}] .] 0]
}

# a ninth of the core: south, middle or north band by west, centre or east
proc region {x y} {
  set width [expr {[$::core xMax] - [$::core xMin]}]
  set height [expr {[$::core yMax] - [$::core yMin]}]
  set column [lindex {west centre east} [expr {min(2, 3 * ($x - [$::core xMin]) / $width)}]]
  set row [lindex {south middle north} [expr {min(2, 3 * ($y - [$::core yMin]) / $height)}]]
  return "$row $column"
}

set out [open $::env(PROBE_REPORT) w]
puts $out [join {head class unit region cells corner launch external capture crpr required slack chain endpoint} \t]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set driver [driver_of [[buffer_input $inst] getNet]]
  if {$driver ne "" && [is_hold $driver]} {
    continue
  }
  lassign [chain $inst] loads cells
  set kinds {}
  set targets {}
  foreach load $loads {
    foreach endpoint [endpoints $load 0] {
      lassign $endpoint kind pin
      lappend kinds $kind
      dict lappend targets $kind $pin
    }
  }
  if {"macro" in $kinds} {
    set class macro
  } elseif {[from_port $inst]} {
    set class port
  } elseif {[lsort -unique $kinds] eq "scan"} {
    set class scan
  } elseif {"flop" in $kinds} {
    set class flop
  } elseif {"scan" in $kinds} {
    set class scan
  } else {
    set class other
  }

  # the tightest of the chain's endpoints of its own kind
  set kind [dict get {macro macro port flop scan scan flop flop other flop} $class]
  if {$class eq "port" && ![dict exists $targets flop]} {
    set kind scan
  }
  set worst ""
  set worst_slack 1e9
  foreach pin [expr {[dict exists $targets $kind] ? [dict get $targets $kind] : {}}] {
    set figures [hold_check $pin]
    if {[dict get $figures slack] < $worst_slack} {
      set worst $pin
      set worst_slack [dict get $figures slack]
      set worst_figures $figures
    }
  }
  if {$worst eq ""} {
    puts $out [join [list [$inst getName] $class - - [llength $cells] - - - - - - - - -] \t]
    continue
  }
  set endpoint_inst [$block findInst [join [lrange [split $worst /] 0 end-1] /]]
  lassign [$endpoint_inst getLocation] x y
  set row [list [$inst getName] $class [unit_of [$endpoint_inst getName]] [region $x $y] [llength $cells]]
  foreach key {corner launch external capture crpr required slack chain} {
    lappend row [dict get $worst_figures $key]
  }
  lappend row $worst
  puts $out [join $row \t]
}
close $out
puts "hold chains written to $::env(PROBE_REPORT)"
