source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set view $::env(HANDOFF_VIEW)
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc open_view {path} {
  if {![file isfile $path]} {
    error "no view $path"
  }
  return [open $path]
}

# names without the database's escapes, as the views write them
proc plain {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

proc um {value} {
  return [format %.3f [microns $value]]
}

# the block's ports, each with its direction and use
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [plain [$bterm getName]] [list [$bterm getIoType] [$bterm getSigType]]
}

# inputs that no cell reads
proc unread_inputs {} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend names [plain [$bterm getName]]
    }
  }
  return $names
}

# abstract LEF: the outline, every port with its direction, use, layers and shapes,
# and obstructions on every routing layer up to the top supply pins
proc check_lef {} {
  set file [open_view $::view]
  set macros {}
  set size ""
  set pins {}
  set pin ""
  set layer ""
  set obstruction 0
  set obstructed {}
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        lappend macros [lindex $words 1]
      }
      SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        if {[dict exists $pins $pin]} {
          fault "pin $pin is written twice"
        }
        dict set pins $pin {direction "" use "" shapes {}}
      }
      DIRECTION - USE {
        if {$pin ne ""} {
          dict set pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
        }
      }
      OBS {
        set obstruction 1
        set pin ""
      }
      LAYER {
        set layer [lindex $words 1]
        if {$obstruction} {
          dict set obstructed $layer 1
        }
      }
      RECT {
        if {$pin ne ""} {
          set box [list $layer {*}[lmap value [lrange $words 1 4] {format %.3f $value}]]
          dict with pins $pin {
            lappend shapes $box
          }
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        } elseif {$obstruction && [llength $words] == 1} {
          set obstruction 0
        }
      }
    }
  }
  close $file

  if {$macros ne [list $::env(DESIGN)]} {
    fault "the LEF holds the macros {$macros}, not $::env(DESIGN) alone"
  }
  set die [$::block getDieArea]
  set outline [list [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
  if {[lmap value $size {format %.3f $value}] ne $outline} {
    fault "the LEF's size is {$size}, the die {$outline}"
  }

  set uses {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND}
  set top_level 0
  dict for {name port} $::ports {
    if {![dict exists $pins $name]} {
      fault "port $name is missing from the LEF"
      continue
    }
    lassign $port direction use
    set lef [dict get $pins $name]
    if {[dict get $lef direction] ne $direction} {
      fault "pin $name is [dict get $lef direction] in the LEF, $direction in the database"
    }
    if {[dict get $lef use] ne [dict get $uses $use]} {
      fault "pin $name is used as [dict get $lef use] in the LEF, $use in the database"
    }
    set shapes {}
    foreach bpin [[$::block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        set tech_layer [$box getTechLayer]
        lappend shapes [list [$tech_layer getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {$use in {POWER GROUND}} {
          set top_level [expr {max($top_level, [$tech_layer getRoutingLevel])}]
        }
      }
    }
    if {[lsort $shapes] ne [lsort [dict get $lef shapes]]} {
      fault "pin $name has [llength [dict get $lef shapes]] shapes in the LEF that differ from its [llength $shapes] in the database"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $::ports $name]} {
      fault "pin $name of the LEF is no port of the database"
    }
  }

  if {$top_level == 0} {
    fault "the database has no supply pin"
  }
  set layers {}
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] <= $top_level} {
      lappend layers [$tech_layer getName]
      if {![dict exists $obstructed [$tech_layer getName]]} {
        fault "no obstruction on [$tech_layer getName]"
      }
    }
  }
  set supply {}
  foreach name {VDD VSS} {
    if {[dict exists $pins $name]} {
      lappend supply "$name on [lsort -unique [lmap shape [dict get $pins $name shapes] {lindex $shape 0}]]"
    }
  }
  return "[dict size $pins] pins of [dict size $::ports] ports, size [join $size { x }] um, obstructions on [join $layers {, }], [join $supply {, }]"
}

