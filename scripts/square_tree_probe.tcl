source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/clocks.tcl

set summary [open $::env(PROBE_REPORT) w]
proc say {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

read_db $::env(PROBE_DB)
set hold_corner 1
set clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]

# parasitics as the tree's reports take them: the placement estimate with clock wires on M5, or a SPEF
set estimated [expr {![info exists ::env(PROBE_SPEF)]}]
if {$estimated} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(PROBE_SPEF)
}
read_constraints

proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc drives_macro {inst} {
  set net [[buffer_output $inst] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc input_arrival {inst scene} {
  set pin [expr {[is_gate $inst] ? "CLK" : [[[buffer_input $inst] getMTerm] getName]}]
  return [pin_arrival [get_pins [$inst getName]/$pin] $scene]
}

# the tree from a clock port, through buffers and clock gates; stages keyed by instance
# {level gates parent}, sinks as {iterm level gates parent}
proc walk_tree {port} {
  set stages {}
  set sinks {}
  set front [list [list [[$::block findBTerm $port] getNet] 0 0 ""]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net level gates parent
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
          set buffer_level [expr {$level + [is_buffer $inst]}]
          set gate_count [expr {$gates + [is_gate $inst]}]
          dict set stages $inst [list $buffer_level $gate_count $parent]
          set output [[buffer_output $inst] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output $buffer_level $gate_count $inst]
          }
        } elseif {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
          lappend sinks [list $iterm $level $gates $parent]
        }
      }
    }
    set front $next
  }
  return [list $stages $sinks]
}

