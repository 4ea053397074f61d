# the VDD stacks under the two straps nearest the core's centre, cut on the rails within 2.7 um of it
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set window [dbu 2.7]
set net [$block findNet VDD]

set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] <= $centre_y && $centre_y <= [$box yMax]} {
      lappend straps [list [expr {abs([$box xCenter] - $centre_x)}] [$box xMin] [$box xMax]]
    }
  }
}
set straps [lrange [lsort -integer -index 0 $straps] 0 1]

set cut 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
      continue
    }
    if {[[[$box getBlockVia] getBottomLayer] getName] ni {M2 M3 M4}} {
      continue
    }
    lassign [$box getViaXY] x y
    if {abs($y - $centre_y) > $window} {
      continue
    }
    foreach strap $straps {
      if {[lindex $strap 1] <= $x && $x <= [lindex $strap 2]} {
        odb::dbSBox_destroy $box
        incr cut
        break
      }
    }
  }
}
puts "rail stacks case: $cut vias cut under the VDD straps at x [join [lmap strap $straps {microns [lindex $strap 1]}] { and }] um"