# Liberty model: one cell with every port and its direction, the clocks, and arcs from
# clk_core or clk_reg on every other port except unread inputs and ports held constant
proc check_liberty {} {
  set file [open_view $::view]
  set library ""
  set cells {}
  set pins {}
  set pin ""
  set supplies {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set library $name
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      lappend cells $name
    } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      lappend supplies $name
      set pin ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      if {[dict exists $pins $pin]} {
        fault "pin $pin is written twice"
      }
      dict set pins $pin {direction "" clock 0 arcs {}}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
      dict set pins $pin clock 1
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
      dict with pins $pin {
        lappend arcs $related
      }
    }
  }
  close $file

  set corner $::env(HANDOFF_CORNER)
  if {$library ne "$::env(DESIGN)_$corner"} {
    fault "the library is named '$library', not $::env(DESIGN)_$corner"
  }
  if {$cells ne [list $::env(DESIGN)]} {
    fault "the library holds the cells {$cells}, not $::env(DESIGN) alone"
  }

  # ports that the func mode holds by case analysis
  set constraints [open_view $::env(HANDOFF_FUNC_SDC)]
  set held {}
  foreach {-> port} [regexp -all -inline -line {^set_case_analysis [01] \[get_ports (\w+)\]} [read $constraints]] {
    lappend held $port
  }
  close $constraints
  set exempt [concat $held [unread_inputs]]

  set clocks {clk_core clk_reg}
  set arcs 0
  set without {}
  dict for {name port} $::ports {
    lassign $port direction use
    if {$use in {POWER GROUND}} {
      if {$name ni $supplies} {
        fault "supply $name is no pg_pin of the Liberty"
      }
      continue
    }
    if {![dict exists $pins $name]} {
      fault "port $name is missing from the Liberty"
      continue
    }
    set lib [dict get $pins $name]
    if {[dict get $lib direction] ne [string tolower $direction]} {
      fault "pin $name has direction '[dict get $lib direction]' in the Liberty, $direction in the database"
    }
    if {$name in $clocks} {
      if {![dict get $lib clock]} {
        fault "clock $name is not marked as a clock"
      }
      continue
    }
    set clocked 0
    foreach related [dict get $lib arcs] {
      if {$related in $clocks} {
        incr clocked
      }
    }
    incr arcs $clocked
    if {$clocked == 0 && $name ni $exempt} {
      lappend without $name
    }
  }
  foreach name $without {
    fault "pin $name has no arc from clk_core or clk_reg"
  }
  foreach name [dict keys $pins] {
    if {![dict exists $::ports $name]} {
      fault "pin $name of the Liberty is no port of the database"
    }
  }
  return "cell $::env(DESIGN) in $library, [dict size $pins] pins with their directions, $arcs arcs from clk_core and clk_reg, none on [llength $held] held ports ([join $held {, }]) and [llength [unread_inputs]] unread inputs"
}

# SPEF: every net that joins two or more pins, with a connection for each of them,
# and no net that the database lacks
proc check_spef {} {
  set file [open_view $::view]
  set design ""
  set names {}
  set nets {}
  set net ""
  set section ""
  set total 0.0
  while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    set words [split $line]
    set keyword [lindex $words 0]
    switch -- $keyword {
      *DESIGN {
        set design [string trim [lindex $words 1] \"]
      }
      *D_NET {
        set net [lindex $words 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        if {[dict exists $nets $net]} {
          fault "net $net is written twice"
        }
        dict set nets $net 0
        set total [expr {$total + [lindex $words 2]}]
        set section ""
      }
      *CONN - *CAP - *RES {
        set section $keyword
      }
      *I - *P {
        if {$section eq "*CONN" && $net ne ""} {
          dict incr nets $net
        }
      }
      *END {
        set net ""
        set section ""
      }
      default {
        if {[regexp {^\*([0-9]+)$} $keyword] && [llength $words] == 2} {
          dict set names $keyword [lindex $words 1]
        }
      }
    }
  }
  close $file

  if {$design ne $::env(DESIGN)} {
    fault "the SPEF is of '$design', not $::env(DESIGN)"
  }
  set covered 0
  foreach db_net [$::block getNets] {
    if {[$db_net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain [$db_net getName]]
    set terminals [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
    if {![dict exists $nets $name]} {
      if {$terminals >= 2} {
        fault "net $name joins $terminals pins and has no parasitics"
      }
      continue
    }
    if {[dict get $nets $name] != $terminals} {
      fault "net $name joins $terminals pins, its parasitics [dict get $nets $name]"
    }
    incr covered
    dict unset nets $name
  }
  foreach name [dict keys $nets] {
    fault "net $name of the SPEF is no net of the database"
  }
  return [format "%d nets with every pin connected, every net of two or more pins among them, %.1f pF in all" $covered $total]
}

# description lines that no rule below reads
proc check_parsed {lines patterns} {
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set known 0
    foreach pattern $patterns {
      if {[regexp $pattern $line]} {
        set known 1
        break
      }
    }
    if {!$known} {
      fault "line $number is not read: [string trim $line]"
    }
  }
}

proc read_lines {path} {
  set file [open_view $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

proc is_passing {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# the port that clocks a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain [$bterm getName]]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[is_passing $driver]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# chain ends that a net reaches through buffers and inverters: scan inputs of flops and
# scan outputs, each with the inversions on the way
proc chain_ends {net} {
  set ends {}
  set front [list $net 0]
  for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
    set next {}
    foreach {current parity} $front {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend ends [list port [plain [$bterm getName]] $parity]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend ends [list flop $inst $parity]
        } elseif {[is_passing $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet] [expr {$parity ^ [is_inverter $inst]}]
            }
          }
        }
      }
    }
    set front $next
  }
  return $ends
}

