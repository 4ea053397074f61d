source $::env(FLOW_DIR)/util.tcl

set report [open $::env(RAIL_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc fail {message} {
  say "rail stacks: FAIL, $message"
  close $::report
  error "rail stacks: $message"
}

foreach name {CHECK_DB RAIL_STACK_PITCH MACRO_HALO RAIL_NODES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {RAIL_STACK_PITCH MACRO_HALO} {
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    fail "$name is '$::env($name)', not a length in um"
  }
}
set nodes $::env(RAIL_NODES)
if {[llength $nodes] % 3} {
  fail "RAIL_NODES is not a list of label, instance and rail: $nodes"
}
set database $::env(CHECK_DB)
if {![file exists $database]} {
  fail "no $database"
}
read_db $database
set block [ord::get_db_block]

# a bad case edits the layout in memory before the check
if {[info exists ::env(RAIL_DB_EDIT)]} {
  source $::env(RAIL_DB_EDIT)
}

set pitch [dbu $::env(RAIL_STACK_PITCH)]
set halo [dbu $::env(MACRO_HALO)]
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "no rows in $database"
}
set row_height [[[lindex $rows 0] getSite] getHeight]

proc um {value} {
  return [format %.2f [microns $value]]
}

say "rail stacks of $database"
say "A piece is over the limit when a cell on it lies more than [um $pitch] um along the rail from a via stack,\
  that is a run between stacks longer than [um [expr {2 * $pitch}]] um, a rail end whose last cell centre lies\
  more than [um $pitch] um from the stack, or a run with no stack. Fillers, decaps and taps draw no current\
  and are left out at the rail ends."

# rails, cuts and straps of each net
set cut_layers {M2 V2 M3 V3 M4 V4}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $database"
  }
  set segments [dict create]
  set cuts [dict create V2 {} V3 {} V4 {}]
  set straps {}
  set segment_count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {[dict exists $cut_layers $bottom]} {
          dict set cuts [dict get $cut_layers $bottom] [$box getViaXY] 1
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M1 M2} && [$box getWireShapeType] eq "FOLLOWPIN" && [$box getDX] > [$box getDY]} {
        dict lappend segments [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        incr segment_count
      } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$segment_count == 0} {
    fail "no follow-pin rail of $net_name on M1 or M2"
  }

  # runs along x at each rail's y
  set runs [dict create]
  dict for {y pieces} $segments {
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece x1 x2
      if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
      } else {
        lappend merged $piece
      }
    }
    dict set runs $y $merged
  }

  # stacks: a V2 on a rail with V3 and V4 above it, under an M5 strap
  set covers [dict create]
  set stacks [dict create]
  set stack_count 0
  foreach point [dict keys [dict get $cuts V2]] {
    lassign $point x y
    if {![dict exists $runs $y]} {
      continue
    }
    if {![dict exists $cuts V3 $point] || ![dict exists $cuts V4 $point]} {
      continue
    }
    if {![dict exists $covers $x]} {
      set spans {}
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx1 <= $x && $x <= $sx2} {
          lappend spans [list $sy1 $sy2]
        }
      }
      dict set covers $x $spans
    }
    foreach span [dict get $covers $x] {
      if {[lindex $span 0] <= $y && $y <= [lindex $span 1]} {
        dict lappend stacks $y $x
        incr stack_count
        break
      }
    }
  }
  if {$stack_count == 0} {
    fail "no via stack from a $net_name rail to M5"
  }
  dict set rails $net_name [dict create runs $runs stacks $stacks]
  say "$net_name: $segment_count rail segments on M1 and M2 at [dict size $runs] heights,\
    [dict size [dict get $cuts V2]] V2 cuts, $stack_count full stacks to M5 on the rails"
}

