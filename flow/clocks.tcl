proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::buffer_masters($name)]} {
    set cells [get_lib_cells -quiet */$name]
    set ::buffer_masters($name) [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
  }
  return $::buffer_masters($name)
}

# the pins that a buffer drives, as timing objects
proc buffer_loads {inst} {
  set pins {}
  foreach iterm [[[buffer_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return $pins
}

# buffers of a clock net's tree that drive no other buffer, found through buffers alone,
# so that leaves behind a clock gate are left out
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} {
          continue
        }
        set output [[buffer_output $inst] getNet]
        set inner 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [is_buffer [$load getInst]]} {
            set inner 1
          }
        }
        if {$inner} {
          lappend next $output
        } else {
          lappend leaves $inst
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# nets of a clock net's tree by level, the root first, through buffers alone
proc tree_levels {net} {
  set levels {}
  set nets [list $net]
  while {[llength $nets]} {
    lappend levels $nets
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          lappend next [[buffer_output [$iterm getInst]] getNet]
        }
      }
    }
    set nets $next
  }
  return $levels
}

# clock arrival at a pin in ps, early, late or midway between them
proc pin_arrival {pin scene {which mid}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [dict get [dict create early $early late $late mid [expr {($early + $late) / 2.0}]] $which]
    }
  }
  return ""
}

# registers whose data comes from a port, or whose output goes to one, through buffers alone,
# by their names in timing reports
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set next {}
        foreach current $nets {
          foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
              continue
            }
            if {[is_buffer $inst]} {
              lappend next [[buffer_output $inst] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "D" && [is_sequential [$inst getMaster]]} {
              dict set found [regsub -all {\\} [$inst getName] {}] 1
            }
          }
        }
        set nets $next
      }
    } else {
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        if {[is_buffer $driver]} {
          set net [[buffer_input $driver] getNet]
        } else {
          if {[is_sequential [$driver getMaster]]} {
            dict set found [regsub -all {\\} [$driver getName] {}] 1
          }
          break
        }
      }
    }
  }
  return [dict keys $found]
}

# latency at each corner: registers, their port registers against the mean, and macros
proc report_clock_tree {file} {
  set port_registers {}
  foreach name [port_registers] {
    dict set port_registers $name 1
  }
  set out [open $file w]
  set header [format "%-9s %-5s %6s %8s %8s %8s %6s %6s %12s %12s" \
    clock corner sinks min mean max skew ports port_spread macros]
  puts $out $header
  puts $header
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach scene {slow fast} {
      set latencies {}
      set port_latencies {}
      set macro_latencies {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_name [get_property $pin instance]]
        set cell [get_lib_cells -of_objects [get_property $pin instance]]
        set arrival [pin_arrival $pin $scene]
        if {$arrival eq ""} {
          continue
        }
        if {[[[ord::get_db] findMaster [get_name $cell]] isBlock]} {
          lappend macro_latencies $arrival
        } elseif {![get_property $cell is_clock_gate]} {
          lappend latencies $arrival
          if {[dict exists $port_registers $inst]} {
            lappend port_latencies $arrival
          }
        }
      }
      if {[llength $latencies] == 0} {
        puts $out "$clock_name $scene: no register is clocked"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set spread 0
      foreach latency $port_latencies {
        set spread [expr {max($spread, abs($latency - $mean))}]
      }
      set macros "-"
      if {[llength $macro_latencies]} {
        set macros [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
      }
      set line [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %6.1f %6d %12.1f %12s" $clock_name $scene \
        [llength $latencies] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] \
        [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}] \
        [llength $port_latencies] $spread $macros]
      puts $out $line
      puts $line
    }
  }
  close $out
}
