set corner $::env(CLOCK_CORNER)
set reports $::env(CLOCK_REPORTS)
file mkdir $reports
set summary [open $reports/$corner.txt w]

proc say {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {message} {
  say "clock tree $::corner: FAIL, $message"
  exit 1
}

set database $::env(CHECK_DB)
if {![file exists $database]} {
  fail "no $database"
}
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $database
}
foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# insertion and skew are nominal figures, without the on-chip variation of the constraints
unset_timing_derate

# sinks of each clock port, through buffers, inverters and clock gates
proc clock_network {port} {
  set sinks {}
  set buffers 0
  set gates 0
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_cells [$inst getName]]
      set through ""
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
        set through $inst
      } elseif {[get_property $cell is_clock_gate]} {
        incr gates
        set through $inst
      } else {
        lappend sinks $iterm
      }
      if {$through ne ""} {
        foreach output [$through getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $sinks $buffers $gates]
}

set trees {}
foreach port {clk_core clk_reg} {
  lassign [clock_network $port] sinks buffers gates
  say [format "%s: %d sinks, %d clock gates, %d buffers and inverters" $port [llength $sinks] $gates $buffers]
  if {[llength $sinks] == 0} {
    fail "no sinks on $port"
  }
  if {$buffers == 0} {
    fail "no clock tree on $port: its [llength $sinks] sinks and $gates clock gates hang on the port's net"
  }
  dict set trees $port $sinks
}

# parasitics: extracted on routed metal, else estimated from the placement, since global routes
# from before the tree are stale
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(RC_TCL)
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# latest rising arrival at each sink, in ps
proc figures {arrivals} {
  set count [llength $arrivals]
  if {$count == 0} {
    return [format "%6d %8s %8s %8s %8s" 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" $count $low $high $mean [expr {$high - $low}]]
}

set unclocked {}
say "corner $corner, parasitics $parasitics, insertion delay in ps to the latest rising arrival"
say [format "%-9s %-9s %6s %8s %8s %8s %8s" clock sinks count min max mean skew]
dict for {port sinks} $trees {
  set groups {flops {} macros {} all {}}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set group [expr {[[$inst getMaster] isBlock] ? "macros" : "flops"}]
    dict lappend groups $group $arrival
    dict lappend groups all $arrival
  }
  foreach group {flops macros all} {
    if {$group eq "macros" && [llength [dict get $groups macros]] == 0} {
      continue
    }
    say [format "%-9s %-9s %s" $port $group [figures [dict get $groups $group]]]
  }
  dict set skews $port [lindex [figures [dict get $groups all]] end]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks without a clock arrival, such as [lrange $unclocked 0 2]"
}
# slew at the macro clock pins, which sign-off's clock slew check leaves out
set worst_slew -1.0
set worst_pin ""
dict for {port sinks} $trees {
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      fail "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$worst_pin eq ""} {
  fail "no macro clock pin"
}
say [format "macro clock pins: worst slew %.1f ps at %s" $worst_slew $worst_pin]

if {[info exists ::env(CLOCK_PIN_SLEW_LIMIT)] && $worst_slew > $::env(CLOCK_PIN_SLEW_LIMIT)} {
  fail [format "macro clock-pin slew %.1f ps at %s, over %s ps" $worst_slew $worst_pin $::env(CLOCK_PIN_SLEW_LIMIT)]
}

# clock input of the gate that drives each macro clock pin
set worst_gate_slew -1.0
set worst_gate ""
dict for {port sinks} $trees {
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$driver getInst] getName]/CLK"]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || ![string is double $slew]} {
        fail "no slew at the clock input of the gate of [[$iterm getInst] getName]"
      }
      if {$slew > $worst_gate_slew} {
        set worst_gate_slew $slew
        set worst_gate [get_full_name $pin]
      }
    }
  }
}
if {$worst_gate eq ""} {
  say "macro clock gates: none drives a macro clock pin"
} else {
  say [format "macro clock gates: worst slew %.1f ps at %s" $worst_gate_slew $worst_gate]
}

say [format "clock tree %s: PASS, skew over flops and macros %.1f ps on clk_core and %.1f ps on clk_reg, macro clock-pin slew %.1f ps" \
  $corner [dict get $skews clk_core] [dict get $skews clk_reg] $worst_slew]
exit 0
