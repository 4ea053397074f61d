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
# and an obstruction over the whole outline on every routing layer up to the top supply pins
proc check_lef {} {
  set file [open_view $::view]
  set macros {}
  set size ""
  set pins {}
  set pin ""
  set layer ""
  set obstruction 0
  set obstructed {}
  set obstruction_boxes {}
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
        } elseif {$obstruction} {
          dict lappend obstruction_boxes $layer [lmap value [lrange $words 1 4] {format %.3f $value}]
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
  set whole [list 0.000 0.000 {*}$outline]
  set layers {}
  set free {}
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] ne "ROUTING"} {
      continue
    }
    set name [$tech_layer getName]
    if {[$tech_layer getRoutingLevel] > $top_level} {
      if {![dict exists $obstructed $name]} {
        lappend free $name
      }
      continue
    }
    lappend layers $name
    if {![dict exists $obstructed $name]} {
      fault "no obstruction on $name"
    } elseif {![dict exists $obstruction_boxes $name] || $whole ni [dict get $obstruction_boxes $name]} {
      fault "the obstruction on $name does not cover the whole outline"
    }
  }
  set supply {}
  foreach name {VDD VSS} {
    if {[dict exists $pins $name]} {
      lappend supply "$name on [lsort -unique [lmap shape [dict get $pins $name shapes] {lindex $shape 0}]]"
    }
  }
  return "[dict size $pins] pins of [dict size $::ports] ports, size [join $size { x }] um, the whole outline obstructed on [join $layers {, }], free above: [expr {[llength $free] ? [join $free {, }] : "none"}], [join $supply {, }]"
}

# layout: the cells without layout are exactly the macros, named as in the macro LEFs, with
# every macro instance of the database placed as it is there
proc check_gds {} {
  if {![file isfile $::view]} {
    error "no view $::view"
  }
  set listing [exec $::env(HANDOFF_PYTHON) $::env(FLOW_DIR)/handoff_gds.py $::view 2>@1]

  set top ""
  set empty {}
  set placed {}
  foreach line [split $listing \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      "" - cells {
      }
      top {
        set top [lindex $words 1]
      }
      empty {
        dict set empty [lindex $words 1] 0
      }
      instance {
        if {[llength $words] != 7} {
          fault "line is not read: $line"
          continue
        }
        lassign $words -> cell name x y orient parent
        dict incr empty $cell
        if {[dict exists $placed $name]} {
          fault "instance $name is placed twice"
        }
        dict set placed $name [list $cell $x $y $orient $parent]
      }
      array {
        fault "cell [lindex $words 1] is placed as an array in [lindex $words 3]"
      }
      turned {
        fault "instance [lindex $words 2] of [lindex $words 1] is scaled or turned off the right angles"
      }
      default {
        fault "line is not read: $line"
      }
    }
  }
  if {$top ne $::env(DESIGN)} {
    fault "the top cell is '$top', not $::env(DESIGN)"
  }

  # macro names and classes of the macro LEFs
  set lef_macros {}
  foreach path $::env(MACRO_LEFS) {
    set macro ""
    foreach line [read_lines $path] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        dict set lef_macros $macro ""
      } elseif {$macro ne "" && [dict get $lef_macros $macro] eq "" && [regexp {^\s*CLASS\s+(\w+)} $line -> class]} {
        dict set lef_macros $macro $class
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $macro} {
        set macro ""
      }
    }
  }

  set masters {}
  foreach inst [block_macros] {
    dict lappend masters [[$inst getMaster] getName] $inst
  }
  dict for {cell count} $empty {
    if {![dict exists $lef_macros $cell]} {
      fault "cell $cell has no layout and is no MACRO of the macro LEFs"
    } elseif {[dict get $lef_macros $cell] ne "BLOCK"} {
      fault "cell $cell has no layout and is a macro of CLASS '[dict get $lef_macros $cell]'"
    }
    if {![dict exists $masters $cell]} {
      fault "cell $cell has no layout and is the master of no macro in the database"
    }
  }
  dict for {master insts} $masters {
    if {![dict exists $empty $master]} {
      fault "macro $master of the database is no empty cell of the GDS"
    } elseif {[dict get $empty $master] != [llength $insts]} {
      fault "cell $master is placed [dict get $empty $master] times in the GDS, [llength $insts] in the database"
    }
  }

  dict for {name placement} $placed {
    lassign $placement cell x y orient parent
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      fault "instance $name of $cell is no instance of the database"
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      fault "instance $name is a $cell in the GDS, a [[$inst getMaster] getName] in the database"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set origin [list [format %.4f [microns $origin_x]] [format %.4f [microns $origin_y]] [$inst getOrient]]
    if {[list $x $y $orient] ne $origin} {
      fault "instance $name stands at {$x $y $orient} in the GDS, at {$origin} in the database"
    }
    if {$parent ne $::env(DESIGN)} {
      fault "instance $name is placed in $parent, not in $::env(DESIGN)"
    }
  }
  foreach inst [block_macros] {
    if {![dict exists $placed [$inst getName]]} {
      fault "macro [$inst getName] is not placed in the GDS"
    }
  }

  set cells {}
  dict for {cell count} $empty {
    lappend cells "$cell x$count"
  }
  return "[dict size $empty] cells without layout, each a block macro of the macro LEFs and the database ([join $cells {, }]), [dict size $placed] instances placed as in the database"
}

