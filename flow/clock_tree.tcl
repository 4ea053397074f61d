source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/clocks.tcl

read_db $::env(FLOW_BUILD)/5_detail_place.odb
set hold_corner 1
source $::env(FLOW_DIR)/timing.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# clock wires are priced at M5, which the tree is routed on, since the platform's estimate is nearly
# three times M5's resistance
set_wire_rc -clock -layer M5

# macro clock pins come off their nets before the tree is built
# a macro's 50 fF on a register leaf would break the clock slew limit there
set block [ord::get_db_block]
set db [ord::get_db]
set macro_clocks {}
foreach inst [block_macros] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} {
      continue
    }
    dict lappend macro_clocks [$net getName] $iterm
    $iterm disconnect
  }
}
if {[dict size $macro_clocks] == 0} {
  error "no macro clock pin found"
}

# the clock gates of one lane of the response delay line stand together
# Each stage of a lane has a gate of its own, and every bit of a stage feeds the same bit of the
# next directly, so the skew between the five gates' branches sets the hold repair of 2,304 short
# paths. Gates that stand together share their parent buffer, and the part of the tree they share
# carries no on-chip variation between them.
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_rsp_ingress\.g_stage\\?\[\d+\\?\]\.g_lane\\?\[(\d+)\\?\]\.u_clock_gate\.u_icg$} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  }
}
if {[dict size $lanes] == 0} {
  error "no clock gate of the response delay line"
}
dict for {lane gates} $lanes {
  set x 0
  set y 0
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set x [expr {$x / [llength $gates]}]
  set y [expr {$y / [llength $gates]}]
  foreach gate $gates {
    $gate setLocation $x $y
  }
  puts [format "delay line lane %d: %d clock gates at %.2f, %.2f um" $lane [llength $gates] [microns $x] [microns $y]]
}
detailed_placement

# buffers alone, so that a macro can join the tree beside any leaf
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) -no_inverters
report_cts

# spare flops and clock gates are held from here on, like the other spares since their insertion;
# the tree builder needs them free
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "spares: $held flops and clock gates held"

# beside the driver of a net
proc tap_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      return [list [expr {$x + [[$driver getMaster] getWidth]}] $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "net [$net getName] has no driver"
}

# each macro goes on a buffer of its own, in front of its clock pins
set macro_buffers {}
dict for {net_name iterms} $macro_clocks {
  set parents {}
  set level 0
  foreach nets [tree_levels [$block findNet $net_name]] {
    foreach parent $nets {
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set parents $parent [list $level {*}[[$iterm getInst] getLocation]]
        }
      }
    }
    incr level
  }
  if {[dict size $parents] == 0} {
    error "clock net $net_name has no leaf buffer"
  }
  set by_macro {}
  foreach iterm $iterms {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  dict for {inst pins} $by_macro {
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    # the nearest nets of each level of the tree, by their driver
    set ranked {}
    dict for {parent location} $parents {
      lassign $location level driver_x driver_y
      dict lappend ranked $level [list $parent [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    }
    set candidates {}
    dict for {level nets} $ranked {
      foreach item [lrange [lsort -integer -index 1 $nets] 0 $::env(CTS_MACRO_CANDIDATES)-1] {
        lappend candidates [lindex $item 0]
      }
    }

    set name [string map {. _ / _ [ _ ] _} [$inst getName]]
    set master [$db findMaster [lindex $::env(CTS_MACRO_BUFFERS) 0]]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
    set output [odb::dbNet_create $block clknet_macro_$name]
    $output setSigType CLOCK
    [buffer_output $buffer] connect $output
    foreach iterm $pins {
      $iterm connect $output
    }

    # a small tap beside the driver of the chosen net carries the long wire to the macro, so that
    # the tree's inner nets see one small input and their other sinks keep their arrival
    set tap [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_MACRO_TAP_BUFFERS) 0]] clkbuf_macro_tap_$name]
    set tap_net [odb::dbNet_create $block clknet_macro_tap_$name]
    $tap_net setSigType CLOCK
    [buffer_input $tap] connect [lindex $candidates 0]
    [buffer_output $tap] connect $tap_net
    [buffer_input $buffer] connect $tap_net
    $tap setLocation {*}[tap_location [lindex $candidates 0]]
    $tap setPlacementStatus PLACED

    # outside the macro's halo
    set box [$inst getBBox]
    set halo [dbu $::env(MACRO_HALO)]
    if {$x <= [$box xMin]} {
      set x [expr {[$box xMin] - $halo - [$master getWidth]}]
    } elseif {$x >= [$box xMax]} {
      set x [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $buffer $tap $inst $candidates]
  }
}
global_connect
detailed_placement

# of the nearest nets and the buffer sizes, each macro takes the pair whose arrival at the slow corner
# lies nearest CTS_MACRO_ADVANCE ahead of the mean of the registers, among those whose slew at the
# macro's clock pins stays within CTS_MACRO_MAX_SLEW
# The macros need 50 ps of hold on every input and have over 170 ps of setup slack in both
# directions, so an early macro clock takes the place of most hold buffers on their inputs.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach item $macro_buffers {
  lassign $item buffer tap inst candidates
  set loads [buffer_loads $buffer]
  set clock [get_name [lindex [get_property [lindex $loads 0] clocks] 0]]
  set target [expr {[mean_clock_arrival $clock slow] - $::env(CTS_MACRO_ADVANCE)}]
  set input [buffer_input $tap]
  set best {}
  foreach parent $candidates {
    $input disconnect
    $input connect $parent
    $tap setLocation {*}[tap_location $parent]
    foreach tap_master $::env(CTS_MACRO_TAP_BUFFERS) {
      replace_cell [$tap getName] $tap_master
      foreach master $::env(CTS_MACRO_BUFFERS) {
        replace_cell [$buffer getName] $master
        set arrival [pin_arrival [lindex $loads 0] slow]
        set gap [expr {abs($arrival - $target)}]
        set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        set over [expr {max(0.0, $slew - $::env(CTS_MACRO_MAX_SLEW))}]
        if {[llength $best] == 0 || $over < [lindex $best 5] || ($over == [lindex $best 5] && $gap < [lindex $best 3])} {
          set best [list $parent $tap_master $master $gap $arrival $over $slew]
        }
      }
    }
  }
  lassign $best parent tap_master master gap arrival over slew
  $input disconnect
  $input connect $parent
  $tap setLocation {*}[tap_location $parent]
  replace_cell [$tap getName] $tap_master
  replace_cell [$buffer getName] $master
  puts [format "macro clock: %s on %s and %s from %s, %.1f ps at the slow corner, %+.1f ps from the target, %.0f ps ahead of the mean of %s, slew %.1f ps" \
    [$inst getName] $tap_master $master [$parent getName] $arrival [expr {$arrival - $target}] $::env(CTS_MACRO_ADVANCE) $clock $slew]
}
detailed_placement

# port budgets follow the tree
read_constraints
estimate_parasitics -placement
report_clock_tree $reports/6_clock_tree.rpt

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_stage_timing 6
report_design_area
report_clock_tree $reports/6_clock_tree_repaired.rpt

write_stage 6_clock_tree
