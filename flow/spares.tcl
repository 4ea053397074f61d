source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/3_scan_swap.odb

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set core [$block getCoreArea]

# cluster grid
# columns stand in the pin channels of the pending row and at the same pitch west of them,
# rows in the middle band and one pitch south and north of it, or at SPARE_ROWS um of the core
set north {}
set payload_bottom 1e12
set payload_top 0
set pending_bottom 1e12
foreach inst [block_macros] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  if {$name eq $::env(PAYLOAD_MACRO)} {
    set payload_bottom [expr {min($payload_bottom, [$box yMin])}]
    set payload_top [expr {max($payload_top, [$box yMax])}]
  } elseif {[$box yMax] >= [$core yMax] - [dbu $::env(MACRO_HALO)]} {
    lappend north [list [$box xMin] [$box xMax]]
    if {$name eq $::env(PENDING_MACRO)} {
      set pending_bottom [expr {min($pending_bottom, [$box yMin])}]
    }
  }
}
set north [lsort -integer -index 0 $north]
set columns {}
set channel 1e12
for {set index 1} {$index < [llength $north]} {incr index} {
  set left [lindex $north [expr {$index - 1}] 1]
  set right [lindex $north $index 0]
  if {$right - $left > [dbu 1.0]} {
    lappend columns [expr {($left + $right) / 2}]
    set channel [expr {min($channel, $right - $left)}]
  }
}
if {[llength $columns] < 2} {
  error "spares: [llength $columns] pin channels found in the pending row"
}
set column_pitch [expr {([lindex $columns end] - [lindex $columns 0]) / ([llength $columns] - 1)}]
while {[lindex $columns 0] - $column_pitch > [$core xMin] + [dbu $::env(SPARE_EDGE_MIN)]} {
  set columns [linsert $columns 0 [expr {[lindex $columns 0] - $column_pitch}]]
}
set middle [expr {($payload_top + $pending_bottom) / 2}]
set row_pitch [expr {$middle - ($payload_bottom + $payload_top) / 2}]
set rows [list [expr {$middle - $row_pitch}] $middle [expr {$middle + $row_pitch}]]
if {$::env(SPARE_ROWS) ne ""} {
  set rows [lmap y $::env(SPARE_ROWS) {expr {[$core yMin] + [dbu $y]}}]
  set row_pitch [expr {([lindex $rows end] - [lindex $rows 0]) / ([llength $rows] - 1)}]
}

# clock nets: the port's own net, ahead of any clock gate
proc clock_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on clock port $port"
  }
  return [$bterm getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]

# cells of one cluster as {master clock} pairs, widest first
proc cluster_cells {name} {
  set cells {}
  foreach {master count} $::env(SPARE_CELLS) {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master $::env(SPARE_CLOCK)]
    }
  }
  if {$name in $::env(SPARE_CSR_CLUSTERS)} {
    foreach {master count} $::env(SPARE_CSR_CELLS) {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master $::env(SPARE_CLOCK)]
      }
    }
  }
  if {$name in $::env(SPARE_REG_CLUSTERS)} {
    foreach {master count} $::env(SPARE_REG_CELLS) {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master $::env(SCAN_OWN_CLOCK)]
      }
    }
  }
  set widths {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster [lindex $cell 0]]
    if {$master eq "NULL"} {
      error "spares: no cell [lindex $cell 0]"
    }
    lappend widths [list {*}$cell [$master getWidth]]
  }
  return [lsort -integer -decreasing -index 2 $widths]
}

# placed cells and taps that a cluster must avoid, as {xMin yMin xMax yMax}
proc obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# the rows of a cluster: the count nearest its centre, each reaching far enough either side
proc cluster_rows {x y reach count} {
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $count * [$box dy] && [$box xMin] <= $x - $reach && [$box xMax] >= $x + $reach} {
      lappend candidates [list $row $distance]
    }
  }
  set candidates [lsort -integer -index 1 $candidates]
  if {[llength $candidates] < $count} {
    error "spares: only [llength $candidates] rows near the cluster at [microns $x], [microns $y] reach [microns $reach] um either side"
  }
  return [lmap item [lrange $candidates 0 [expr {$count - 1}]] {lindex $item 0}]
}

# first free x at or after x in a row, for a cell of the given width
proc free_x {x width row boxes} {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$row_box xMin]
  set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 < [$row_box yMax] && $y2 > [$row_box yMin] && $x1 < $x + $width && $x2 > $x} {
        set x [expr {$origin + (($x2 - $origin + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$row_box xMax]} {
    error "spares: row [$row getName] has no room at [microns $x] um"
  }
  return $x
}

# tied inputs: every input but the clock and scan enable of a flop or clock gate, and a flop's scan
# input
proc tied_inputs {inst} {
  set pins {}
  set master_name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master_name] && $pin in {CLK SE SI}) || ([string match ICG* $master_name] && $pin in {CLK SE})} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}
set block_rows $::env(SPARE_BLOCK_ROWS)