# constraints read as the flow reads them: a query that matches nothing is a fault
proc read_constraints_strict {path} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set objects [uplevel 1 [list ::strict_QUERY {*}$args]]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $objects
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  foreach query $::unmatched {
    fault "nothing matches $query"
  }
  if {$failed} {
    fault "$path stops: $message"
  }
}

# Liberty model of one mode and corner: one cell with every port and its direction, the clocks,
# arcs from clk_core or clk_reg on exactly the ports that the block times in that mode, and each
# clock's minimum period as the block's own timing gives it
proc check_liberty {} {
  set file [open_view $::view]
  set library ""
  set cells {}
  set pins {}
  set pin ""
  set timing_type ""
  set periods {}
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
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
      continue
    } elseif {$timing_type eq "minimum_period" && [regexp {^\s*values\s*\(\s*"([-0-9.eE+]+)"\s*\)} $line -> value]} {
      dict lappend periods $pin $value
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
      dict with pins $pin {
        lappend arcs $related
      }
    }
  }
  close $file

  set mode $::env(HANDOFF_MODE)
  if {$library ne $::env(HANDOFF_LIBRARY)} {
    fault "the library is named '$library', not $::env(HANDOFF_LIBRARY)"
  }
  if {$cells ne [list $::env(DESIGN)]} {
    fault "the library holds the cells {$cells}, not $::env(DESIGN) alone"
  }

  # the block's own timing in the mode, at the corner
  foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
  }
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_constraints_strict $::env(HANDOFF_MODE_SDC)
  set_propagated_clock [all_clocks]
  set untimed {}
  foreach port [get_ports *] {
    if {[get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF"} {
      lappend untimed [get_full_name $port]
    }
  }

  set clocks {clk_core clk_reg}
  set arcs 0
  set without {}
  set unexpected {}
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
    if {$clocked == 0 && $name ni $untimed} {
      lappend without $name
    } elseif {$clocked > 0 && $name in $untimed} {
      lappend unexpected $name
    }
  }
  foreach name $without {
    fault "pin $name has no arc from clk_core or clk_reg"
  }
  foreach name $unexpected {
    fault "pin $name has arcs, but the block does not time it in $mode"
  }
  foreach name [dict keys $pins] {
    if {![dict exists $::ports $name]} {
      fault "pin $name of the Liberty is no port of the database"
    }
  }

  # The models' minimum periods came out up to 0.6 ps above the block's, so a
  # difference up to 2 ps is accepted.
  with_output_to_variable text {report_clock_min_period}
  set compared {}
  foreach clock $clocks {
    if {![regexp -line "^$clock period_min = (\[-0-9.\]+)" $text -> block_period]} {
      fault "the block's timing gives no minimum period for $clock"
      continue
    }
    if {![dict exists $periods $clock]} {
      fault "clock $clock has no minimum period in the model"
      continue
    }
    set model_period [tcl::mathfunc::max {*}[dict get $periods $clock]]
    if {abs($model_period - $block_period) > 2.0} {
      fault [format "minimum period of %s is %.2f ps in the model, %.2f ps in the block" $clock $model_period $block_period]
    }
    set grade_period [get_property [get_clocks $clock] period]
    if {$model_period > $grade_period} {
      fault [format "minimum period of %s is %.2f ps in the model, above its period of %.2f ps in %s" \
        $clock $model_period $grade_period $::env(HANDOFF_MODE_SDC)]
    }
    lappend compared [format "%s %.1f ps (block %.1f, period %.0f)" $clock $model_period $block_period $grade_period]
  }

  set unread [unread_inputs]
  set held {}
  foreach name $untimed {
    if {$name ni $unread && [dict exists $::ports $name] && [lindex [dict get $::ports $name] 1] ni {POWER GROUND}} {
      lappend held $name
    }
  }
  return "cell $::env(DESIGN) in $library, [dict size $pins] pins with their directions, $arcs arcs from clk_core and clk_reg on every port that $mode times at $::env(HANDOFF_GRADE), none on [llength $held] held ports ([join $held {, }]) and [llength $unread] unread inputs, minimum periods [join $compared {, }]"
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