set tree_stages {}
foreach port {clk_core clk_reg} {
  lassign [walk_tree $port] stages sinks
  set box [[[$block findBTerm $port] getBPins] getBBox]
  set root_x [microns [$box xMin]]
  set root_y [microns [$box yMin]]

  # registers alone: clock gates and macros are no sinks of the tree's balance
  set flops {}
  foreach sink $sinks {
    set inst [[lindex $sink 0] getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend flops $sink
    }
  }
  set xs {}
  set ys {}
  foreach sink $flops {
    lassign [[lindex $sink 0] getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  set far 0.0
  foreach x $xs y $ys {
    set far [expr {max($far, abs($x - $root_x) + abs($y - $root_y))}]
  }
  say [format "%s: root at %.1f, %.1f um; %d registers in x %.1f to %.1f, y %.1f to %.1f, centroid %.1f, %.1f; farthest %.1f um from the root" \
    $port $root_x $root_y [llength $flops] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $far]

  # buffers by level, the wire that each level drives, and the tap buffers at the macro gates
  set levels {}
  dict for {inst stage} $stages {
    lassign $stage level gates
    set name [$inst getName]
    set kind [expr {[is_gate $inst] ? ([drives_macro $inst] ? "macro gate" : "gate") : [string match clkbuf_macro_* $name] ? "macro buffer" : "tree"}]
    set master [string map {_ASAP7_75t_R "" _ASAP7_75t_SL "" _ASAP7_75t_L ""} [[$inst getMaster] getName]]
    set net [[buffer_output $inst] getNet]
    dict update levels $level entry {
      dict incr entry $kind
      if {$kind eq "tree"} {
        dict incr entry $master
        if {![dict exists $entry wire]} {
          dict set entry wire 0.0
          dict set entry fanout 0
        }
        dict set entry wire [expr {[dict get $entry wire] + [hpwl $net]}]
        dict incr entry fanout [expr {[llength [$net getITerms]] - 1}]
      }
    }
  }
  say "$port: tree buffers by level (wire is the HPWL of the nets they drive, in um)"
  foreach level [lsort -integer [dict keys $levels]] {
    set entry [dict get $levels $level]
    set trees [expr {[dict exists $entry tree] ? [dict get $entry tree] : 0}]
    set masters {}
    foreach master {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24} {
      if {[dict exists $entry $master]} {
        lappend masters "$master [dict get $entry $master]"
      }
    }
    set wire [expr {[dict exists $entry wire] ? [dict get $entry wire] : 0.0}]
    set fanout [expr {$trees ? [dict get $entry fanout] / double($trees) : 0.0}]
    set others {}
    foreach kind {gate {macro buffer} {macro gate}} {
      if {[dict exists $entry $kind]} {
        lappend others "[dict get $entry $kind] $kind"
      }
    }
    say [format "  level %d: %4d buffers (%s), wire %8.1f, fanout %5.1f %s" $level $trees [join $masters ", "] $wire $fanout [join $others ", "]]
  }

  # registers by the number of buffers and gates above them, with their mean arrival
  set depths {}
  foreach sink $flops {
    lassign $sink iterm level gates
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict lappend depths "$level buffers, $gates gates" [pin_arrival $pin slow]
  }
  say "$port: registers by depth, mean arrival at SS"
  foreach depth [lsort [dict keys $depths]] {
    set arrivals [dict get $depths $depth]
    say [format "  %-20s %5d  %6.1f ps" $depth [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }

  # the latest register at SS and its path from the root
  set latest ""
  set latest_arrival -1.0
  foreach sink $flops {
    set iterm [lindex $sink 0]
    set arrival [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
    if {$arrival > $latest_arrival} {
      set latest $sink
      set latest_arrival $arrival
    }
  }
  lassign $latest iterm level gates parent
  set path {}
  while {$parent ne ""} {
    set path [linsert $path 0 $parent]
    set parent [lindex [dict get $stages $parent] 2]
  }
  say [format "%s: latest register %s at %.1f ps at SS, %d buffers and %d gates from the root" $port \
    [[$iterm getInst] getName] $latest_arrival $level $gates]
  set previous 0.0
  foreach inst $path {
    set arrival [input_arrival $inst slow]
    set net [[buffer_output $inst] getNet]
    lassign [$inst getLocation] x y
    say [format "  %-44s %-22s at %6.1f, %6.1f um, input %6.1f ps (+%5.1f), drives %3d pins over %6.1f um" \
      [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $arrival [expr {$arrival - $previous}] \
      [expr {[llength [$net getITerms]] - 1}] [hpwl $net]]
    set previous $arrival
  }
  say [format "  %-44s %-22s input %6.1f ps (+%5.1f)" [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] \
    $latest_arrival [expr {$latest_arrival - $previous}]]

  # each clock gate's branch, with the macro gates left out: arrival at the gate, and the spread and
  # delay of the branch below it to its registers
  set branches {}
  foreach sink $flops {
    lassign $sink iterm level gates parent
    while {$parent ne "" && ![is_gate $parent]} {
      set parent [lindex [dict get $stages $parent] 2]
    }
    if {$parent ne ""} {
      lassign [$iterm getAvgXY] found x y
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict lappend branches $parent [list [pin_arrival $pin slow] [microns $x] [microns $y]]
    }
  }
  set rows {}
  dict for {gate members} $branches {
    set input [input_arrival $gate slow]
    set arrivals [lmap member $members {lindex $member 0}]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    lassign [$gate getLocation] x y
    set span [expr {max([tcl::mathfunc::max {*}$xs], [microns $x]) - min([tcl::mathfunc::min {*}$xs], [microns $x]) + \
      max([tcl::mathfunc::max {*}$ys], [microns $y]) - min([tcl::mathfunc::min {*}$ys], [microns $y])}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    lappend rows [list [$gate getName] $input [llength $members] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      $latest [expr {$latest - $input}] $span [microns $x] [microns $y] [lindex [dict get $stages $gate] 0]]
  }
  say "$port: [llength $rows] clock gates with registers; the ten whose branch below the gate is longest"
  foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 9] {
    say [format "  %-56s at %5.1f, %5.1f um, level %d, input %6.1f ps, %4d registers, mean %6.1f, latest %6.1f (+%5.1f), spread %5.1f um" \
      [lindex $row 0] [lindex $row 7] [lindex $row 8] [lindex $row 9] [lindex $row 1] [lindex $row 2] [lindex $row 3] \
      [lindex $row 4] [lindex $row 5] [lindex $row 6]]
  }
  if {[llength $rows]} {
    set inputs [lmap row $rows {lindex $row 1}]
    set belows [lmap row $rows {lindex $row 5}]
    say [format "%s: gate inputs at SS %.1f to %.1f ps, branches below the gates %.1f to %.1f ps, mean %.1f" $port \
      [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs] [tcl::mathfunc::min {*}$belows] \
      [tcl::mathfunc::max {*}$belows] [expr {[tcl::mathop::+ {*}$belows] / [llength $belows]}]]
  }

  # mean arrival at the inputs of each level's tree buffers
  set inputs {}
  dict for {inst stage} $stages {
    if {[is_buffer $inst] && ![string match clkbuf_macro_* [$inst getName]]} {
      dict lappend inputs [lindex $stage 0] [input_arrival $inst slow]
    }
  }
  foreach level [lsort -integer [dict keys $inputs]] {
    set arrivals [dict get $inputs $level]
    say [format "  level %d buffers: input at SS %6.1f to %6.1f ps, mean %6.1f" $level [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  dict set tree_stages $port $stages
}

# the macro taps: the tree net each hangs on, its level and load
say "macro taps: tap, tree net, level of its driver, driver, pins on the net, arrival at the tap input at SS"
set stages [dict get $tree_stages clk_core]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_tap_* [$inst getName]]} {
    continue
  }
  set net [[buffer_input $inst] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set level [expr {$driver ne "" && [dict exists $stages $driver] ? [lindex [dict get $stages $driver] 0] : 0}]
  dict incr taps $level
  say [format "  %-58s %-24s level %d %-20s %3d pins %6.1f ps" [$inst getName] [$net getName] $level \
    [expr {$driver eq "" ? "port" : [[$driver getMaster] getName]}] [expr {[llength [$net getITerms]] - 1}] \
    [input_arrival $inst slow]]
}
dict for {level count} $taps {
  say "macro taps on nets driven from level $level: $count"
}

# the registers' mean arrival with the taps, then with the taps taken off their nets in memory
proc register_arrivals {scene} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_property $pin instance]]
    if {[get_property $cell is_clock_gate] || [[[ord::get_db] findMaster [get_name $cell]] isBlock]} {
      continue
    }
    set arrival [pin_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
if {$estimated} {
  foreach scene {slow fast} {
    lassign [register_arrivals $scene] mean low high
    say [format "clk_core registers at %s with the taps: mean %.1f, %.1f to %.1f ps" $scene $mean $low $high]
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_macro_tap_* [$inst getName]]} {
      [buffer_input $inst] disconnect
    }
  }
  estimate_parasitics -placement
  foreach scene {slow fast} {
    lassign [register_arrivals $scene] mean low high
    say [format "clk_core registers at %s without the taps: mean %.1f, %.1f to %.1f ps" $scene $mean $low $high]
  }
}
close $summary
