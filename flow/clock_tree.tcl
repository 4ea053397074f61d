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

# each macro clock pin is driven by a gate of its own, which stands at the pin and is the last stage
# of its branch; the gates' clock inputs come off the tree before it is built
set block [ord::get_db_block]
set db [ord::get_db]
set macro_gates {}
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
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || [[$gate getMaster] getName] ne $::env(CTS_MACRO_GATE)} {
      error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a $::env(CTS_MACRO_GATE)"
    }
    set clock_input [$gate findITerm CLK]
    set clock_net [$clock_input getNet]
    if {$clock_net eq "NULL"} {
      error "macro clock gate [$gate getName] has no clock"
    }
    if {[llength [$net getITerms]] != 2} {
      error "macro clock gate [$gate getName] drives more than [$inst getName]/[[$iterm getMTerm] getName]"
    }

    # beside the pin, outside the macro's halo
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set halo [dbu $::env(MACRO_HALO)]
    set width [[$gate getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $halo - $width}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED

    # the gates are held from resizing and removal, which also bars their reconnection here
    lappend macro_gates [list $gate [$clock_net getName] $inst [[$iterm getMTerm] getName]]
    $gate setDoNotTouch 0
    $clock_input disconnect
  }
}
if {[llength $macro_gates] == 0} {
  error "no macro clock pin found"
}
puts "macro clock gates: [llength $macro_gates] taken off the clock nets"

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

# capture gates at their registers
# Nothing else places a capture gate, and on the square global placement left the pending queue's
# 61 um from its 585 registers. The builder hangs these gates on the root net, so that branch set the
# depth of the whole tree.
set capture_gates 0
foreach inst [$block getInsts] {
  if {!$::env(CTS_CAPTURE_AT_REGISTERS) || ![string match *.u_capture_gate.u_icg [$inst getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[buffer_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "capture gate [$inst getName] clocks nothing"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  puts [format "capture gate %s: %d registers, at %.2f, %.2f um" [$inst getName] $count \
    [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
  incr capture_gates
}
if {$::env(CTS_CAPTURE_AT_REGISTERS) && $capture_gates == 0} {
  error "no capture gate found"
}
detailed_placement

# buffers alone, so that a macro can join the tree beside any leaf
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE) -no_inverters
report_cts

# register clock pins below a clock gate, through the buffers of its branch
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[buffer_output $gate] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_buffer $inst]} {
          lappend next [[buffer_output $inst] getNet]
        } else {
          lappend pins [get_pins [list [$inst getName]/[[$iterm getMTerm] getName]]]
        }
      }
    }
    set nets $next
  }
  return $pins
}
proc arrival_range {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [pin_arrival $pin slow]
  }
  list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]
}

set ::clock_tree_built 1
read_constraints

# each delay-line lane on one branch
# The builder can hang one gate of a lane on another branch than the rest, and that stage's paths to
# its neighbours then share only the root. Such a gate joins the net of its lane's stage-0 gate when
# the stage-0 registers, which take rsp_data from the port, keep their arrival and the gate's own
# registers stay within the spread of the tree.
estimate_parasitics -placement
set tree_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set cell [get_lib_cells -of_objects [get_property $pin instance]]
  if {![get_property $cell is_clock_gate] && ![[$db findMaster [get_name $cell]] isBlock]} {
    lappend tree_pins $pin
  }
}
lassign [arrival_range $tree_pins] tree_min tree_mean tree_max
puts [format "clk_core registers before the lanes are joined: %.1f to %.1f ps, mean %.1f" $tree_min $tree_max $tree_mean]
dict for {lane gates} $lanes {
  set first ""
  foreach gate $gates {
    if {[regexp {g_stage\\?\[0\\?\]} [$gate getName]]} {
      set first $gate
    }
  }
  if {$first eq ""} {
    error "delay line lane $lane has no stage-0 gate"
  }
  set target [[$first findITerm CLK] getNet]
  set first_pins [gated_clock_pins $first]
  foreach gate $gates {
    set input [$gate findITerm CLK]
    set source [$input getNet]
    if {$source eq $target} {
      continue
    }
    set before [lindex [arrival_range $first_pins] 1]
    set own_pins [gated_clock_pins $gate]
    lassign [arrival_range $own_pins] own_min own_mean own_max
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $input disconnect
    $input connect $target
    estimate_parasitics -placement
    set after [lindex [arrival_range $first_pins] 1]
    lassign [arrival_range $own_pins] moved_min moved_mean moved_max
    set kept [expr {abs($after - $before) <= $::env(CTS_LANE_TOLERANCE) && $moved_min >= $tree_min &&
      $moved_max <= $tree_max}]
    if {!$kept} {
      $input disconnect
      $input connect $source
      estimate_parasitics -placement
    }
    $gate setDoNotTouch $held
    puts [format "delay line lane %d: %s from %s to %s: stage 0 %.1f to %.1f ps, own %.1f-%.1f to %.1f-%.1f ps, %s" \
      $lane [$gate getName] [$source getName] [$target getName] $before $after $own_min $own_max \
      $moved_min $moved_max [expr {$kept ? "joined" : "left"}]]
  }
}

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