# a chain traced in the database from a scan input: its flops in order, each with its scan
# input and output pins, the port it ends at, its clocks and its inversion
proc trace_chain {label scan_in} {
  set port [$::block findBTerm $scan_in]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "$label: no port $scan_in"
    return ""
  }
  set net [$port getNet]
  set parity 0
  set flops {}
  set clocks {}
  set end ""
  while {[llength $flops] <= 10000} {
    set ends [chain_ends $net]
    if {[llength $ends] != 1} {
      fault "$label: [llength $ends] ends after [llength $flops] flops"
      break
    }
    lassign [lindex $ends 0] kind item inversions
    set parity [expr {$parity ^ $inversions}]
    if {$kind eq "port"} {
      set end $item
      break
    }
    dict set clocks [clock_port $item] 1
    set output [$item findITerm QN]
    if {$output ne "NULL"} {
      set parity [expr {!$parity}]
    } else {
      set output [$item findITerm Q]
    }
    lappend flops [list [$item getName] SI [[$output getMTerm] getName]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      fault "$label: [plain [$item getName]] drives nothing"
      break
    }
  }
  return [dict create flops $flops end $end clocks [dict keys $clocks] parity $parity]
}

# scan flops of the database that no chain holds; the count of scan flops
proc unchained_flops {on_chains} {
  set scan_flops 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [is_sequential [$inst getMaster]]} {
      incr scan_flops
      if {![dict exists $on_chains [$inst getName]]} {
        fault "scan flop [plain [$inst getName]] is on no chain"
      }
    }
  }
  return $scan_flops
}

# scan chains, described in JSON or in DEF, against the chains traced in the database
proc check_scan {} {
  if {[file extension $::view] eq ".def"} {
    return [check_scan_def]
  }
  return [check_scan_json]
}

# JSON: each chain's ports, length, clock and inversion, and every scan flop on a chain
proc check_scan_json {} {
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
    set trace [trace_chain "chain $chain" $scan_in]
    if {$trace eq ""} {
      continue
    }
    foreach flop [dict get $trace flops] {
      dict set on_chains [lindex $flop 0] 1
    }
    set traced [llength [dict get $trace flops]]
    if {[dict get $trace end] ne $scan_out} {
      fault "chain $chain ends at '[dict get $trace end]', described at $scan_out"
    }
    if {$traced != $length} {
      fault "chain $chain has $traced flops against $length described"
    }
    if {[dict get $trace clocks] ne [list $clock]} {
      fault "chain $chain is clocked by {[dict get $trace clocks]}, described $clock"
    }
    if {[dict get $trace parity] != $inverting} {
      fault "chain $chain [expr {[dict get $trace parity] ? "inverts" : "does not invert"}], described the other way"
    }
  }

  set scan_flops [unchained_flops $on_chains]
  if {$flops ne $scan_flops} {
    fault "$flops flops described, $scan_flops scan flops in the database"
  }
  return "[dict size $described] chains traced from scan_in to scan_out, [dict size $on_chains] flops, lengths, clocks and inversion as described"
}

