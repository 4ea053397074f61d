source $::env(FLOW_DIR)/util.tcl

set report [open $::env(CHANNEL_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc fail {message} {
  say "channel congestion: FAIL, $message"
  close $::report
  error "channel congestion: $message"
}

foreach name {CHECK_DB MACRO_HALO} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database $::env(CHECK_DB)
if {![file exists $database]} {
  fail "no $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set halo [dbu $::env(MACRO_HALO)]
set die [$block getDieArea]

proc um {value} {
  return [format %.2f [microns $value]]
}

# gcell grid, with the last gcell running to the die edge
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  fail "no gcell grid in $database"
}
set grid_x [lsort -integer -unique [$gcell_grid getGridX]]
set grid_y [lsort -integer -unique [$gcell_grid getGridY]]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  fail "the gcell grid of $database is empty"
}
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
foreach axis {x y} {
  set centres($axis) {}
  foreach low [lrange [set grid_$axis] 0 end-1] high [lrange [set grid_$axis] 1 end] {
    lappend centres($axis) [expr {($low + $high) / 2}]
  }
}

# first and last gcell on an axis whose centre lies within low..high, or an empty range
proc gcell_span {axis low high} {
  upvar #0 grid_$axis grid
  set last [expr {[llength $grid] - 2}]
  set first [expr {max(0, [lsearch -bisect -integer $grid $low])}]
  if {$first <= $last && [lindex $::centres($axis) $first] < $low} {
    incr first
  }
  set end [expr {min($last, [lsearch -bisect -integer $grid $high])}]
  if {$end >= 0 && [lindex $::centres($axis) $end] > $high} {
    incr end -1
  }
  return [list $first $end]
}

# pin channels between facing macros, widened by the halo above and below
set macros {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels {}
foreach left $macros {
  lassign $left left_name lx1 ly1 lx2 ly2
  set facing ""
  foreach right $macros {
    lassign $right - rx1 ry1 rx2 ry2
    if {$rx1 >= $lx2 && $ry1 < $ly2 && $ly1 < $ry2 && ($facing eq "" || $rx1 < [lindex $facing 1])} {
      set facing $right
    }
  }
  if {$facing eq "" || [lindex $facing 1] <= $lx2} {
    continue
  }
  lassign $facing right_name rx1 ry1
  set cy1 [expr {max($ly1, $ry1) - $halo}]
  set cy2 [expr {min($ly2, [lindex $facing 4]) + $halo}]
  lassign [gcell_span x $lx2 $rx1] c1 c2
  lassign [gcell_span y $cy1 $cy2] r1 r2
  lappend channels [list "$left_name to $right_name" $lx2 $cy1 $rx1 $cy2 $c1 $c2 $r1 $r2]
}
if {[llength $channels] == 0} {
  fail "no pin channel between facing macros in $database"
}
set channels [lsort -index 0 $channels]

# gcells of the channels
set channel_index 0
foreach channel $channels {
  lassign $channel - - - - - c1 c2 r1 r2
  for {set c $c1} {$c <= $c2} {incr c} {
    set channel_column($c) 1
    for {set r $r1} {$r <= $r2} {incr r} {
      set channel_of($c,$r) $channel_index
    }
  }
  incr channel_index
}

set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name in the technology"
  }
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    fail "no track grid on $name in $database"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks($name) [lsort -integer -unique [$track_grid getGridY]]
    set across($name) y
  } else {
    set tracks($name) [lsort -integer -unique [$track_grid getGridX]]
    set across($name) x
  }
}

# tracks that cross each gcell row (horizontal layers) or column (vertical layers)
proc tracks_below {name value} {
  return [expr {[lsearch -bisect -integer $::tracks($name) [expr {$value - 1}]] + 1}]
}
foreach name $layers {
  set grid [set grid_$across($name)]
  for {set index 0} {$index < [llength $grid] - 1} {incr index} {
    set crossing($name,$index) [expr {[tracks_below $name [lindex $grid $index+1]] - [tracks_below $name [lindex $grid $index]]}]
  }
}

