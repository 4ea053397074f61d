source $::env(FLOW_DIR)/util.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set db [ord::get_db]

# core size from cell and macro area
# each plain flop counts at its scan twin's area, so the core is sized for the netlist that is placed
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set rows [expr {int(ceil(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, derived core %.2f x %.2f um (%d rows, %d sites)" \
  $cell_area $macro_area $core_width $core_height $rows $sites]

# the outline is fixed at RTL freeze; later netlists are placed in it
if {$::env(CORE_ROWS) ne ""} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
  puts [format "floorplan: fixed core %.2f x %.2f um (%d rows, %d sites), starting utilization %.1f%%" \
    $core_width $core_height $rows $sites [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set margin $::env(CORE_MARGIN)

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(TRACKS_TCL)

# macro rows
# pending macro i stands over payload macro i, lanes pair up across a shared pin channel
# (even lanes face east) and pairs abut back to back. Lane 8 shares its channel with the log
# macro at the east end of the pending row (LOG_PLACE row), or stands at the east core edge
# facing west across a channel of its own, with the log macro in the middle band (LOG_PLACE band).
set pending {}
set payload {}
set log {}
foreach inst [block_macros] {
  set master [[$inst getMaster] getName]
  set lane [macro_lane $inst]
  if {$master eq $::env(PENDING_MACRO) && $lane >= 0} {
    dict set pending $lane $inst
  } elseif {$master eq $::env(PAYLOAD_MACRO) && $lane >= 0} {
    dict set payload $lane $inst
  } elseif {$master eq $::env(LOG_MACRO)} {
    lappend log $inst
  } else {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
set lanes $::env(LANES)
if {[dict size $pending] != $lanes || [dict size $payload] != $lanes || [llength $log] != 1} {
  error "expected $lanes pending, $lanes payload and one log macro, found [dict size $pending], [dict size $payload] and [llength $log]"
}
set log [lindex $log 0]

set lane_width [microns [[[dict get $pending 0] getMaster] getWidth]]
set pending_height [microns [[[dict get $pending 0] getMaster] getHeight]]
set log_width [microns [[$log getMaster] getWidth]]
set channel $::env(MACRO_CHANNEL)
set pairs [expr {($lanes + 1) / 2}]
set log_place $::env(LOG_PLACE)
if {$log_place eq "row"} {
  set span [expr {$pairs * (2 * $lane_width + $channel) - $lane_width + $log_width}]
} elseif {$log_place eq "band"} {
  set span [expr {$lanes * $lane_width + $pairs * $channel}]
} else {
  error "LOG_PLACE is $log_place, not row or band"
}
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set row_left [expr {$core_right - $::env(MACRO_EAST_GAP) - $span}]
set row_left [expr {$core_left + round(($row_left - $core_left) / $site_width) * $site_width}]
if {$row_left < $core_left + $::env(MACRO_WEST_MIN)} {
  error [format "macro rows need %.2f um, the core is %.2f um wide" $span $core_width]
}

set pending_y [expr {$core_top - $pending_height}]
set pending_y [expr {$core_bottom + floor(($pending_y - $core_bottom) / $row_height) * $row_height}]
set payload_y $core_bottom
set x $row_left
set last_lane [expr {$lanes - 1}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set faces_east [expr {$lane % 2 == 0}]
  if {$log_place eq "band" && $lane == $last_lane && $faces_east} {
    set x [expr {$core_right - $lane_width}]
    set faces_east 0
  }
  if {$faces_east} {
    set pending_orient MY
    set payload_orient R180
  } else {
    set pending_orient R0
    set payload_orient MX
  }
  place_macro -macro_name [[dict get $pending $lane] getName] -location [list $x $pending_y] -orientation $pending_orient
  place_macro -macro_name [[dict get $payload $lane] getName] -location [list $x $payload_y] -orientation $payload_orient
  if {$faces_east} {
    set x [expr {$x + $lane_width + $channel}]
  } else {
    set x [expr {$x + $lane_width}]
  }
}

# The log macro in the band stands at the east core edge with its pins facing west, its foot one
# halo pair above the payload row, which leaves the east edge above it to the result port.
set log_height [microns [[$log getMaster] getHeight]]
if {$log_place eq "row"} {
  set log_y [expr {$core_bottom + floor(($core_top - $log_height - $core_bottom) / $row_height) * $row_height}]
} else {
  set payload_height [microns [[[dict get $payload 0] getMaster] getHeight]]
  set x [expr {$core_right - $log_width}]
  set log_y [expr {$payload_y + $payload_height + 2 * $::env(MACRO_HALO)}]
  set log_y [expr {$core_bottom + ceil(($log_y - $core_bottom) / $row_height) * $row_height}]
  if {$log_y + $log_height + 2 * $::env(MACRO_HALO) > $pending_y} {
    error [format "the log macro needs %.2f um of the middle band, which is %.2f um tall" \
      [expr {$log_height + 4 * $::env(MACRO_HALO)}] [expr {$pending_y - $payload_y - $payload_height}]]
  }
}
place_macro -macro_name [$log getName] -location [list $x $log_y] -orientation R0
foreach inst [block_macros] {
  $inst setPlacementStatus FIRM
}
check_macros

# rows and taps
# rows keep a halo from every macro edge, and each pin channel keeps a row piece long enough for taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# pins
source $::env(FLOW_DIR)/pins.tcl

write_stage 1_floorplan