# DEF SCANCHAINS: each chain's START and STOP ports, its flops in the order of the database
# with their scan pins, a PARTITION named after its clock, and every scan flop on a chain
proc check_scan_def {} {
  set design ""
  set declared ""
  set chains {}
  set chain ""
  set ordered 0
  set number 0
  foreach line [read_lines $::view] {
    incr number
    set text [string trim $line]
    if {$text eq "" || [regexp {^(VERSION \S+|DIVIDERCHAR "/"|BUSBITCHARS "\[\]") ;$} $text] \
      || $text in {"END SCANCHAINS" "END DESIGN"}} {
      continue
    }
    if {[regexp {^DESIGN (\S+) ;$} $text -> design] || [regexp {^SCANCHAINS ([0-9]+) ;$} $text -> declared]} {
      continue
    }
    if {[regexp {^- (\S+)$} $text -> chain]} {
      if {[dict exists $chains $chain]} {
        fault "$chain is written twice"
      }
      dict set chains $chain {partition "" start "" stop "" flops {}}
      set ordered 0
      continue
    }
    if {$chain ne "" && [regexp {^\+ (PARTITION|START PIN) (\S+)$} $text -> keyword value]} {
      dict set chains $chain [expr {$keyword eq "PARTITION" ? "partition" : "start"}] $value
      continue
    }
    if {$chain ne "" && $text eq "+ ORDERED"} {
      set ordered 1
      continue
    }
    if {$ordered && [regexp {^(\S+) \( IN (\S+) \) \( OUT (\S+) \)$} $text -> name in out]} {
      dict with chains $chain {
        lappend flops [list $name $in $out]
      }
      continue
    }
    if {$chain ne "" && [regexp {^\+ STOP PIN (\S+) ;$} $text -> value]} {
      dict set chains $chain stop $value
      set chain ""
      set ordered 0
      continue
    }
    fault "line $number is not read: $text"
  }

  if {$design ne $::env(DESIGN)} {
    fault "the DEF is of '$design', not $::env(DESIGN)"
  }
  if {$declared ne [dict size $chains]} {
    fault "SCANCHAINS gives '$declared' chains, the DEF lists [dict size $chains]"
  }
  if {[dict size $chains] != $::env(SCAN_CHAINS)} {
    fault "[dict size $chains] chains in the DEF, $::env(SCAN_CHAINS) stitched"
  }

  set on_chains {}
  dict for {name chain} $chains {
    set trace [trace_chain $name [dict get $chain start]]
    if {$trace eq ""} {
      continue
    }
    set listed [dict get $chain flops]
    set traced [dict get $trace flops]
    foreach flop $listed {
      if {[dict exists $on_chains [lindex $flop 0]]} {
        fault "$name: [plain [lindex $flop 0]] is listed twice"
      }
      dict set on_chains [lindex $flop 0] 1
    }
    if {[dict get $trace end] ne [dict get $chain stop]} {
      fault "$name stops at '[dict get $chain stop]', the database chain from [dict get $chain start] at '[dict get $trace end]'"
    }
    if {[llength $listed] != [llength $traced]} {
      fault "$name lists [llength $listed] flops, the database chain from [dict get $chain start] has [llength $traced]"
    }
    for {set index 0} {$index < min([llength $listed], [llength $traced])} {incr index} {
      if {[lindex $listed $index] ne [lindex $traced $index]} {
        lassign [lindex $listed $index] listed_name listed_in listed_out
        lassign [lindex $traced $index] traced_name traced_in traced_out
        fault "$name: flop $index is [plain $listed_name] ($listed_in, $listed_out) in the DEF,\
          [plain $traced_name] ($traced_in, $traced_out) in the database"
        break
      }
    }
    if {[dict get $trace clocks] ne [list [dict get $chain partition]]} {
      fault "$name is in PARTITION '[dict get $chain partition]' and clocked by {[dict get $trace clocks]}"
    }
  }
  set scan_flops [unchained_flops $on_chains]
  return "[dict size $chains] chains from START to STOP as traced in the database, [dict size $on_chains] of $scan_flops scan flops in order with their scan pins, each PARTITION the chain's clock"
}

