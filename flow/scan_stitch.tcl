set block [ord::get_db_block]

# driver of a net: an instance pin or an input port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return ""
}

# input of a buffer, inverter or clock gate that the signal passes through
proc passed_input {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return ""
}

# source of a net through buffers, inverters and clock gates: a port name, or the driving
# instance
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    set input [passed_input $inst]
    if {$input eq ""} {
      return [list inst $inst]
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_of {inst} {
  set source [net_source [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] ne "port"} {
    error "clock of [$inst getName] does not come from a port"
  }
  return [lindex $source 1]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops and their clocks
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_of $inst]
  dict set domain [$inst getName] $clock
  lappend flops $inst
}

# flops that capture another clock's data, synchronizer first stages among them
# their data cone holds a flop of another clock, walked forward from the smaller clock's
# flops and backward from its data pins
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_sequential $master]}]
}

proc forward_cone {start_nets label} {
  global domain other_clock
  set queue $start_nets
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D" && [dict get $domain [$inst getName]] ne $label} {
          dict set other_clock [$inst getName] 1
        }
      } elseif {[is_combinational $inst]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
    }
  }
}

proc backward_reaches {net clock} {
  global domain
  if {$net eq "NULL"} {
    return 0
  }
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      if {[dict get $domain [$inst getName]] ne $clock} {
        return 1
      }
    } elseif {[is_combinational $inst]} {
      foreach input [$inst getITerms] {
        set next [$input getNet]
        if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return 0
}

set other_clock [dict create]
set members [dict create]
foreach inst $flops {
  dict lappend members [dict get $domain [$inst getName]] $inst
}
set largest ""
dict for {clock insts} $members {
  if {$largest eq "" || [llength $insts] > [llength [dict get $members $largest]]} {
    set largest $clock
  }
}
dict for {clock insts} $members {
  if {$clock eq $largest} {
    continue
  }
  set nets {}
  foreach inst $insts {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
    if {[backward_reaches [[$inst findITerm D] getNet] $clock]} {
      dict set other_clock [$inst getName] 1
    }
  }
  forward_cone $nets $clock
}

# an asynchronous port reaches its synchronizer through buffers alone; its other loads go
# through the test-mode bypass and are no crossings
foreach inst $flops {
  lassign [net_source [[$inst findITerm D] getNet]] kind object
  if {$kind eq "port" && $object in $::env(SCAN_ASYNC_PORTS)} {
    dict set other_clock [$inst getName] 1
  }
}

set chains $::env(SCAN_CHAINS)
set own_clock $::env(SCAN_OWN_CLOCK)
set own {}
set shared {}
set shared_clock ""
foreach inst $flops {
  set clock [dict get $domain [$inst getName]]
  if {$clock eq $own_clock} {
    lappend own $inst
  } elseif {$shared_clock eq "" || $clock eq $shared_clock} {
    set shared_clock $clock
    lappend shared $inst
  } else {
    error "flops on a third clock $clock, with $shared_clock and $own_clock"
  }
}
if {[llength $own] == 0} {
  error "no flop on $own_clock"
}

# snake order in an even number of columns, so that a chain starts and ends at the south edge
proc snake {insts columns} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set part [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    foreach item $part {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc column_count {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  # columns balance the climbs against the sideways steps between neighbours
  set columns [expr {sqrt([llength $insts] * $width / (3.0 * max($height, 1.0)))}]
  return [expr {max(2, 2 * int(round($columns / 2.0)))}]
}

# clock gate that a flop's clock passes, through buffers alone; empty for an ungated flop
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      return [$driver_inst getName]
    }
    set input [passed_input $driver_inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the flops behind one clock gate follow each other, at the place of the first of them, so that a
# shift path leaves a gated branch of the clock tree only at the group's ends
# Shift paths between branches of different gates share little of the tree and took most of the
# hold buffers of the scan chains.
proc group_by_gate {order} {
  set members {}
  foreach inst $order {
    dict lappend members [gate_of $inst] $inst
  }
  set grouped {}
  set placed {}
  foreach inst $order {
    set gate [gate_of $inst]
    if {$gate eq ""} {
      lappend grouped $inst
    } elseif {![dict exists $placed $gate]} {
      dict set placed $gate 1
      lappend grouped {*}[dict get $members $gate]
    }
  }
  return $grouped
}

# the other clock's flops go in vertical strips of equal count, one chain each, west to east
# like the scan ports, and the flops of SCAN_OWN_CLOCK form the last chain
set orders {}
set by_x [lsort -integer -index 1 [lmap inst $shared {list $inst {*}[centre $inst]}]]
set strips [expr {$chains - 1}]
set count [llength $by_x]
for {set strip 0} {$strip < $strips} {incr strip} {
  set part {}
  foreach item [lrange $by_x [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]] {
    lappend part [lindex $item 0]
  }
  lappend orders [group_by_gate [snake $part [column_count $part]]]
}
lappend orders [group_by_gate [snake $own [column_count $own]]]

# no chain ends on a flop that captures another clock's data: the last other flop moves to the end
set ends_fixed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  if {[dict exists $other_clock [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![dict exists $other_clock [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only flops that capture another clock"
    }
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
    lset orders $chain $order
    incr ends_fixed
  }
}

# a port's net, made when the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# an output port loses its old driver, which goes with its tie cell when nothing else reads them
proc free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      break
    }
    set input [passed_input $driver]
    if {$input eq "" && ![string match TIE* [[$driver getMaster] getName]]} {
      break
    }
    set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# names as the netlist writes them, without the database's escapes
proc json_string {text} {
  regsub -all {\\(.)} $text {\1} text
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

file mkdir $::env(FLOW_BUILD)/scan_chains
set total_length 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
    error "chain $chain has [llength $order] flops, over $::env(SCAN_MAX_LENGTH)"
  }
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set previous [port_net $in_port]
  set length 0
  set last_point [centre [lindex $order 0]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set point [centre $inst]
    incr length [expr {abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }
  free_output $out_port
  [$block findBTerm $out_port] connect $previous
  set total_length [expr {$total_length + [microns $length]}]

  set clock [dict get $domain [[lindex $order 0] getName]]
  set entries {}
  foreach inst $order {
    set name [$inst getName]
    lappend entries [format {    {"instance": %s, "cell": %s, "inverting": true, "captures_other_clock": %s}} \
      [json_string $name] [json_string [[$inst getMaster] getName]] \
      [expr {[dict exists $other_clock $name] ? "true" : "false"}]]
  }
  set file [open $::env(FLOW_BUILD)/scan_chains/chain_$chain.json w]
  puts $file "{"
  puts $file "  \"chain\": $chain,"
  puts $file "  \"clock\": [json_string $clock],"
  puts $file "  \"scan_in\": [json_string $in_port],"
  puts $file "  \"scan_out\": [json_string $out_port],"
  puts $file "  \"scan_enable\": \"scan_en\","
  puts $file "  \"length\": [llength $order],"
  puts $file "  \"inverting\": [expr {[llength $order] % 2 ? "true" : "false"}],"
  puts $file [format {  "wire_length_um": %.1f,} [microns $length]]
  puts $file "  \"flops\": \["
  puts $file [join $entries ",\n"]
  puts $file "  \]"
  puts $file "}"
  close $file
  puts [format "scan chain %2d: %4d flops on %s, %.0f um" $chain [llength $order] $clock [microns $length]]
}
puts [format "scan chains: %d flops, %d capture another clock, %d chain ends moved, %.0f um of chain" \
  [llength $flops] [dict size $other_clock] $ends_fixed $total_length]