# cells go to the block row with the least width so far, each row starting with its tie cell
proc cluster_layout {name tie_width block_rows} {
  set filled [lrepeat $block_rows $tie_width]
  set members [lrepeat $block_rows {}]
  foreach cell [cluster_cells $name] {
    set emptiest 0
    for {set index 1} {$index < $block_rows} {incr index} {
      if {[lindex $filled $index] < [lindex $filled $emptiest]} {
        set emptiest $index
      }
    }
    lset filled $emptiest [expr {[lindex $filled $emptiest] + [lindex $cell 2]}]
    lset members $emptiest [concat [lindex $members $emptiest] [list $cell]]
  }
  return [list $filled $members]
}
set layouts [dict create]
set widest 0
for {set row_index 0} {$row_index < [llength $rows]} {incr row_index} {
  for {set column_index 0} {$column_index < [llength $columns]} {incr column_index} {
    set layout [cluster_layout r${row_index}c${column_index} [$tie_master getWidth] $block_rows]
    dict set layouts r${row_index}c${column_index} $layout
    set widest [expr {max($widest, [tcl::mathfunc::max {*}[lindex $layout 0]])}]
  }
}

# the grid moves east or west to even out its margins at the core's edges, as far as the rows
# of the narrowest pin channel leave room for the widest cluster
set site [[lindex [$block getRows] 0] getSite]
set room [expr {$channel / 2 - [dbu $::env(MACRO_HALO)] - $widest / 2 - [dbu $::env(SPARE_TAP_ROOM)]}]
set shift [expr {([$core xMax] - [lindex $columns end] - [lindex $columns 0] + [$core xMin]) / 2}]
set shift [expr {max(-$room, min($room, $shift))}]
set shift [expr {int(double($shift) / [$site getWidth]) * [$site getWidth]}]
set columns [lmap column $columns {expr {$column + $shift}}]
puts [format "spares: %d x %d clusters, pitch %.2f x %.2f um, columns %.2f um off the channel centres" \
  [llength $columns] [llength $rows] [microns $column_pitch] [microns $row_pitch] [microns $shift]]

set boxes [obstacles]
set inserted [dict create]
set cluster_count 0
set spare_area 0.0

for {set row_index 0} {$row_index < [llength $rows]} {incr row_index} {
  for {set column_index 0} {$column_index < [llength $columns]} {incr column_index} {
    set cluster r${row_index}c${column_index}
    set x [lindex $columns $column_index]
    set y [lindex $rows $row_index]
    lassign [dict get $layouts $cluster] filled members
    set width [tcl::mathfunc::max {*}$filled]
    # a cluster that a macro in the band leaves without rows moves to the nearest place that has
    # them, with room for a tap, north or south first so that its column keeps its reach
    set reach [expr {$width / 2}]
    set step [$site getWidth]
    set found 0
    for {set offset 0} {$offset <= [dbu $::env(SPARE_SLIDE)] && !$found} {incr offset $step} {
      if {$offset > 0} {
        set reach [expr {$width / 2 + [dbu $::env(SPARE_TAP_ROOM)]}]
      }
      foreach {dx dy} [list 0 $offset 0 -$offset -$offset 0 $offset 0] {
        if {![catch {cluster_rows [expr {$x + $dx}] [expr {$y + $dy}] $reach $block_rows} chosen]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "spares: cluster $cluster has no rows within $::env(SPARE_SLIDE) um of [microns $x], [microns $y]"
    }
    if {$dx != 0 || $dy != 0} {
      set x [expr {$x + $dx}]
      set y [expr {$y + $dy}]
      puts [format "spares: cluster %s moved to %.2f, %.2f" $cluster [microns $x] [microns $y]]
    }

    set counts [dict create]
    for {set index 0} {$index < $block_rows} {incr index} {
      set row [lindex $chosen $index]
      set row_box [$row getBBox]
      set orient [$row getOrient]
      set position [expr {$x - [lindex $filled $index] / 2}]

      # the netlist needs the cell and its net named apart
      set tie [odb::dbInst_create $block $tie_master ${prefix}_${cluster}_tie_$index]
      set tie_net [odb::dbNet_create $block ${prefix}_${cluster}_tied_$index]
      [$tie findITerm $tie_pin] connect $tie_net
      set placed [list $tie]

      foreach cell [lindex $members $index] {
        lassign $cell master_name clock
        set master [$db findMaster $master_name]
        set type [string tolower [lindex [split $master_name _] 0]]
        if {[string match SDF* $master_name]} {
          set type ${type}_$clock
        }
        set number [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        dict set counts $type [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${cluster}_${type}_$number]
        foreach iterm [tied_inputs $inst] {
          $iterm connect $tie_net
        }
        # a spare clock gate stands on the tree like a flop, and is open in shift like the design's
        # gates, so that flops moved behind it by a change still shift
        if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
          [$inst findITerm CLK] connect [clock_net $clock]
          [$inst findITerm SE] connect $scan_enable
        }
        lappend placed $inst
        dict incr inserted $master_name
      }

      # a run of cells from the row's share of the cluster width, stepping over taps
      foreach inst $placed {
        set cell_width [[$inst getMaster] getWidth]
        set position [free_x $position $cell_width $row $boxes]
        $inst setOrient $orient
        $inst setLocation $position [$row_box yMin]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set spare_area [expr {$spare_area + [microns [$box dx]] * [microns [$box dy]]}]
        set position [$box xMax]
      }

      # the flow's optimization leaves spares as placed; flops and clock gates are held only after
      # the clock tree, which the tree builder needs free
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1
      foreach inst $placed {
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
        }
      }
    }
    incr cluster_count
  }
}

global_connect
check_supply_pins
dict for {master count} $inserted {
  puts [format "spares: %4d %s" $count $master]
}
puts [format "spares: %d clusters, %.1f um2 with their tie cells" $cluster_count $spare_area]
report_design_area

write_stage 3_spares