# register block: the byte address of each register, the bits of each signal in its read value,
# and the write data bit that a write to it takes
proc register_block {path} {
  set text [join [read_lines $path] \n]
  set widths {}
  foreach {-> msb lsb name} [regexp -all -inline -line {^\s*(?:input|output)?\s*logic\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[,;]?$} $text] {
    dict set widths $name [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]
  }
  set addresses {}
  foreach {-> name word} [regexp -all -inline -line {^\s*localparam logic \[9:0\] (\w+)_ADDRESS = 10'h([0-9a-fA-F]+);} $text] {
    dict set addresses $name [format 0x%03X [expr {4 * "0x$word"}]]
  }
  set bits {}
  foreach {-> name items} [regexp -all -inline -line {^\s*(\w+)_ADDRESS: read_value = \{(.*)\};} $text] {
    set position 0
    foreach item [lreverse [split [string map {" " ""} $items] ,]] {
      if {[regexp {^([0-9]+)'b0$} $item -> width]} {
        incr position $width
        continue
      }
      if {![dict exists $widths $item]} {
        error "$path: '$item' in the read value of $name has no declared width"
      }
      set width [dict get $widths $item]
      dict set bits $name $item [expr {$width == 1 ? $position : "[expr {$position + $width - 1}]:$position"}]
      incr position $width
    }
  }
  foreach {-> name signal bit} [regexp -all -inline -line {^\s*(\w+)_ADDRESS: (\w+) <= access_wdata\[(\d+)\]} $text] {
    dict set bits $name $signal $bit
  }
  if {[dict size $addresses] == 0 || [dict size $bits] == 0} {
    error "$path: no register addresses or fields read"
  }
  return [list $addresses $bits]
}

# width and lowest bit of a field given as MSB:LSB or as one bit
proc field_span {bits} {
  if {[regexp {^([0-9]+):([0-9]+)$} $bits -> msb lsb]} {
    return [list [expr {$msb - $lsb + 1}] $lsb]
  }
  return [list 1 $bits]
}

# BIST description: the registers and fields as the register block decodes them, the start
# sequence on them, every macro of the database in its group numbered on from group to group,
# failure fields wide enough for every macro and word, and the simulated runs: the passing run
# within the specification's bound, and each planted fault reported at its macro's number and word
proc check_bist {} {
  set lines [read_lines $::view]
  check_parsed $lines [list {^\s*[\{\}\[\]],?$} {^\s*\]\},?$} {^\s*"\w+": \[$} {^\s*"\w+": ("[^"]*"|[0-9]+),?$} \
    {^\s*\{"(name|write|poll|read)": .*\},?$} {^\s*\{"group": } {^\s*\{"number": } {^\s*"(failure|simulation)": \{.*\},$} \
    {^\s*\{"test": "mbist_fault", .*\},?$}]
  set numbers {}
  set instances {}
  set group ""
  set group_words {}
  set march 0
  set sum ""
  set operations ""
  set limit ""
  set measured ""
  set registers {}
  set steps {}
  set failure ""
  set planted {}
  foreach line $lines {
    if {[regexp {^\s*"operations_per_word": ([0-9]+),$} $line -> value]} {
      set operations $value
    } elseif {[regexp {^\s*"march_cycles": ([0-9]+),?$} $line -> value]} {
      set sum $value
    } elseif {[regexp {^\s*"cycle_limit": ([0-9]+),?$} $line -> value]} {
      set limit $value
    } elseif {[regexp {^\s*\{"name": } $line]} {
      if {![regexp {^\s*\{"name": "(\w+)", "address": "(0x[0-9A-F]+)", "fields": \{(.*)\}\},?$} $line -> name address fields]} {
        fault "register line is not read: [string trim $line]"
        continue
      }
      set field_bits {}
      foreach {-> field bits} [regexp -all -inline {"(\w+)": "([0-9]+(?::[0-9]+)?)"} $fields] {
        dict set field_bits $field $bits
      }
      dict set registers $name [list $address $field_bits]
    } elseif {[regexp {^\s*\{"(write|poll|read)": } $line]} {
      if {![regexp {^\s*\{"(write|poll|read)": "(\w+)", "address": "(0x[0-9A-F]+)"(, "value": "(0x[0-9A-F]+)")?(, "until": "(\w+) = ([01])")?(, "pass": "[^"]+")?\},?$} \
        $line -> kind name address -> value -> until_field until_value]} {
        fault "start step is not read: [string trim $line]"
        continue
      }
      lappend steps [list $kind $name $address $value $until_field $until_value]
    } elseif {[regexp {^\s*"failure": } $line]} {
      if {![regexp {^\s*"failure": \{"flag": "(\w+\.\w+)", "macro": "(\w+\.\w+)", "address": "(\w+\.\w+)", "first_only": true, "stops_run": false\},$} \
        $line -> flag macro_field address_field]} {
        fault "failure line is not read: [string trim $line]"
        continue
      }
      set failure [list $flag $macro_field $address_field]
    } elseif {[regexp {^\s*"simulation": } $line]} {
      if {![regexp {^\s*"simulation": \{"test": "mbist", "log": "[^"]+", "netlist": "[^"]+", "cycles": ([0-9]+)\},$} $line -> measured]} {
        fault "simulation line is not read: [string trim $line]"
      }
    } elseif {[regexp {^\s*\{"test": "mbist_fault", } $line]} {
      if {![regexp {^\s*\{"test": "mbist_fault", "log": "[^"]+", "instance": "([^"]+)", "word": ([0-9]+), "bit": ([0-9]+), "stuck_at": [01], "fail_macro": ([0-9]+), "fail_address": ([0-9]+), "cycles": ([0-9]+)\},?$} \
        $line -> name word bit fail_macro fail_address cycles]} {
        fault "fault simulation line is not read: [string trim $line]"
        continue
      }
      lappend planted [list $name $word $fail_macro $fail_address $cycles]
    } elseif {[regexp {^\s*\{"group": } $line]} {
      if {![regexp {^\s*\{"group": ([0-9]+), "name": "[^"]+", "master": "(\w+)", "words": ([0-9]+), "bits": ([0-9]+), "cycles": ([0-9]+), "macros": \[$} \
        $line -> group master words bits cycles]} {
        fault "group line is not read: [string trim $line]"
        continue
      }
      set offset [llength $numbers]
      dict set group_words $group $words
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
      dict set instances $name [list $number $group]
      if {[[$inst getMaster] getName] ne $macro_master || $macro_master ne $master} {
        fault "macro $number: $name is a [[$inst getMaster] getName], described as $macro_master in a group of $master"
      }
      if {$number != $offset + max([macro_lane $inst], 0) || $lane != max([macro_lane $inst], 0)} {
        fault "macro $number: $name stands in lane [macro_lane $inst] of a group numbered from $offset"
      }
    }
  }

  # groups and macro numbers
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

  # registers and fields against the register block
  lassign [register_block $::env(HANDOFF_CSR)] addresses rtl_bits
  set signals {CTRL.ENABLE enable STATUS.BIST_ACTIVE bist_active BIST_CTRL.START bist_start BIST_STATUS.BUSY bist_busy
    BIST_STATUS.DONE bist_done BIST_STATUS.FAIL bist_fail BIST_STATUS.FAIL_MACRO bist_fail_macro
    BIST_STATUS.FAIL_ADDRESS bist_fail_address BIST_CYCLES.CYCLES bist_cycles}
  set fields {}
  dict for {name register} $registers {
    lassign $register address field_bits
    if {![dict exists $addresses $name]} {
      fault "register $name is not in the register block"
      continue
    }
    if {$address ne [dict get $addresses $name]} {
      fault "register $name is at $address in the description, [dict get $addresses $name] in the register block"
    }
    dict for {field bits} $field_bits {
      dict set fields $name.$field $bits
      if {![dict exists $signals $name.$field]} {
        fault "field $name.$field has no signal of the register block to check it by"
        continue
      }
      set signal [dict get $signals $name.$field]
      if {![dict exists $rtl_bits $name $signal]} {
        fault "field $name.$field: the register block does not decode $signal at $name"
      } elseif {$bits ne [dict get $rtl_bits $name $signal]} {
        fault "field $name.$field is $bits in the description, [dict get $rtl_bits $name $signal] in the register block"
      }
    }
  }

  # start sequence: matcher off, start, poll until idle, read the result
  set order {}
  foreach step $steps {
    lassign $step kind name address value until_field until_value
    lappend order "$kind $name"
    if {![dict exists $registers $name]} {
      fault "the start sequence uses $name, which is not described"
    } elseif {$address ne [lindex [dict get $registers $name] 0]} {
      fault "the start sequence gives $name at $address, the registers at [lindex [dict get $registers $name] 0]"
    }
    if {$kind eq "write" && $value eq ""} {
      fault "the start sequence writes $name without a value"
    }
    foreach {field bit} {CTRL.ENABLE 0 BIST_CTRL.START 1} {
      if {$kind eq "write" && $value ne "" && [string match $name.* $field] && [dict exists $fields $field]} {
        lassign [field_span [dict get $fields $field]] width low
        if {(($value >> $low) & 1) != $bit} {
          fault "the start sequence writes $value to $name, with $field at [expr {!$bit}]"
        }
      }
    }
    if {$kind eq "poll" && ![dict exists $fields $name.$until_field]} {
      fault "the start sequence polls $name until $until_field, which is no described field"
    }
  }
  set wanted {{write CTRL} {write BIST_CTRL} {poll BIST_STATUS} {read BIST_STATUS}}
  if {[lrange $order 0 3] ne $wanted} {
    fault "the start sequence runs {[join $order {, }]}, not {[join $wanted {, }]} first"
  }

  # failure fields hold every macro number and every word
  if {$failure eq ""} {
    fault "the failure report is not described"
  } else {
    lassign $failure flag macro_field address_field
    foreach field [list $flag $macro_field $address_field] {
      if {![dict exists $fields $field]} {
        fault "the failure report names $field, which is no described field"
      }
    }
    if {[dict exists $fields $macro_field] && [llength $numbers]} {
      set width [lindex [field_span [dict get $fields $macro_field]] 0]
      if {[tcl::mathfunc::max {*}$numbers] >= (1 << $width)} {
        fault "$macro_field has $width bits for macro numbers up to [tcl::mathfunc::max {*}$numbers]"
      }
    }
    if {[dict exists $fields $address_field] && [dict size $group_words]} {
      set width [lindex [field_span [dict get $fields $address_field]] 0]
      set words [tcl::mathfunc::max {*}[dict values $group_words]]
      if {$words > (1 << $width)} {
        fault "$address_field has $width bits for macros of $words words"
      }
    }
  }

  # the simulated runs
  if {$measured eq "" || $measured < $march} {
    fault "simulated cycles '$measured' are fewer than the $march March cycles"
  } elseif {$limit eq "" || $measured >= $limit} {
    fault "simulated cycles $measured are not below the bound '$limit'"
  }
  set faulted {}
  foreach run $planted {
    lassign $run name word fail_macro fail_address cycles
    if {![dict exists $instances $name]} {
      fault "a planted fault is in $name, which is no macro of the groups"
      continue
    }
    lassign [dict get $instances $name] number group
    dict set faulted $group 1
    if {$fail_macro != $number || $fail_address != $word} {
      fault "a fault at word $word of $name was reported as macro $fail_macro address $fail_address, described as macro $number"
    }
    if {$cycles != $measured} {
      fault "the run with a fault in $name took $cycles cycles, the passing run $measured"
    }
  }
  foreach group [dict keys $group_words] {
    if {![dict exists $faulted $group]} {
      fault "no planted fault was simulated in group $group"
    }
  }
  return "[llength $numbers] macros of [llength [block_macros]] numbered 0 to [expr {[llength $numbers] - 1}] by group and lane, [dict size $registers] registers and [dict size $fields] fields as the register block decodes them, $march March cycles, $measured simulated, [llength $planted] planted faults reported at their macro and word"
}

# mode constraints as handed off: a file that stands alone, read with every query matching and
# every corner loaded, whose worst setup and hold slacks at each corner are those that the
# project's own constraints of the mode gave in the session that wrote it
proc check_sdc {} {
  set number 0
  foreach line [read_lines $::view] {
    incr number
    if {[regexp {^\s*source\s+(\S+)} $line -> path]} {
      fault "line $number sources $path"
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
      fault "line $number needs the sign-off helper: [string trim $line]"
    } elseif {[regexp {^\s*set_driving_cell\s.*-library\s+(\S+)} $line -> library]} {
      fault "line $number names the library $library, which serves one corner only"
    }
  }

  set reference {}
  set reference_periods {}
  foreach line [read_lines $::env(HANDOFF_SLACKS)] {
    if {[regexp {^clock (\S+) period (\S+)$} $line -> clock period]} {
      dict set reference_periods $clock $period
    } elseif {[regexp {^(\w+) setup (\S+) hold (\S+)$} $line -> corner setup hold]} {
      dict set reference $corner [list $setup $hold]
    } elseif {[string trim $line] ne ""} {
      error "$::env(HANDOFF_SLACKS): line not read: $line"
    }
  }
  if {[dict size $reference_periods] == 0} {
    error "$::env(HANDOFF_SLACKS) gives no clock periods"
  }

  set corners $::env(HANDOFF_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(HANDOFF_LIB_FILES_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
  }
  read_constraints_strict $::view

  # the periods of the grade that the file was written for
  set clocks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    lappend clocks [format "%s %.0f ps" $name $period]
    if {![dict exists $reference_periods $name]} {
      fault "clock $name is not a clock of the project's constraints"
    } elseif {abs($period - [dict get $reference_periods $name]) > 0.005} {
      fault [format "clock %s has a period of %.2f ps in this file, %.2f ps in the project's constraints" \
        $name $period [dict get $reference_periods $name]]
    }
  }
  if {[llength $clocks] == 0} {
    fault "no clock is defined"
  }
  foreach name [dict keys $reference_periods] {
    if {[llength [get_clocks -quiet $name]] == 0} {
      fault "clock $name of the project's constraints is not defined"
    }
  }
  set slacks {}
  foreach corner $corners {
    if {![dict exists $reference $corner]} {
      fault "no slacks of the project's constraints at $corner"
      continue
    }
    lassign [dict get $reference $corner] setup hold
    foreach side {setup hold} min_max {-max -min} expected [list $setup $hold] {
      set slack [format %.2f [worst_slack $min_max -corner $corner]]
      if {abs($slack - $expected) > 0.005} {
        fault "worst $side slack at $corner is $slack ps with this file, $expected ps with the project's constraints"
      }
    }
    lappend slacks "$corner $setup/$hold"
  }
  return "stands alone, read with every query matching, clocks [join $clocks {, }] and worst setup/hold slacks as the project's constraints give them (ps): [join $slacks {, }]"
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