# scan-chain description: each chain traced in the database from its scan input to its
# scan output, with its length, clock and inversion, and every scan flop on a chain
proc check_scan {} {
  set lines [read_lines $::view]
  check_parsed $lines [list {^\s*[\{\}\[\]],?$} {^\s*"(design|scan_enable)": "[^"]*",$} \
    {^\s*"shift": \{.*\},$} {^\s*"flops": [0-9]+,$} {^\s*"chains": \[$} {^\s*\{"chain": }]
  set described {}
  set flops ""
  foreach line $lines {
    if {[regexp {^\s*"flops": ([0-9]+),$} $line -> count]} {
      set flops $count
    } elseif {[regexp {^\s*\{"chain": } $line]} {
      if {![regexp {^\s*\{"chain": ([0-9]+), "scan_in": "([^"]+)", "scan_out": "([^"]+)", "length": ([0-9]+), "clock": "(\w+)", "inverting": (true|false)\},?$} \
        $line -> chain scan_in scan_out length clock inverting]} {
        fault "chain line is not read: [string trim $line]"
        continue
      }
      dict set described $chain [list $scan_in $scan_out $length $clock [expr {$inverting eq "true"}]]
    }
  }
  if {[dict size $described] != $::env(SCAN_CHAINS)} {
    fault "[dict size $described] chains described, $::env(SCAN_CHAINS) stitched"
  }

  set on_chains {}
  dict for {chain entry} $described {
    lassign $entry scan_in scan_out length clock inverting
    set port [$::block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fault "chain $chain: no port $scan_in"
      continue
    }
    set net [$port getNet]
    set parity 0
    set traced 0
    set clocks {}
    set end ""
    while {$traced <= 10000} {
      set ends [chain_ends $net]
      if {[llength $ends] != 1} {
        fault "chain $chain: [llength $ends] ends after $traced flops"
        break
      }
      lassign [lindex $ends 0] kind item inversions
      set parity [expr {$parity ^ $inversions}]
      if {$kind eq "port"} {
        set end $item
        break
      }
      incr traced
      dict set on_chains [$item getName] 1
      dict set clocks [clock_port $item] 1
      set output [$item findITerm QN]
      if {$output ne "NULL"} {
        set parity [expr {!$parity}]
      } else {
        set output [$item findITerm Q]
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        fault "chain $chain: [plain [$item getName]] drives nothing"
        break
      }
    }
    if {$end ne $scan_out} {
      fault "chain $chain ends at '$end', described at $scan_out"
    }
    if {$traced != $length} {
      fault "chain $chain has $traced flops against $length described"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      fault "chain $chain is clocked by {[dict keys $clocks]}, described $clock"
    }
    if {$parity != $inverting} {
      fault "chain $chain [expr {$parity ? "inverts" : "does not invert"}], described the other way"
    }
  }

  set scan_flops 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [is_sequential [$inst getMaster]]} {
      incr scan_flops
      if {![dict exists $on_chains [$inst getName]]} {
        fault "scan flop [plain [$inst getName]] is on no chain"
      }
    }
  }
  if {$flops ne $scan_flops} {
    fault "$flops flops described, $scan_flops scan flops in the database"
  }
  return "[dict size $described] chains traced from scan_in to scan_out, [dict size $on_chains] flops, lengths, clocks and inversion as described"
}