# each macro clock gate goes on a buffer of its own, beside its clock input
set macro_buffers {}
foreach item $macro_gates {
  lassign $item gate net_name inst pin_name
  set parents {}
  set level 0
  foreach nets [tree_levels [$block findNet $net_name]] {
    foreach parent $nets {
      if {[string match clknet_macro_* [$parent getName]]} {
        continue
      }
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
  lassign [$gate getLocation] x y

  # the nearest nets of each level of the tree, by their driver
  set ranked {}
  dict for {parent location} $parents {
    lassign $location level driver_x driver_y
    dict lappend ranked $level [list $parent [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
  }
  set candidates {}
  dict for {level nets} $ranked {
    foreach ranked_net [lrange [lsort -integer -index 1 $nets] 0 $::env(CTS_MACRO_CANDIDATES)-1] {
      lappend candidates [lindex $ranked_net 0]
    }
  }

  # named by the macro pin, since a register file has two gated clocks
  set name [string map {. _ / _ [ _ ] _} [$inst getName]]_$pin_name
  set master [$db findMaster [lindex $::env(CTS_MACRO_BUFFERS) 0]]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
  set output [odb::dbNet_create $block clknet_macro_$name]
  $output setSigType CLOCK
  [buffer_output $buffer] connect $output
  [$gate findITerm CLK] connect $output
  $gate setDoNotTouch 1

  # a small tap beside the driver of the chosen net carries the long wire to the gate, so that
  # the tree's inner nets see one small input and their other sinks keep their arrival
  set tap [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_MACRO_TAP_BUFFERS) 0]] clkbuf_macro_tap_$name]
  set tap_net [odb::dbNet_create $block clknet_macro_tap_$name]
  $tap_net setSigType CLOCK
  [buffer_input $tap] connect [lindex $candidates 0]
  [buffer_output $tap] connect $tap_net
  [buffer_input $buffer] connect $tap_net
  $tap setLocation {*}[tap_location [lindex $candidates 0]]
  $tap setPlacementStatus PLACED

  # on the gate's side away from the macro
  if {$x < [[$inst getBBox] xMin]} {
    set x [expr {$x - [$master getWidth]}]
  } else {
    set x [expr {$x + [[$gate getMaster] getWidth]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $tap $gate $inst $pin_name $candidates]
}
global_connect
detailed_placement

# of the nearest nets and the buffer sizes, each gate takes the pair whose arrival at its macro pin at
# the slow corner lies nearest CTS_MACRO_ADVANCE ahead of the mean of the registers, among those whose
# slew stays within CTS_MACRO_MAX_SLEW at the macro pin and CTS_MACRO_GATE_MAX_SLEW at the gate's
# clock input, and whose inputs on that clock keep CTS_MACRO_HOLD_SLACK of hold
# Hold is taken from each launch register's own arrival at the fast corner. An advance over the mean
# of the registers missed pending lane 5, whose launch registers run early.
# The macros need 50 ps of hold on every input and have over 170 ps of setup slack in both
# directions, so an early macro clock takes the place of most hold buffers on their inputs. The gate
# is in the branch, so its clock input is tapped that much earlier again.
proc gate_on_buffer {gate buffer tap on} {
  set clock_input [$gate findITerm CLK]
  set net [expr {$on ? [[buffer_output $buffer] getNet] : [[buffer_output $tap] getNet]}]
  if {[$clock_input getNet] eq $net} {
    return
  }
  $gate setDoNotTouch 0
  $clock_input disconnect
  $clock_input connect $net
  $gate setDoNotTouch 1
  if {$on} {
    [buffer_input $buffer] connect [[buffer_output $tap] getNet]
  } else {
    [buffer_input $buffer] disconnect
  }
}

proc macro_trial {parent tap_master master {best {}}} {
  upvar 1 input input tap tap buffer buffer gate gate macro_pin macro_pin gate_pin gate_pin target target \
    macro_inputs macro_inputs
  if {[$input getNet] ne $parent} {
    $input disconnect
    $input connect $parent
    $tap setLocation {*}[tap_location $parent]
  }
  replace_cell [$tap getName] $tap_master
  gate_on_buffer $gate $buffer $tap [expr {$master ne "none"}]
  if {$master ne "none"} {
    replace_cell [$buffer getName] $master
  }
  set arrival [pin_arrival $macro_pin slow]
  set over [expr {max(0.0, [get_property $macro_pin slew_max] - $::env(CTS_MACRO_MAX_SLEW)) +
    max(0.0, [get_property $gate_pin slew_max] - $::env(CTS_MACRO_GATE_MAX_SLEW))}]
  set gap [expr {abs($arrival - $target)}]

  # hold only for a trial that can still win, since it takes most of the time
  if {[llength $best] && $over >= [lindex $best 5] && $gap >= [lindex $best 3]} {
    return [list $parent $tap_master $master $gap $arrival $over ""]
  }
  set hold [get_property [lindex [find_timing_paths -to $macro_inputs -path_delay min -group_path_count 1] 0] slack]
  set over [expr {$over + max(0.0, $::env(CTS_MACRO_HOLD_SLACK) - $hold)}]
  return [list $parent $tap_master $master $gap $arrival $over $hold]
}
proc better {trial best} {
  expr {[llength $best] == 0 || [lindex $trial 5] < [lindex $best 5] ||
    ([lindex $trial 5] == [lindex $best 5] && [lindex $trial 3] < [lindex $best 3])}
}

estimate_parasitics -placement
set macro_report [open $reports/6_macro_clocks.rpt w]
proc macro_clock_line {line} {
  puts $line
  puts $::macro_report $line
}
macro_clock_line [format "%-44s %-22s %-14s %-16s %8s %8s %8s %8s %8s %8s %8s %8s" macro_pin parent tap buffer \
  gate_ps pin_ps delay_ps target gate_slew pin_slew ff_lead hold]

# a macro's inputs on one of its clock pins, by the pin's check arcs, and the earliest register that
# launches into them at the fast corner
proc clock_pin_inputs {inst clock_pin} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [list [$inst getName]]] -filter "direction == input"] {
    if {[llength [get_timing_edges -from $clock_pin -to $pin]]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 0} {
    error "[get_full_name $clock_pin] checks no input"
  }
  return $inputs
}
proc earliest_launch {inputs} {
  set earliest ""
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_clock]} {
      set arrival [pin_arrival $start fast early]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$earliest eq ""} {
    error "no register launches into [get_full_name [lindex $inputs 0]]"
  }
  return $earliest
}