# tracks under supply metal
# A track counts as blocked in a gcell when one VDD or VSS shape on its layer covers its centre line over
# more than half the gcell's length.
set supply_shapes 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $database"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name ni $layers} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sx1 sy1 sx2 sy2
      foreach channel $channels {
        lassign $channel - cx1 cy1 cx2 cy2 c1 c2 r1 r2
        if {$sx2 <= $cx1 || $cx2 <= $sx1 || $sy2 <= $cy1 || $cy2 <= $sy1} {
          continue
        }
        incr supply_shapes
        if {$across($name) eq "y"} {
          set line_low $sy1
          set line_high $sy2
          set along_low $sx1
          set along_high $sx2
          set along_first $c1
          set along_last $c2
          set along_grid $grid_x
          set across_grid $grid_y
        } else {
          set line_low $sx1
          set line_high $sx2
          set along_low $sy1
          set along_high $sy2
          set along_first $r1
          set along_last $r2
          set along_grid $grid_y
          set across_grid $grid_x
        }
        set first [tracks_below $name $line_low]
        set last [expr {[tracks_below $name [expr {$line_high + 1}]] - 1}]
        for {set index $first} {$index <= $last} {incr index} {
          set track [lindex $tracks($name) $index]
          set across_index [lsearch -bisect -integer $across_grid $track]
          for {set along $along_first} {$along <= $along_last} {incr along} {
            set low [lindex $along_grid $along]
            set high [lindex $along_grid $along+1]
            if {2 * (min($high, $along_high) - max($low, $along_low)) <= $high - $low} {
              continue
            }
            set gcell [expr {$across($name) eq "y" ? "$along,$across_index" : "$across_index,$along"}]
            if {[info exists channel_of($gcell)]} {
              set blocked_track($name,$gcell,$track) 1
            }
          }
        }
      }
    }
  }
}
foreach key [array names blocked_track] {
  lassign [split $key ,] name c r
  incr blocked($name,$c,$r)
}

# demand: distinct nets with a guide over each channel gcell
set guide_count 0
set channel_guides 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr guide_count [llength $guides]
  array unset seen
  foreach guide $guides {
    set layer [$guide getLayer]
    if {![info exists layer_name($layer)]} {
      set layer_name($layer) [$layer getName]
    }
    set name $layer_name($layer)
    if {$name ni $layers} {
      continue
    }
    set box [$guide getBox]
    lassign [gcell_span x [$box xMin] [$box xMax]] c1 c2
    if {$c1 == $c2 && ![info exists channel_column($c1)]} {
      continue
    }
    lassign [gcell_span y [$box yMin] [$box yMax]] r1 r2
    foreach channel $channels {
      lassign $channel - - - - - cc1 cc2 cr1 cr2
      set x1 [expr {max($c1, $cc1)}]
      set x2 [expr {min($c2, $cc2)}]
      set y1 [expr {max($r1, $cr1)}]
      set y2 [expr {min($r2, $cr2)}]
      if {$x1 > $x2 || $y1 > $y2} {
        continue
      }
      incr channel_guides
      for {set c $x1} {$c <= $x2} {incr c} {
        for {set r $y1} {$r <= $y2} {incr r} {
          set seen($name,$c,$r) 1
        }
      }
    }
  }
  foreach key [array names seen] {
    incr demand($key)
  }
}
if {$guide_count == 0} {
  fail "no route guides in $database"
}

say "guide demand against free tracks in the pin channels of $database"
say "Demand is the number of nets with a route guide over a gcell's centre on the layer. Free tracks are the\
  layer's tracks across the gcell less those under supply metal over more than half the gcell. The router's own\
  capacity model differs, so these figures are not its overflow."
say "gcell grid $columns x $rows, $guide_count guides, [array size channel_of] gcells in [llength $channels] channels\
  (macro gap in x, overlap of the macros' y spans widened by the [um $halo] um halo), $supply_shapes supply shapes there"

