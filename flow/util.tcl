proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# macro lane from its instance path, u_lane3 or u_lane[3] under either separator
proc macro_lane {inst} {
  if {![regexp {u_lane\\?\[?([0-9]+)} [$inst getName] -> lane]} {
    return -1
  }
  return $lane
}

# scan twin of a plain flop: same drive, QN output
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return ""
}

proc is_sequential {master} {
  set name [$master getName]
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]
}

# the flow stops on an illegal macro: off the manufacturing grid, turned,
# overlapping another macro, outside the core or not fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [block_macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$x1 % $grid || $y1 % $grid || $x2 % $grid || $y2 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "macro check: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] illegal macro placements"
  }
  puts "macro check: [llength $boxes] macros legal"
}

# the flow stops on a supply pin left without a net of its own kind
proc check_supply_pins {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr faults
        if {$faults <= 20} {
          puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$faults} {
    error "$faults supply pins unconnected"
  }
  puts "supply check: every supply pin connected"
}

proc write_stage {name} {
  set path $::env(FLOW_BUILD)/$name
  write_db $path.odb
  write_def $path.def
}

# violations in the router's report, which must exist
proc route_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set file [open $report]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}