foreach item $macro_buffers {
  lassign $item buffer tap gate inst pin_name candidates
  set macro_pin [get_pins [$inst getName]/$pin_name]
  set gate_pin [get_pins [$gate getName]/CLK]
  set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
  set target [expr {[mean_clock_arrival $clock slow] - $::env(CTS_MACRO_ADVANCE)}]
  set macro_inputs [clock_pin_inputs $inst $macro_pin]
  set input [buffer_input $tap]

  # each candidate net first with the middle tap and the smallest buffer, then the nearest few with
  # every size
  # Every gate keeps a buffer beside it. Without one, the tap drove the gate over the whole distance
  # and the choice went to deep nets, whose other registers the tap then delayed.
  set middle [lindex $::env(CTS_MACRO_TAP_BUFFERS) [expr {[llength $::env(CTS_MACRO_TAP_BUFFERS)] / 2}]]
  set first {}
  foreach parent $candidates {
    lappend first [macro_trial $parent $middle [lindex $::env(CTS_MACRO_BUFFERS) 0]]
  }
  set best {}
  foreach kept [lrange [lsort -real -index 3 [lsort -real -index 5 $first]] 0 $::env(CTS_MACRO_KEEP)-1] {
    set parent [lindex $kept 0]
    foreach tap_master $::env(CTS_MACRO_TAP_BUFFERS) {
      foreach master $::env(CTS_MACRO_BUFFERS) {
        set trial [macro_trial $parent $tap_master $master $best]
        if {[better $trial $best]} {
          set best $trial
        }
      }
    }
  }
  lassign $best parent tap_master master gap arrival over hold
  $input disconnect
  $input connect $parent
  $tap setLocation {*}[tap_location $parent]
  replace_cell [$tap getName] $tap_master
  gate_on_buffer $gate $buffer $tap [expr {$master ne "none"}]
  if {$master ne "none"} {
    replace_cell [$buffer getName] $master
  } else {
    set unused [[buffer_output $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $unused
  }
  set gate_arrival [pin_arrival $gate_pin slow]
  set advance [expr {[earliest_launch $macro_inputs] - [pin_arrival $macro_pin fast late]}]
  macro_clock_line [format "%-44s %-22s %-14s %-16s %8.1f %8.1f %8.1f %+8.1f %8.1f %8.1f %8.1f %8.1f" \
    [$inst getName]/$pin_name [$parent getName] [string map {_ASAP7_75t_R ""} $tap_master] \
    [string map {_ASAP7_75t_R ""} $master] $gate_arrival $arrival [expr {$arrival - $gate_arrival}] \
    [expr {$arrival - $target}] [get_property $gate_pin slew_max] [get_property $macro_pin slew_max] $advance $hold]
}
close $macro_report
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