# figures per channel and layer
set layout "  %-5s %6s %7s %7s %7s %7s %7s  %-15s %-22s %5s"
proc heading {} {
  say [format $::layout layer gcells tracks blocked free demand usage worst "worst gcell at (um)" over]
}
proc usage {demand free} {
  if {$free == 0} {
    return [expr {$demand ? "n/a" : "0.0%"}]
  }
  return [format %.1f%% [expr {100.0 * $demand / $free}]]
}
# a gcell with demand and no free track ranks above any other
proc gcell_rank {demand free} {
  if {$free == 0} {
    return [expr {$demand ? 1e9 + $demand : 0.0}]
  }
  return [expr {double($demand) / $free}]
}
proc figure_line {name sums} {
  dict with sums {
    set at "-"
    set worst_text "-"
    if {$worst_gcell ne ""} {
      lassign [split $worst_gcell ,] c r
      set worst_text "[usage $worst_demand $worst_free] ($worst_demand/$worst_free)"
      set at "x [um [lindex $::centres(x) $c]], y [um [lindex $::centres(y) $r]]"
    }
    say [format $::layout $name $gcells $tracks $blocked $free $demand [usage $demand $free] $worst_text $at $over]
  }
}

foreach name $layers {
  set total($name) [dict create gcells 0 tracks 0 blocked 0 free 0 demand 0 over 0 worst_gcell "" worst_demand 0 \
    worst_free 0 worst_rank -1.0]
}
set channel_index 0
foreach channel $channels {
  lassign $channel channel_name cx1 cy1 cx2 cy2 c1 c2 r1 r2
  say ""
  say "$channel_name: x [um $cx1] to [um $cx2] um, y [um $cy1] to [um $cy2] um,\
    [expr {$c2 - $c1 + 1}] x [expr {$r2 - $r1 + 1}] gcells"
  heading
  foreach name $layers {
    set sums [dict create gcells 0 tracks 0 blocked 0 free 0 demand 0 over 0 worst_gcell "" worst_demand 0 \
      worst_free 0 worst_rank -1.0]
    for {set c $c1} {$c <= $c2} {incr c} {
      for {set r $r1} {$r <= $r2} {incr r} {
        if {$channel_of($c,$r) != $channel_index} {
          continue
        }
        set crossing_count $crossing($name,[expr {$across($name) eq "y" ? $r : $c}])
        set blocked_count [expr {[info exists blocked($name,$c,$r)] ? $blocked($name,$c,$r) : 0}]
        set free [expr {$crossing_count - $blocked_count}]
        set used [expr {[info exists demand($name,$c,$r)] ? $demand($name,$c,$r) : 0}]
        dict incr sums gcells
        dict incr sums tracks $crossing_count
        dict incr sums blocked $blocked_count
        dict incr sums free $free
        dict incr sums demand $used
        if {$used > $free} {
          dict incr sums over
        }
        set rank [gcell_rank $used $free]
        if {$rank > [dict get $sums worst_rank]} {
          dict set sums worst_rank $rank
          dict set sums worst_gcell $c,$r
          dict set sums worst_demand $used
          dict set sums worst_free $free
        }
      }
    }
    figure_line $name $sums
    dict for {field value} $sums {
      if {$field in {gcells tracks blocked free demand over}} {
        dict incr total($name) $field $value
      } elseif {$field eq "worst_rank" && $value > [dict get $total($name) worst_rank]} {
        foreach copied {worst_rank worst_gcell worst_demand worst_free} {
          dict set total($name) $copied [dict get $sums $copied]
        }
      }
    }
  }
  incr channel_index
}

# totals over all channels
say ""
say "all [llength $channels] channels"
heading
set summary {}
set over_total 0
foreach name $layers {
  figure_line $name $total($name)
  lappend summary "$name [usage [dict get $total($name) demand] [dict get $total($name) free]]"
  incr over_total [dict get $total($name) over]
}

say ""
say "channel congestion: guide demand against free tracks in [llength $channels] pin channels, [join $summary {, }],\
  $over_total gcells with more demand than free tracks, counted per layer"
close $report
