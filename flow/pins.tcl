set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set pin_keepout [expr {$::env(CORE_MARGIN) + $::env(MACRO_HALO)}]

# free tracks of one edge and layer, outside macro spans and the corners
proc edge_tracks {edge layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set die [$block getDieArea]
  set keepout [dbu $::pin_keepout]
  set corner [dbu $::env(PIN_CORNER)]
  set blocked {}
  foreach inst [block_macros] {
    set box [$inst getBBox]
    switch $edge {
      north {set near [expr {[$die yMax] - [$box yMax] <= $keepout}]}
      south {set near [expr {[$box yMin] - [$die yMin] <= $keepout}]}
      east {set near [expr {[$die xMax] - [$box xMax] <= $keepout}]}
      west {set near [expr {[$box xMin] - [$die xMin] <= $keepout}]}
    }
    if {!$near} {
      continue
    }
    if {$edge in {north south}} {
      lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
    } else {
      lappend blocked [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
    }
  }
  if {$edge in {north south}} {
    set low [expr {[$die xMin] + $corner}]
    set high [expr {[$die xMax] - $corner}]
  } else {
    set low [expr {[$die yMin] + $corner}]
    set high [expr {[$die yMax] - $corner}]
  }
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set open 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

# places a run of pins, dealt in turn over the layers, each layer's share on every
# step-th free track nearest the target, in bit order
proc place_run {edge layers pins target {step 2}} {
  set count [llength $layers]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers $index]
    set key $edge,$layer
    if {![info exists ::free_tracks($key)]} {
      set ::free_tracks($key) [edge_tracks $edge $layer]
    }
    set share {}
    for {set bit $index} {$bit < [llength $pins]} {incr bit $count} {
      lappend share [lindex $pins $bit]
    }
    set free $::free_tracks($key)
    set length [expr {([llength $share] - 1) * $step + 1}]
    if {$length > [llength $free]} {
      error "no room for [llength $share] pins on $layer at the $edge edge"
    }
    # window of free tracks whose centre lies nearest the target
    set want [dbu $target]
    set best -1
    set best_distance 0
    for {set start 0} {$start + $length <= [llength $free]} {incr start} {
      set first [lindex $free $start]
      set last [lindex $free [expr {$start + $length - 1}]]
      set distance [expr {abs(($first + $last) / 2 - $want)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $start
        set best_distance $distance
      }
    }
    set taken {}
    for {set bit 0} {$bit < [llength $share]} {incr bit} {
      set position [lindex $free [expr {$best + $bit * $step}]]
      lappend taken [expr {$best + $bit * $step}]
      set pin [lindex $share $bit]
      switch $edge {
        north {set location [list [microns $position] $::die_height]}
        south {set location [list [microns $position] 0]}
        east {set location [list $::die_width [microns $position]]}
        west {set location [list 0 [microns $position]]}
      }
      place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    }
    # the run's own tracks and one either side are used up
    set low [expr {[lindex $taken 0] - 1}]
    set high [expr {[lindex $taken end] + 1}]
    set ::free_tracks($key) [concat [lrange $free 0 [expr {$low - 1}]] [lrange $free [expr {$high + 1}] end]]
  }
}

proc bus_bits {name first last} {
  set bits {}
  if {$first <= $last} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  } else {
    for {set bit $first} {$bit >= $last} {incr bit -1} {
      lappend bits "$name\[$bit\]"
    }
  }
  return $bits
}

set vertical_layers $::env(PIN_VERTICAL_LAYERS)
set horizontal_layers $::env(PIN_HORIZONTAL_LAYERS)
set lane_bits 64

# lane pin channels from the pending macros, a quarter channel in from the pin edge
set lane_target {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] ne $::env(PENDING_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    dict set lane_target [macro_lane $inst] [expr {[microns [$box xMax]] + $::env(MACRO_CHANNEL) / 4.0}]
  } else {
    dict set lane_target [macro_lane $inst] [expr {[microns [$box xMin]] - $::env(MACRO_CHANNEL) / 4.0}]
  }
}

# middle band between the macro rows
set band_bottom 0
set band_top $die_height
foreach inst [block_macros] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  if {$name eq $::env(PAYLOAD_MACRO)} {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
  } elseif {$name eq $::env(PENDING_MACRO)} {
    set band_top [expr {min($band_top, [microns [$box yMin]])}]
  }
}
set band_centre [expr {($band_bottom + $band_top) / 2.0}]

# expected records, north, each lane over its column
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set first [expr {$lane * $lane_bits}]
  place_run north $vertical_layers [bus_bits exp_data $first [expr {$first + $lane_bits - 1}]] [dict get $lane_target $lane]
}
place_run north [lindex $vertical_layers 0] {exp_valid exp_ready} [dict get $lane_target 0]

# responses, west, at the middle band with lane 0 at the top
set pins rsp_valid
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set first [expr {$lane * $lane_bits}]
  set pins [concat $pins [bus_bits rsp_data [expr {$first + $lane_bits - 1}] $first]]
}
place_run west $horizontal_layers [lreverse $pins] $band_centre

# results, east, at the middle band
place_run east $horizontal_layers [concat res_valid res_ready [bus_bits res_data 0 63]] $band_centre

# clocks, resets and test controls, south near the centre, with wider spacing
set centre [expr {$die_width / 2.0}]
place_run south [lindex $vertical_layers 0] {rst_core_n clk_core clk_reg rst_reg_n} $centre 8
place_run south [lindex $vertical_layers 0] {test_mode scan_en} $centre 4

# register port beside them
set pins [concat reg_req reg_write [bus_bits reg_addr 0 11] [bus_bits reg_wdata 0 31] reg_ack [bus_bits reg_rdata 0 31]]
place_run south $vertical_layers $pins $centre

# scan ports spread under the chains, which are stitched west to east; the last chain
# holds the register-port flops and ends beside the register port
set chains $::env(SCAN_CHAINS)
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_width [expr {[microns [$core xMax]] - $core_left}]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set target [expr {$core_left + ($chain + 0.5) * $core_width / ($chains - 1)}]
  place_run south [lindex $vertical_layers end] [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $target
}
set last [expr {$chains - 1}]
place_run south [lindex $vertical_layers end] [list "scan_in\[$last\]" "scan_out\[$last\]"] $centre

# every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}
