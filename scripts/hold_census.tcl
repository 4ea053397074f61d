source $::env(FLOW_DIR)/util.tcl

set summary [open $::env(HOLD_REPORT) w]

proc say {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

set database $::env(CHECK_DB)
if {![file exists $database]} {
  say "hold census: FAIL, no $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set prefix $::env(HOLD_PREFIX)

proc is_hold {inst} {
  return [string match "$::prefix*" [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# loads behind a chain of hold cells; the chain's other cells are counted once, at its head
proc chain_loads {inst} {
  set loads {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# endpoints of a load pin, forward through combinational cells
proc endpoints {iterm depth} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [list macro]
  }
  if {[regexp {^ICG} [$master getName]]} {
    return [list clock_gate]
  }
  if {[is_sequential $master]} {
    if {$pin eq "SI"} {
      return [list scan]
    }
    if {$pin eq "SE"} {
      return [list scan_enable]
    }
    return [list flop]
  }
  if {$depth > 8} {
    return [list deep]
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  set kinds {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend kinds {*}[endpoints $load [expr {$depth + 1}]]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend kinds output_port
  }
  return [lsort -unique $kinds]
}

# the chain's source, backward through buffers and hold cells
proc source_kind {inst} {
  set net [input_net $inst]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getMaster]]} {
      return logic
    }
    set net [input_net $driver]
  }
  return logic
}

# clock domain of a flop: the clock gate or port at the root of its clock pin's buffer tree
proc gate_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
          return port
        }
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
          return [expr {$driver eq "" ? "none" : [$driver getName]}]
        }
        set net [input_net $driver]
      }
    }
  }
  return none
}

# launching flop of a chain, backward through buffers
proc launch_flop {inst} {
  set net [input_net $inst]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_sequential [$driver getMaster]]} {
      return $driver
    }
    if {![is_buffer [$driver getMaster]]} {
      return ""
    }
    set net [input_net $driver]
  }
  return ""
}

# a flop's branch of the tree: behind a clock gate, or straight from the clock port
proc branch_kind {gate} {
  if {$gate eq "port"} {
    return ungated
  }
  set inst [$::block findInst $gate]
  if {$inst ne "NULL" && [regexp {^ICG} [[$inst getMaster] getName]]} {
    return gated
  }
  return "other ($gate)"
}

# chains by their head, the hold cell whose driver is not a hold cell
set branches {}
set classes {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set total_area [expr {$total_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  set net [input_net $inst]
  set head 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
        set head 0
      }
    }
  }
  if {!$head} {
    continue
  }

  # the chain's own cells and area
  set cells [list $inst]
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      set out [output_net $cell]
      if {$out eq "NULL"} {
        continue
      }
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]] && [$iterm getInst] ni $cells} {
          lappend cells [$iterm getInst]
          lappend next [$iterm getInst]
        }
      }
    }
    set front $next
  }
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  set kinds {}
  set first ""
  foreach load [chain_loads $inst] {
    if {[string match "*dbBTerm*" $load]} {
      lappend kinds output_port
    } else {
      lappend kinds {*}[endpoints $load 0]
      if {$first eq ""} {
        set first "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  set kinds [lsort -unique $kinds]
  set source [source_kind $inst]

  # one class a chain, by what it serves
  if {"macro" in $kinds} {
    set class "macro input pins"
  } elseif {$source eq "port"} {
    set class "input ports"
  } elseif {"output_port" in $kinds} {
    set class "output ports"
  } elseif {$kinds eq "scan"} {
    set class "scan shift paths"
  } elseif {"clock_gate" in $kinds} {
    set class "clock gate enables"
  } elseif {"flop" in $kinds} {
    set class "flop to flop, one clock"
  } elseif {"scan" in $kinds} {
    set class "scan shift paths"
  } else {
    set class "other ([join $kinds ,])"
  }
  set across ""
  if {$class eq "scan shift paths" || $class eq "flop to flop, one clock"} {
    set launch [launch_flop $inst]
    set capture ""
    foreach load [chain_loads $inst] {
      if {![string match "*dbBTerm*" $load] && [is_sequential [[$load getInst] getMaster]]} {
        set capture [$load getInst]
      }
    }
    if {$launch ne "" && $capture ne ""} {
      set launch_gate [gate_of $launch]
      set capture_gate [gate_of $capture]
      set across [expr {$launch_gate ne $capture_gate}]
      if {$class eq "flop to flop, one clock"} {
        dict incr branches "[branch_kind $launch_gate] to [branch_kind $capture_gate]" [llength $cells]
      }
    }
  }
  dict update classes $class entry {
    if {$across ne ""} {
      dict incr entry across $across
      dict incr entry traced
    }
    dict incr entry chains
    dict incr entry cells [llength $cells]
    if {![dict exists $entry area]} {
      dict set entry area 0.0
    }
    dict set entry area [expr {[dict get $entry area] + $area}]
    dict lappend entry samples [list [llength $cells] [$inst getName] $first]
  }
}

if {$total == 0} {
  say "hold census: FAIL, no cell named $prefix* in $database"
  exit 1
}

set counted 0
say [format "%-26s %7s %7s %10s" class chains cells "area um2"]
foreach class [lsort [dict keys $classes]] {
  set entry [dict get $classes $class]
  say [format "%-26s %7d %7d %10.1f" $class [dict get $entry chains] [dict get $entry cells] [dict get $entry area]]
  incr counted [dict get $entry cells]
}
say [format "%-26s %7s %7d %10.1f" total "" $total $total_area]
foreach class [lsort [dict keys $classes]] {
  set entry [dict get $classes $class]
  if {[dict exists $entry traced]} {
    say "$class: [dict get $entry across] of [dict get $entry traced] traced chains join flops of different clock gates"
  }
  foreach sample [lrange [lsort -integer -decreasing -index 0 [dict get $classes $class samples]] 0 2] {
    say "longest chain, $class: $sample"
  }
}
dict for {pair cells} $branches {
  say "flop to flop, one clock: $cells cells from $pair flops"
}
if {$counted != $total} {
  say "hold census: FAIL, $counted of $total hold cells classed"
  exit 1
}
say [format "hold census: PASS, %d hold cells of %.1f um2 in %d classes" $total $total_area [dict size $classes]]