# macros, halos and the channels between facing macros
set macros {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels {}
foreach left $macros {
  lassign $left lx1 ly1 lx2 ly2
  set facing ""
  foreach right $macros {
    lassign $right rx1 ry1 rx2 ry2
    if {$rx1 >= $lx2 && $ry1 < $ly2 && $ly1 < $ry2 && ($facing eq "" || $rx1 < [lindex $facing 0])} {
      set facing $right
    }
  }
  if {$facing ne "" && [lindex $facing 0] > $lx2} {
    lassign $facing rx1 ry1 rx2 ry2
    lappend channels [list $lx2 [expr {max($ly1, $ry1) - $halo}] $rx1 [expr {min($ly2, $ry2) + $halo}]]
  }
}

# supply metal inside the pin channels, by layer, which signal routes there cannot use
set channel_metal [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      foreach channel $channels {
        lassign $channel cx1 cy1 cx2 cy2
        set dx [expr {min($cx2, [$box xMax]) - max($cx1, [$box xMin])}]
        set dy [expr {min($cy2, [$box yMax]) - max($cy1, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          dict incr channel_metal [[$box getTechLayer] getName] [expr {wide($dx) * $dy}]
        }
      }
    }
  }
}
set channel_area 0
foreach channel $channels {
  lassign $channel cx1 cy1 cx2 cy2
  incr channel_area [expr {wide($cx2 - $cx1) * ($cy2 - $cy1)}]
}
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set line "supply metal in [llength $channels] pin channels of [format %.1f [expr {$channel_area / $dbu_area}]] um2:"
foreach layer [lsort [dict keys $channel_metal]] {
  append line [format " %s %.1f" $layer [expr {[dict get $channel_metal $layer] / $dbu_area}]]
}
say $line

# halo border within two rows of a halo's top or bottom edge over its macro, else pin channel between facing halos
proc region {y x1 x2} {
  set reach [expr {2 * $::row_height}]
  foreach macro $::macros {
    lassign $macro mx1 my1 mx2 my2
    if {$x1 < $mx2 && $mx1 < $x2 && (abs($y - $my2 - $::halo) <= $reach || abs($y - $my1 + $::halo) <= $reach)} {
      return "halo border"
    }
  }
  foreach channel $::channels {
    lassign $channel cx1 cy1 cx2 cy2
    if {$x1 < $cx2 && $cx1 < $x2 && $cy1 <= $y && $y <= $cy2} {
      return "pin channel"
    }
  }
  return "open core"
}

# centres of the cells that draw current, by the rails they stand on
set centres [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend centres [$box yMin] $centre
  dict lappend centres [$box yMax] $centre
}

# a rail end reaches as far as the last cell centre on it
proc end_reach {y stack end} {
  set reach 0
  foreach rail_y [list $y [expr {$y - 1}] [expr {$y + 1}]] {
    if {![dict exists $::centres $rail_y]} {
      continue
    }
    foreach centre [dict get $::centres $rail_y] {
      if {($centre - $stack) * ($end - $stack) > 0 && abs($centre - $stack) <= abs($end - $stack)} {
        set reach [expr {max($reach, abs($centre - $stack))}]
      }
    }
  }
  return $reach
}

# pieces of each run between its stacks and from its ends to the first stack
set pieces {}
dict for {net_name rail} $rails {
  dict for {y merged} [dict get $rail runs] {
    set on_rail {}
    if {[dict exists $rail stacks $y]} {
      set on_rail [lsort -integer -unique [dict get $rail stacks $y]]
    }
    foreach run $merged {
      lassign $run x1 x2
      set inside {}
      foreach x $on_rail {
        if {$x1 <= $x && $x <= $x2} {
          lappend inside $x
        }
      }
      if {[llength $inside] == 0} {
        lappend pieces [list $net_name $y $x1 $x2 "no stack"]
        continue
      }
      if {$x1 < [lindex $inside 0]} {
        lappend pieces [list $net_name $y $x1 [lindex $inside 0] "rail end" [end_reach $y [lindex $inside 0] $x1]]
      }
      foreach start [lrange $inside 0 end-1] end [lrange $inside 1 end] {
        lappend pieces [list $net_name $y $start $end "between stacks"]
      }
      if {[lindex $inside end] < $x2} {
        lappend pieces [list $net_name $y [lindex $inside end] $x2 "rail end" [end_reach $y [lindex $inside end] $x2]]
      }
    }
  }
}

# every point within one pitch of a stack
proc over_limit {kind length reach} {
  switch $kind {
    "between stacks" { return [expr {$length > 2 * $::pitch}] }
    "rail end" { return [expr {$reach > $::pitch}] }
    default { return 1 }
  }
}

set rated {}
set over_pieces {}
foreach piece $pieces {
  lassign $piece net_name y x1 x2 kind reach
  set length [expr {$x2 - $x1}]
  set where [region $y $x1 $x2]
  set entry [list $length $net_name $where $kind $y $x1 $x2 $reach]
  lappend rated $entry
  set key $net_name,$where
  incr count($key)
  if {![info exists longest($key)] || $length > [lindex $longest($key) 0]} {
    set longest($key) $entry
  }
  if {[over_limit $kind $length $reach]} {
    incr over_count($key)
    lappend over_pieces $entry
  }
}

proc piece_line {entry} {
  lassign $entry length net_name where kind y x1 x2 reach
  set line "$net_name $where: [um $length] um $kind at y [um $y] um, x [um $x1] to [um $x2] um"
  if {$kind eq "rail end"} {
    append line ", last cell centre [um $reach] um from the stack"
  }
  return $line
}

say ""
set layout "%-4s %-12s %7s %9s %9s %-20s %5s"
say [format $layout net region pieces longest "rail y" "x span" over]
foreach net_name {VDD VSS} {
  foreach where {"open core" "pin channel" "halo border"} {
    set key $net_name,$where
    if {![info exists count($key)]} {
      say [format $layout $net_name $where 0 - - - 0]
      continue
    }
    if {![info exists over_count($key)]} {
      set over_count($key) 0
    }
    lassign $longest($key) length - - - y x1 x2
    say [format $layout $net_name $where $count($key) [um $length] [um $y] "[um $x1] to [um $x2]" $over_count($key)]
  }
}

say ""
say "longest pieces"
foreach entry [lrange [lsort -integer -decreasing -index 0 $rated] 0 9] {
  say "  [piece_line $entry]"
}

say ""
say "pieces over the limit: [llength $over_pieces]"
foreach entry [lsort -integer -decreasing -index 0 $over_pieces] {
  say "  [piece_line $entry]"
}

# the rail piece under each named instance
say ""
say "instances"
set missing {}
foreach {label name net_name} $nodes {
  if {![dict exists $rails $net_name]} {
    fail "$label names rail $net_name, not VDD or VSS"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    say "  $label $name: not in the layout"
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    say "  $label $name ($net_name): a macro, on the macro grid and on no follow-pin rail"
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set found ""
  foreach entry $rated {
    lassign $entry length piece_net where kind y x1 x2
    if {$piece_net eq $net_name && [$box yMin] <= $y && $y <= [$box yMax] && $x1 <= $centre && $centre <= $x2} {
      set found $entry
      break
    }
  }
  if {$found eq ""} {
    fail "$label $name stands on no $net_name rail"
  }
  lassign $found length - where kind y x1 x2
  set stacks_here {}
  if {[dict exists $rails $net_name stacks $y]} {
    set stacks_here [dict get $rails $net_name stacks $y]
  }
  set distance ""
  foreach x $stacks_here {
    if {$x1 <= $x && $x <= $x2 && ($distance eq "" || abs($x - $centre) < $distance)} {
      set distance [expr {abs($x - $centre)}]
    }
  }
  set reach [expr {$distance eq "" ? "no stack on its run" : "[um $distance] um from the nearest stack"}]
  say "  $label $name ($net_name) at x [um $centre] um: [piece_line $found], $reach"
}

say ""
if {[llength $missing]} {
  fail "[llength $missing] named instances not in the layout: [join $missing {, }]"
}
if {[llength $over_pieces]} {
  fail "[llength $over_pieces] pieces over the limit"
}
say "rail stacks: PASS, every cell on the follow-pin rails lies within [um $pitch] um of a via stack to M5 along its rail"