# BIST description: every macro of the database in its group, numbered on from group to group
proc check_bist {} {
  set lines [read_lines $::view]
  check_parsed $lines [list {^\s*[\{\}\[\]],?$} {^\s*\]\},?$} {^\s*"\w+": \[$} {^\s*"\w+": ("[^"]*"|[0-9]+),?$} \
    {^\s*\{"(name|write|poll|read)": .*\},?$} {^\s*\{"group": } {^\s*\{"number": }]
  set numbers {}
  set instances {}
  set group ""
  set march 0
  set measured ""
  set sum ""
  set operations ""
  foreach line $lines {
    if {[regexp {^\s*"operations_per_word": ([0-9]+),$} $line -> value]} {
      set operations $value
    } elseif {[regexp {^\s*"march_cycles": ([0-9]+),?$} $line -> value]} {
      set sum $value
    } elseif {[regexp {^\s*"measured_cycles": ([0-9]+),?$} $line -> value]} {
      set measured $value
    } elseif {[regexp {^\s*\{"group": } $line]} {
      if {![regexp {^\s*\{"group": ([0-9]+), "name": "[^"]+", "master": "(\w+)", "words": ([0-9]+), "bits": ([0-9]+), "cycles": ([0-9]+), "macros": \[$} \
        $line -> group master words bits cycles]} {
        fault "group line is not read: [string trim $line]"
        continue
      }
      set offset [llength $numbers]
      if {$operations eq "" || $cycles != $words * $operations} {
        fault "group $group: $cycles cycles for $words words"
      }
      incr march $cycles
    } elseif {[regexp {^\s*\{"number": } $line]} {
      if {![regexp {^\s*\{"number": ([0-9]+), "lane": ([0-9]+), "instance": "([^"]+)", "master": "(\w+)"\},?$} \
        $line -> number lane name macro_master] || $group eq ""} {
        fault "macro line is not read: [string trim $line]"
        continue
      }
      lappend numbers $number
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        fault "macro $number: no instance $name"
        continue
      }
      dict set instances $name 1
      if {[[$inst getMaster] getName] ne $macro_master || $macro_master ne $master} {
        fault "macro $number: $name is a [[$inst getMaster] getName], described as $macro_master in a group of $master"
      }
      if {$number != $offset + max([macro_lane $inst], 0) || $lane != max([macro_lane $inst], 0)} {
        fault "macro $number: $name stands in lane [macro_lane $inst] of a group numbered from $offset"
      }
    }
  }
  set expected {}
  for {set number 0} {$number < [llength $numbers]} {incr number} {
    lappend expected $number
  }
  if {[lsort -integer $numbers] ne $expected} {
    fault "macro numbers {$numbers} do not run from 0 without gaps"
  }
  foreach inst [block_macros] {
    if {![dict exists $instances [$inst getName]]} {
      fault "macro [$inst getName] is in no BIST group"
    }
  }
  if {$sum ne $march} {
    fault "March cycles given as $sum, the groups add up to $march"
  }
  if {$measured eq "" || $measured < $march} {
    fault "measured cycles '$measured' are fewer than the $march March cycles"
  }
  return "[llength $numbers] macros of [llength [block_macros]] numbered 0 to [expr {[llength $numbers] - 1}] by group and lane, $march March cycles, $measured measured"
}

# mode constraints as handed off: read from their own folder, with every query matching,
# on the routed tree
proc check_sdc {} {
  set here [pwd]
  cd [file dirname [file dirname $::view]]
  set ::env(FLOW_SDC) [file join [file tail [file dirname $::view]] [file tail $::view]]
  set ::clock_tree_built 1
  set ::unmatched {}
  if {[catch {uplevel #0 [list source [file join $here $::env(FLOW_DIR) timing.tcl]]} message]} {
    foreach query $::unmatched {
      fault "nothing matches $query"
    }
    if {[llength $::unmatched] == 0} {
      fault $message
    }
  }
  cd $here
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [format "%s %.0f ps" [get_name $clock] [get_property $clock period]]
  }
  if {[llength $clocks] == 0} {
    fault "no clock is defined"
  }
  return "read with every query matching, clocks [join $clocks {, }]"
}

# the summary, or the first faults, and a stop on any fault
set summary [check_$::env(HANDOFF_CHECK)]
set report [open $::env(HANDOFF_REPORT) w]
if {[llength $faults]} {
  puts $report "handoff $::env(HANDOFF_CHECK) $view: FAIL, [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]"
  foreach text [lrange $faults 0 19] {
    puts $report "  $text"
  }
} else {
  puts $report "handoff $::env(HANDOFF_CHECK) $view: PASS, $summary"
}
close $report
if {[llength $faults]} {
  error "[llength $faults] faults in $view"
}
