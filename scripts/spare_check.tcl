source $::env(FLOW_DIR)/util.tcl

set summary [open $::env(SPARES_REPORT) w]

proc say {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {message} {
  say "spares: FAIL, $message"
  exit 1
}

set faults {}
set fault_counts [dict create]
proc fault {class message} {
  dict incr ::fault_counts $class
  lappend ::faults $message
}

set started [clock milliseconds]
set database $::env(CHECK_DB)
if {![file exists $database]} {
  fail "no $database"
}
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $database
}
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set tie_cell $::env(SPARE_TIE_CELL)
set scan_enable scan_en

# minimums of the plan
foreach name {SPARE_CLUSTER_MIN SPARE_CSR_INSTANCES SPARE_CSR_FLOPS SPARE_CSR_GATES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set cluster_min $::env(SPARE_CLUSTER_MIN)
if {[llength $cluster_min] % 2} {
  fail "SPARE_CLUSTER_MIN is not a list of masters and counts: $cluster_min"
}
foreach {master count} $cluster_min {
  if {![string is integer -strict $count] || [[ord::get_db] findMaster $master] eq "NULL"} {
    fail "SPARE_CLUSTER_MIN: '$master $count' is no master and count"
  }
}
foreach name {SPARE_CSR_FLOPS SPARE_CSR_GATES} {
  if {![string is integer -strict $::env($name)]} {
    fail "$name is '$::env($name)', not a count"
  }
}

# A tie serves the row of a cluster that it starts, a run of about 5 um, and the next cluster lies
# 33 um away, so 10 um covers the cluster and still flags a tie borrowed from elsewhere.
set tie_reach 10.0
# a cluster is about 5 um by 2.2 um around its place on the grid
set cluster_reach 10.0
# the plan puts a spare of every type within 30 um of any point of the rows
set spare_reach 30.0
set sample_step 0.5

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [microns [expr {hypot($x1 - $x2, $y1 - $y2)}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# driver of a net as {pin iterm} or {port bterm}, empty when it has none or several
proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# loads of a net other than the given pin: input pins and output ports
proc loads_of {net {except NULL}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $except && [$iterm isInputSignal]} {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

# walk from a net back to a port through buffers and inverters, and clock gates when gates is set
# returns {port inversions gate_names}, with an empty port and the blocking cell when it ends elsewhere
proc source_port {net gates} {
  set inversions 0
  set gated {}
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions $gated "no net"]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inversions $gated "net [$net getName] without a single driver"]
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list [$object getName] $inversions $gated ""]
    }
    set inst [$object getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated [$inst getName]
      if {!$gates} {
        return [list "" $inversions $gated "clock gate [$inst getName]"]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      incr inversions [is_inverter $inst]
      set net [[signal_input $inst] getNet]
    } else {
      return [list "" $inversions $gated "[$inst getName] ([[$inst getMaster] getName])"]
    }
  }
  return [list "" $inversions $gated "more than 100 stages"]
}

# clock port of a design flop, through the tree and its gates, remembered by net
proc clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {![info exists ::clock_ports($net)]} {
    set ::clock_ports($net) [lindex [source_port $net 1] 0]
  }
  return $::clock_ports($net)
}

# macro rows and regions
set west_edge ""
set east_edge ""
set payload_top ""
set pending_bottom ""
set log_bottom 1e30
set north_row {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set west_edge [expr {$west_edge eq "" ? [$box xMin] : min($west_edge, [$box xMin])}]
  if {$master eq $::env(PAYLOAD_MACRO)} {
    set payload_top [expr {$payload_top eq "" ? [$box yMax] : max($payload_top, [$box yMax])}]
    set payload_bottom [expr {[info exists payload_bottom] ? min($payload_bottom, [$box yMin]) : [$box yMin]}]
  } elseif {[$box yMax] >= [[$block getCoreArea] yMax] - [dbu $::env(MACRO_HALO)]} {
    lappend north_row [list [$box xMin] [$box xMax]]
  }
  if {$master eq $::env(PENDING_MACRO)} {
    set pending_bottom [expr {$pending_bottom eq "" ? [$box yMin] : min($pending_bottom, [$box yMin])}]
  }
  if {$master in [list $::env(PAYLOAD_MACRO) $::env(PENDING_MACRO)]} {
    set east_edge [expr {$east_edge eq "" ? [$box xMax] : max($east_edge, [$box xMax])}]
  }
  if {$master eq $::env(LOG_MACRO)} {
    set log_bottom [expr {min($log_bottom, [$box yMin])}]
  }
}
if {$payload_top eq "" || $pending_bottom eq ""} {
  fail "no $::env(PAYLOAD_MACRO) or no $::env(PENDING_MACRO) macro in $database, so no regions"
}
set regions {west south middle north east}

proc region {point} {
  lassign $point x y
  if {$x < $::west_edge} {
    return west
  }
  if {$x > $::east_edge && $y < $::log_bottom} {
    return east
  }
  if {$y < $::payload_top} {
    return south
  }
  if {$y > $::pending_bottom} {
    return north
  }
  return middle
}

# cluster grid of the plan
# columns stand in the channels of the north row and at their pitch west of them, rows in the
# middle band and a pitch south and north of it, or at SPARE_ROWS um of the core
set core [$block getCoreArea]
set channels {}
set north_row [lsort -integer -index 0 $north_row]
for {set index 1} {$index < [llength $north_row]} {incr index} {
  set left [lindex $north_row [expr {$index - 1}] 1]
  set right [lindex $north_row $index 0]
  if {$right - $left > [dbu 1.0]} {
    lappend channels [expr {($left + $right) / 2}]
  }
}
if {[llength $channels] < 2} {
  fail "[llength $channels] channels in the north row, too few for the cluster grid"
}
set column_pitch [expr {([lindex $channels end] - [lindex $channels 0]) / ([llength $channels] - 1)}]
while {[lindex $channels 0] - $column_pitch > [$core xMin] + [dbu $::env(SPARE_EDGE_MIN)]} {
  set channels [linsert $channels 0 [expr {[lindex $channels 0] - $column_pitch}]]
}
set middle [expr {($payload_top + $pending_bottom) / 2}]
set row_pitch [expr {$middle - ($payload_bottom + $payload_top) / 2}]
set grid [dict create]
set grid_rows [list [expr {$middle - $row_pitch}] $middle [expr {$middle + $row_pitch}]]
if {[info exists ::env(SPARE_ROWS)] && $::env(SPARE_ROWS) ne ""} {
  set grid_rows [lmap y $::env(SPARE_ROWS) {expr {[$core yMin] + [dbu $y]}}]
  set row_pitch [expr {([lindex $grid_rows end] - [lindex $grid_rows 0]) / ([llength $grid_rows] - 1)}]
}
for {set row 0} {$row < [llength $grid_rows]} {incr row} {
  for {set column 0} {$column < [llength $channels]} {incr column} {
    dict set grid r${row}c${column} [list [lindex $channels $column] [lindex $grid_rows $row]]
  }
}

# plan: per cluster, each type with its master and count
proc spare_type {master clock} {
  set type [string tolower [lindex [split $master _] 0]]
  if {[string match SDF* $master]} {
    append type _$clock
  }
  return $type
}

set plan [dict create]
set type_masters [dict create]
set type_clusters [dict create]
dict for {cluster point} $grid {
  set cells [list $::env(SPARE_CLOCK) $::env(SPARE_CELLS)]
  if {$cluster in $::env(SPARE_CSR_CLUSTERS)} {
    lappend cells $::env(SPARE_CLOCK) $::env(SPARE_CSR_CELLS)
  }
  if {$cluster in $::env(SPARE_REG_CLUSTERS)} {
    lappend cells $::env(SCAN_OWN_CLOCK) $::env(SPARE_REG_CELLS)
  }
  foreach {clock list} $cells {
    foreach {master count} $list {
      set type [spare_type $master $clock]
      dict set type_masters $type $master
      dict set plan $cluster $type [list $master [expr {[dict exists $plan $cluster $type] ? [lindex [dict get $plan $cluster $type] 1] + $count : $count}]]
      dict set type_clusters $type $cluster 1
    }
  }
  dict set plan $cluster tie [list $tie_cell $::env(SPARE_BLOCK_ROWS)]
}
foreach name {SPARE_REG_CLUSTERS SPARE_CSR_CLUSTERS} {
  foreach cluster $::env($name) {
    if {![dict exists $grid $cluster]} {
      fault plan "$name names $cluster, which is not on the [llength $channels] x 3 grid"
    }
  }
}

# spares in the design, by name
set spares [dict create]
set ties [dict create]
set found [dict create]
set pattern "^[string map {. \\.} $prefix]_(r\[0-9\]+c\[0-9\]+)_(.+)_(\[0-9\]+)\$"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${prefix}_* $name]} {
    continue
  }
  if {![regexp $pattern $name -> cluster type number]} {
    fault extra "$name is not named as a spare of a cluster"
    continue
  }
  dict set found $cluster $type $number $inst
  if {$type eq "tie"} {
    dict set ties $name [list $inst $cluster]
  } else {
    dict set spares $name [list $inst $cluster $type]
  }
}
if {[dict size $spares] == 0} {
  fail "no cell named ${prefix}_* in $database"
}

# used spares and moved pins of the change record, when one is given
set record_file [expr {[info exists ::env(SPARES_RECORD)] ? $::env(SPARES_RECORD) : ""}]
set used [dict create]
set record_pins [dict create]
set moved_pins 0
if {$record_file ne ""} {
  if {![file exists $record_file]} {
    fail "no $record_file"
  }
  set record_header "kind,instance,cluster,master,function,x_um,y_um,target_x_um,target_y_um,distance_um,connections"
  set handle [open $record_file]
  set header_seen 0
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {!$header_seen} {
      if {$line ne $record_header} {
        fail "$record_file line $line_number is not the record's header"
      }
      set header_seen 1
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 11} {
      fail "$record_file line $line_number has [llength $fields] fields, not 11"
    }
    lassign $fields kind name cluster master
    set connections [dict create]
    foreach connection [split [lindex $fields 10] ";"] {
      if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $connection -> pin net_name]} {
        fail "$record_file line $line_number: connection '$connection' not understood"
      }
      dict set connections $pin $net_name
    }
    if {[dict size $connections] == 0} {
      fail "$record_file line $line_number names no connection"
    }
    switch -- $kind {
      spare {
        if {![dict exists $spares $name]} {
          fault record "the record uses $name, which is no spare in $database"
          continue
        }
        lassign [dict get $spares $name] inst spare_cluster
        if {$spare_cluster ne $cluster || [[$inst getMaster] getName] ne $master} {
          fault record "the record gives $name as $master in $cluster, the design has [[$inst getMaster] getName] in $spare_cluster"
        }
        if {[dict exists $used $name]} {
          fault record "the record uses $name twice"
        }
        foreach pin [dict keys $connections] {
          if {[$inst findITerm $pin] eq "NULL"} {
            fault record "the record connects $name/$pin, a pin that [[$inst getMaster] getName] lacks"
          }
        }
        if {[string match SDF* $master]} {
          foreach pin {CLK SE SI} {
            if {[dict exists $connections $pin]} {
              fault record_scan "the record moves $name/$pin, which a used flop keeps"
            }
          }
        }
        dict set used $name $connections
      }
      pin {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          fault record "the record moves a pin of $name, which is not in $database"
          continue
        }
        dict for {pin net_name} $connections {
          incr moved_pins
          set iterm [$inst findITerm $pin]
          set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
          if {$net eq "NULL" || [$net getName] ne $net_name} {
            fault connection "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $net_name as recorded"
          }
        }
      }
      default {
        fail "$record_file line $line_number is of kind '$kind', neither spare nor pin"
      }
    }
    dict for {pin net_name} $connections {
      dict set record_pins $name/$pin $net_name
    }
  }
  close $handle
  if {!$header_seen} {
    fail "$record_file has no header"
  }
  if {[dict size $used] == 0} {
    fail "$record_file uses no spare"
  }
}

# each cluster against the plan
set clusters_matched 0
foreach cluster [lsort -dictionary [lsort -unique [concat [dict keys $plan] [dict keys $found]]]] {
  set before [llength $faults]
  set planned [expr {[dict exists $plan $cluster] ? [dict get $plan $cluster] : {}}]
  dict for {type item} $planned {
    lassign $item master count
    for {set number 0} {$number < $count} {incr number} {
      set name ${prefix}_${cluster}_${type}_$number
      if {![dict exists $found $cluster $type $number]} {
        fault missing "$name ($master) is missing"
        continue
      }
      set actual [[[dict get $found $cluster $type $number] getMaster] getName]
      if {$actual ne $master} {
        fault resized "$name is $actual, not $master"
      }
    }
  }
  if {[dict exists $found $cluster]} {
    dict for {type numbers} [dict get $found $cluster] {
      set count [expr {[dict exists $planned $type] ? [lindex [dict get $planned $type] 1] : 0}]
      dict for {number inst} $numbers {
        if {$number >= $count} {
          fault extra "[$inst getName] ([[$inst getMaster] getName]) is not in the plan"
        }
      }
    }
  }
  if {[dict exists $grid $cluster] && [dict exists $found $cluster]} {
    set place [dict get $grid $cluster]
    dict for {type numbers} [dict get $found $cluster] {
      dict for {number inst} $numbers {
        set away [distance [centre $inst] $place]
        if {$away > $cluster_reach} {
          fault placement [format "%s is %.1f um from its cluster's place (%.1f, %.1f)" [$inst getName] $away \
            [microns [lindex $place 0]] [microns [lindex $place 1]]]
        }
      }
    }
  }
  if {[llength $faults] == $before} {
    incr clusters_matched
  }
}

# counts by type and region
set counts [dict create]
set positions [dict create]
dict for {name item} $spares {
  lassign $item inst cluster type
  set point [centre $inst]
  dict incr counts "$type [region $point]"
  dict lappend positions $type $point
}

# cluster minimums, on the cells that each cluster holds
set master_counts [dict create]
dict for {name item} $spares {
  lassign $item inst cluster type
  dict incr master_counts "$cluster [[$inst getMaster] getName]"
}
set short_clusters [dict create]
foreach cluster [lsort -dictionary [dict keys $grid]] {
  foreach {master minimum} $cluster_min {
    set count [expr {[dict exists $master_counts "$cluster $master"] ? [dict get $master_counts "$cluster $master"] : 0}]
    if {$count < $minimum} {
      fault short "$cluster holds $count $master, fewer than $minimum"
      dict set short_clusters $cluster 1
    }
  }
}

# register block: the box between the 20th and 80th percentiles of its flops' centres on each
# axis, so that the few flops that placement pulls toward far logic do not stretch it
set csr_xs {}
set csr_ys {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [dict exists $spares [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  foreach pattern $::env(SPARE_CSR_INSTANCES) {
    if {[string match $pattern [$inst getName]]} {
      lassign [centre $inst] x y
      lappend csr_xs $x
      lappend csr_ys $y
      break
    }
  }
}
if {[llength $csr_xs] == 0} {
  fail "no placed flop matches SPARE_CSR_INSTANCES ($::env(SPARE_CSR_INSTANCES)), so no register block"
}
set csr_xs [lsort -real $csr_xs]
set csr_ys [lsort -real $csr_ys]
set low [expr {round(0.2 * ([llength $csr_xs] - 1))}]
set high [expr {round(0.8 * ([llength $csr_xs] - 1))}]
set csr_box [list [lindex $csr_xs $low] [lindex $csr_ys $low] [lindex $csr_xs $high] [lindex $csr_ys $high]]

# unused spares within reach of the register block
proc box_distance {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  return [microns [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]]
}
set csr_flops 0
set csr_gates 0
set csr_selects 0
set csr_clusters [dict create]
dict for {name item} $spares {
  lassign $item inst cluster type
  set master [[$inst getMaster] getName]
  if {[dict exists $used $name] || [box_distance [centre $inst] $csr_box] > $spare_reach} {
    continue
  }
  if {[string match SDF* $master]} {
    if {$type ne [spare_type $master $::env(SPARE_CLOCK)]} {
      continue
    }
    incr csr_flops
  } elseif {![string match ICG* $master]} {
    incr csr_gates
    incr csr_selects [regexp {^(AOI22|OAI22|AO22|OA22)} $master]
  } else {
    continue
  }
  dict set csr_clusters $cluster 1
}
if {$csr_flops < $::env(SPARE_CSR_FLOPS)} {
  fault csr "$csr_flops unused $::env(SPARE_CLOCK) spare flops lie within [format %.0f $spare_reach] um of the register block, fewer than $::env(SPARE_CSR_FLOPS)"
}
if {$csr_gates < $::env(SPARE_CSR_GATES)} {
  fault csr "$csr_gates unused spare gates lie within [format %.0f $spare_reach] um of the register block, fewer than $::env(SPARE_CSR_GATES)"
}

# ties: own net, loads on spares of the cluster alone
set tied_pins 0
dict for {name item} $ties {
  lassign $item inst cluster
  set output [signal_output $inst]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    continue
  }
  regsub {_tie_([0-9]+)$} $name {_tied_\1} net_name
  if {[$net getName] ne $net_name} {
    fault tie "tie $name drives net [$net getName], not $net_name"
  }
  foreach load [loads_of $net $output] {
    lassign $load kind object
    if {$kind eq "port"} {
      fault shared "tie $name drives port [$object getName]"
      continue
    }
    set load_name [[$object getInst] getName]
    if {![dict exists $spares $load_name] || [lindex [dict get $spares $load_name] 1] ne $cluster} {
      fault shared "tie $name drives [pin_name $object], which is no spare of $cluster"
    }
  }
}

# pins of every spare
set flops {}
set clock_pins 0
set enable_pins 0
set used_pins 0
dict for {name item} $spares {
  lassign $item inst cluster type
  set is_used [dict exists $used $name]
  set flop [string match SDF* [[$inst getMaster] getName]]
  set gate [string match ICG* [[$inst getMaster] getName]]
  if {$flop} {
    lappend flops $name
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[$iterm isOutputSignal]} {
      if {$is_used && [dict exists $used $name $pin]} {
        incr used_pins
        if {$net_name ne [dict get $used $name $pin]} {
          fault connection "$name/$pin is on $net_name, not on [dict get $used $name $pin] as recorded"
        }
        continue
      }
      if {$flop && $pin eq "QN"} {
        continue
      }
      if {$net ne "NULL" && [llength [loads_of $net $iterm]]} {
        set loads [lmap load [loads_of $net $iterm] {
          expr {[lindex $load 0] eq "port" ? [[lindex $load 1] getName] : [pin_name [lindex $load 1]]}
        }]
        fault output "$name/$pin drives [join [lrange $loads 0 2] {, }][expr {[llength $loads] > 3 ? " and [expr {[llength $loads] - 3}] more" : ""}]"
      }
      continue
    }
    if {![$iterm isInputSignal] || ($flop && $pin eq "SI")} {
      continue
    }
    if {($flop || $gate) && $pin eq "CLK"} {
      incr clock_pins
      set clock [expr {$gate ? $::env(SPARE_CLOCK) : [lindex [regexp -inline {_(clk_.*)$} $type] 1]}]
      lassign [source_port $net 0] port inversions gated blocked
      if {[llength $gated]} {
        fault clock "$name/CLK is behind clock gate [lindex $gated 0]"
      } elseif {$port eq ""} {
        fault clock "$name/CLK does not reach a clock port through buffers: stopped at $blocked"
      } elseif {$clock ne "" && $port ne $clock} {
        fault clock "$name/CLK comes from $port, not $clock"
      }
      continue
    }
    if {($flop || $gate) && $pin eq "SE"} {
      incr enable_pins
      lassign [source_port $net 0] port inversions gated blocked
      if {$port ne $scan_enable || $inversions % 2} {
        fault enable "$name/SE does not follow $scan_enable: [expr {$port eq "" ? "stopped at $blocked" : "$port with $inversions inversions"}]"
      }
      continue
    }
    # a used spare must have left its tie for the recorded net
    if {$is_used} {
      incr used_pins
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      set tie_driven [expr {$driver ne "" && [lindex $driver 0] eq "pin"
        && [dict exists $ties [[[lindex $driver 1] getInst] getName]]}]
      if {$tie_driven || [string match ${prefix}_*_tied_* $net_name]} {
        fault used_tied "$name/$pin is still on tie net $net_name"
      } elseif {![dict exists $used $name $pin]} {
        fault connection "$name/$pin is on $net_name, which the record does not name"
      } elseif {$net_name ne [dict get $used $name $pin]} {
        fault connection "$name/$pin is on $net_name, not on [dict get $used $name $pin] as recorded"
      }
      continue
    }
    incr tied_pins
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq ""} {
      fault input "$name/$pin is on no driven net"
      continue
    }
    lassign $driver kind object
    set tie_name [expr {$kind eq "pin" ? [[$object getInst] getName] : ""}]
    if {![dict exists $ties $tie_name] || [[[$object getInst] getMaster] getName] ne $tie_cell} {
      set source [expr {$kind eq "port" ? "port [$object getName]" : [pin_name $object]}]
      fault input "$name/$pin is on [$net getName] from $source, not on a spare tie"
      continue
    }
    set tie [$object getInst]
    set away [distance [centre $tie] [centre $inst]]
    if {[lindex [dict get $ties $tie_name] 1] ne $cluster || $away > $tie_reach} {
      fault reach [format "%s/%s is on tie %s, %.1f um away" $name $pin $tie_name $away]
    }
  }
}

# a spare's scan output passes buffers, delay cells and inverters to exactly one scan input or scan port
foreach name $flops {
  set inst [lindex [dict get $spares $name] 0]
  set output [$inst findITerm QN]
  set net [$output getNet]
  set from $output
  while {$net ne "NULL"} {
    set loads [loads_of $net $from]
    if {$from eq $output && [dict exists $used $name]} {
      set loads [lmap load $loads {
        lassign $load kind object
        if {$kind eq "pin" && [dict exists $record_pins [pin_name $object]]
            && [dict get $record_pins [pin_name $object]] eq [$net getName]} {
          continue
        }
        set load
      }]
    }
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      fault scan_output "$name/QN reaches [llength $loads] pins on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port" || [[$object getMTerm] getName] eq "SI"} {
      break
    }
    set next [$object getInst]
    if {![is_buffer $next] && ![is_inverter $next]} {
      fault scan_output "$name/QN drives [pin_name $object] ([[$next getMaster] getName])"
      break
    }
    set from [signal_output $next]
    set net [$from getNet]
  }
}

# the scan source of a net: the flop whose QN or the port that drives it, back through buffers, delay
# cells and inverters, since repair may put a scan load behind an inverter pair
proc scan_source {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list port [$object getName]]
    }
    set inst [$object getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$object getMTerm] getName] eq "QN"} {
      return [list flop [$inst getName]]
    }
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      return ""
    }
    set net [[signal_input $inst] getNet]
  }
  return ""
}

# each scan flop and scan output after its source
set followers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source ne ""} {
    dict lappend followers $source [list flop [$inst getName]]
  }
}
set chain_count $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port ne "NULL"} {
    set source [scan_source [$port getNet]]
    if {$source ne ""} {
      dict lappend followers $source [list port "scan_out\[$chain\]"]
    }
  }
}

# chains from scan_in to scan_out
set on_chain [dict create]
set chain_position [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_name "scan_out\[$chain\]"
  set length 0
  set last [list port "scan_in\[$chain\]"]
  while 1 {
    set next [expr {[dict exists $followers $last] ? [dict get $followers $last] : {}}]
    if {[llength $next] != 1} {
      fault chain_broken "chain $chain [expr {[llength $next] ? "forks to [llength $next] scan inputs" : "ends"}] after [lindex $last 1]"
      break
    }
    lassign [lindex $next 0] kind name
    if {$kind eq "port"} {
      if {$name ne $out_name} {
        fault chain_broken "chain $chain reaches port $name after [lindex $last 1]"
      }
      break
    }
    if {[dict exists $on_chain $name]} {
      fault chain_broken "chain $chain meets $name again, already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    incr length
    dict set chain_position $name [list $chain $length]
    set last [list flop $name]
  }
  lappend lengths $length
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    fault chain_length "chain $chain holds $length flops, over $::env(SCAN_MAX_LENGTH)"
  }
}
set chained 0
foreach name $flops {
  if {[dict exists $on_chain $name]} {
    incr chained
  } else {
    fault off_chain "$name is on no scan chain"
  }
}

# farthest point of the rows from each type
# Rows at one height share a centre line. On each line the squared distance to a spare is a
# parabola in x, so the lower envelope of those parabolas gives the nearest spare at every sample in
# one pass over the sorted samples.
proc line_farthest {points y samples} {
  set centres {}
  set heights {}
  foreach point $points {
    lassign $point px py
    set height [expr {($py - $y) * ($py - $y)}]
    if {[llength $centres] && [lindex $centres end] == $px} {
      if {$height < [lindex $heights end]} {
        lset heights end $height
      }
      continue
    }
    lappend centres $px
    lappend heights $height
  }
  set hull [list 0]
  set bounds [list -1e30 1e30]
  for {set index 1} {$index < [llength $centres]} {incr index} {
    set cx [lindex $centres $index]
    set offset [expr {[lindex $heights $index] + $cx * $cx}]
    while 1 {
      set last [lindex $hull end]
      set lx [lindex $centres $last]
      set cross [expr {($offset - [lindex $heights $last] - $lx * $lx) / (2.0 * ($cx - $lx))}]
      if {$cross > [lindex $bounds end-1]} {
        break
      }
      set hull [lrange $hull 0 end-1]
      set bounds [lreplace $bounds end-1 end-1]
    }
    lappend hull $index
    lset bounds end $cross
    lappend bounds 1e30
  }
  set position 0
  set worst -1.0
  set worst_x 0.0
  foreach x $samples {
    while {[lindex $bounds [expr {$position + 1}]] < $x} {
      incr position
    }
    set nearest [lindex $hull $position]
    set gap [expr {$x - [lindex $centres $nearest]}]
    set square [expr {$gap * $gap + [lindex $heights $nearest]}]
    if {$square > $worst} {
      set worst $square
      set worst_x $x
    }
  }
  return [list $worst $worst_x]
}

set lines [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend lines [expr {([$box yMin] + [$box yMax]) / 2.0}] [list [$box xMin] [$box xMax]]
}
if {[dict size $lines] == 0} {
  fail "no rows in $database"
}
set step [dbu $sample_step]
set samples [dict create]
set sample_count 0
dict for {y segments} $lines {
  set xs {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment x1 x2
    for {set x $x1} {$x < $x2} {incr x $step} {
      lappend xs [expr {double($x)}]
    }
    lappend xs [expr {double($x2)}]
  }
  dict set samples $y $xs
  incr sample_count [llength $xs]
}

set farthest [dict create]
dict for {type points} $positions {
  set points [lsort -real -index 0 $points]
  set worst -1.0
  dict for {y xs} $samples {
    lassign [line_farthest $points $y $xs] square x
    if {$square > $worst} {
      set worst $square
      set worst_point [list $x $y]
    }
  }
  dict set farthest $type [list [microns [expr {sqrt($worst)}]] $worst_point rows]
}

# design flops on the register clock against its spare flops
set own_clock $::env(SCAN_OWN_CLOCK)
set own_flops 0
set own_points {}
set farthest_own [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [dict exists $spares [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [clock_port [$clock_pin getNet]] ne $own_clock} {
    continue
  }
  incr own_flops
  set point [centre $inst]
  lappend own_points $point
  dict for {type clusters} $type_clusters {
    if {[dict size $clusters] == [dict size $grid] || ![string match *_$own_clock $type]} {
      continue
    }
    set nearest 1e30
    foreach spare [expr {[dict exists $positions $type] ? [dict get $positions $type] : {}}] {
      set nearest [expr {min($nearest, [distance $point $spare])}]
    }
    if {![dict exists $farthest_own $type] || $nearest > [lindex [dict get $farthest_own $type] 0]} {
      dict set farthest_own $type [list $nearest $point [$inst getName]]
    }
  }
}
foreach type [dict keys $type_clusters] {
  if {[dict size [dict get $type_clusters $type]] == [dict size $grid]} {
    set limit $spare_reach
  } elseif {[string match *_$own_clock $type]} {
    if {$own_flops == 0} {
      fault reach_far "no design flop on $own_clock to measure $type against"
      continue
    }
    lassign [dict get $farthest_own $type] gap point flop
    dict set farthest $type [list $gap $point flops]
    set limit $spare_reach
  } else {
    continue
  }
  if {![dict exists $farthest $type]} {
    fault reach_far "no $type spare to measure"
    continue
  }
  lassign [dict get $farthest $type] gap point
  if {$gap > $limit} {
    fault reach_far [format "%s lies %.1f um from (%.1f, %.1f), over %.0f um" $type $gap \
      [microns [lindex $point 0]] [microns [lindex $point 1]] $limit]
  }
}

# spares left unused after the change, by type and region and by cluster, with their reach
set left_counts [dict create]
set left_positions [dict create]
set left_by_cluster [dict create]
set used_flops 0
set used_flops_chained 0
dict for {name item} $spares {
  lassign $item inst cluster type
  if {[dict exists $used $name]} {
    if {$name in $flops} {
      incr used_flops
      incr used_flops_chained [dict exists $on_chain $name]
    }
    continue
  }
  set point [centre $inst]
  dict incr left_counts "$type [region $point]"
  dict lappend left_positions $type $point
  dict incr left_by_cluster "$cluster $type"
}
set left_farthest [dict create]
if {$record_file ne ""} {
  dict for {type clusters} $type_clusters {
    if {![dict exists $left_positions $type]} {
      continue
    }
    set points [lsort -real -index 0 [dict get $left_positions $type]]
    if {[dict size $clusters] == [dict size $grid]} {
      set worst -1.0
      dict for {y xs} $samples {
        lassign [line_farthest $points $y $xs] square x
        if {$square > $worst} {
          set worst $square
          set worst_point [list $x $y]
        }
      }
      dict set left_farthest $type [list [microns [expr {sqrt($worst)}]] $worst_point rows]
    } elseif {[string match *_$own_clock $type] && [llength $own_points]} {
      set worst -1.0
      foreach point $own_points {
        set nearest 1e30
        foreach spare $points {
          set nearest [expr {min($nearest, [distance $point $spare])}]
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_point $point
        }
      }
      dict set left_farthest $type [list $worst $worst_point flops]
    }
  }
}

# the change's list of the spares left, by cluster and master
set left_file [expr {[info exists ::env(SPARES_LEFT)] ? $::env(SPARES_LEFT) : ""}]
set left_compared 0
if {$left_file ne ""} {
  if {$record_file eq ""} {
    fail "SPARES_LEFT is given without SPARES_RECORD"
  }
  if {![file exists $left_file]} {
    fail "no $left_file"
  }
  set handle [open $left_file]
  set columns {}
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "cluster"} {
      set columns [lrange $words 1 end]
      continue
    }
    if {![llength $columns] || [llength $words] != [llength $columns] + 1} {
      fail "$left_file line $line_number not understood"
    }
    set row [lindex $words 0]
    foreach column $columns count [lrange $words 1 end] {
      if {![string is integer -strict $count]} {
        fail "$left_file line $line_number: count '$count' not understood"
      }
      # the list counts spare flops of the spare clock alone, the only ones a change can take
      set type [spare_type $column $::env(SPARE_CLOCK)]
      if {![dict exists $type_masters $type]} {
        fault left "$left_file names $column, which is no spare type of the plan"
        continue
      }
      switch -- $row {
        total {
          set actual 0
          dict for {key value} $left_by_cluster {
            if {[lindex $key 1] eq $type} {
              incr actual $value
            }
          }
        }
        used {
          set actual 0
          foreach name [dict keys $used] {
            if {[lindex [dict get $spares $name] 2] eq $type} {
              incr actual
            }
          }
        }
        default {
          if {![dict exists $grid $row]} {
            fail "$left_file line $line_number names $row, which is no cluster of the grid"
          }
          set actual [expr {[dict exists $left_by_cluster "$row $type"] ? [dict get $left_by_cluster "$row $type"] : 0}]
        }
      }
      incr left_compared
      if {$actual != $count} {
        fault left "$left_file gives $count $column for $row, the design leaves $actual"
      }
    }
  }
  close $handle
  if {$left_compared == 0} {
    fail "$left_file holds no counts"
  }
}

# summary
say "spares of $database"
say [format "%d spares and %d ties in %d clusters, on a grid of %d x 3 at %.2f x %.2f um, %d of %d clusters as planned" \
  [dict size $spares] [dict size $ties] [dict size $found] [llength $channels] [microns $column_pitch] \
  [microns $row_pitch] $clusters_matched [dict size $grid]]
set east_limit ""
if {$log_bottom < 1e30} {
  set east_limit [format " below y %.2f" [microns $log_bottom]]
}
say [format "regions: west x < %.2f, east x > %.2f%s, south y < %.2f, north y > %.2f, middle between" \
  [microns $west_edge] [microns $east_edge] $east_limit [microns $payload_top] [microns $pending_bottom]]
say ""
set header [format "%-18s %-20s" type master]
foreach region $regions {
  append header [format " %6s" $region]
}
append header [format " %6s %6s %9s  %s" total plan farthest at]
say $header
set totals [dict create]
foreach type [lsort -unique [concat [dict keys $type_masters] [dict keys $positions]]] {
  set master [expr {[dict exists $type_masters $type] ? [dict get $type_masters $type] : "(not planned)"}]
  set line [format "%-18s %-20s" $type $master]
  set total 0
  foreach region $regions {
    set count [expr {[dict exists $counts "$type $region"] ? [dict get $counts "$type $region"] : 0}]
    append line [format " %6d" $count]
    incr total $count
    dict incr totals $region $count
  }
  set planned 0
  dict for {cluster types} $plan {
    if {[dict exists $types $type]} {
      incr planned [lindex [dict get $types $type] 1]
    }
  }
  append line [format " %6d %6d" $total $planned]
  if {[dict exists $farthest $type]} {
    lassign [dict get $farthest $type] gap point kind
    append line [format " %6.1f um  %s (%.1f, %.1f)" $gap [expr {$kind eq "rows" ? "row" : "flop"}] \
      [microns [lindex $point 0]] [microns [lindex $point 1]]]
  }
  say $line
}
set line [format "%-18s %-20s" total ""]
set total 0
foreach region $regions {
  append line [format " %6d" [dict get $totals $region]]
  incr total [dict get $totals $region]
}
say "$line [format { %6d} $total]"
say ""
say [format "farthest: %d points every %.1f um on the centre lines of %d rows, limit %.0f um" \
  $sample_count $sample_step [llength [$block getRows]] $spare_reach]
say [format "farthest %s flop: from the %d design flops on %s, limit %.0f um" $own_clock $own_flops $own_clock $spare_reach]
say [format "ties: %d inputs checked for a tie of their cluster within %.0f um" $tied_pins $tie_reach]
set minimums [join [lmap {master count} $cluster_min {list $count $master}] {, }]
say [format "cluster minimums: %s, %d of %d clusters under them" $minimums [dict size $short_clusters] [dict size $grid]]
lassign $csr_box x1 y1 x2 y2
say [format "register block: %d flops of %s, box (%.1f, %.1f) to (%.1f, %.1f) between their 20th and 80th percentiles" \
  [llength $csr_xs] $::env(SPARE_CSR_INSTANCES) [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
say [format "register block: within %.0f um, unused, %d %s flops (at least %d), %d gates (at least %d) of which %d two-way selects, in %s" \
  $spare_reach $csr_flops $::env(SPARE_CLOCK) $::env(SPARE_CSR_FLOPS) $csr_gates $::env(SPARE_CSR_GATES) $csr_selects \
  [expr {[dict size $csr_clusters] ? [join [lsort -dictionary [dict keys $csr_clusters]] { }] : "no cluster"}]]
say [format "chains: %d traced, %d flops, longest %d with a limit of %d, %d of %d spare flops on them" \
  $chain_count [dict size $on_chain] [tcl::mathfunc::max {*}$lengths] $::env(SCAN_MAX_LENGTH) $chained [llength $flops]]
say [format "clocks: %d spare clock pins checked for an ungated branch, %d scan enable pins for %s" \
  $clock_pins $enable_pins $scan_enable]
if {$record_file ne ""} {
  say ""
  say "left unused after the change in $record_file"
  say [string map {farthest "   reach" "  plan" "  used"} $header]
  set left_totals [dict create]
  foreach type [lsort -unique [concat [dict keys $type_masters] [dict keys $positions]]] {
    set master [expr {[dict exists $type_masters $type] ? [dict get $type_masters $type] : "(not planned)"}]
    set line [format "%-18s %-20s" $type $master]
    set total 0
    foreach region $regions {
      set count [expr {[dict exists $left_counts "$type $region"] ? [dict get $left_counts "$type $region"] : 0}]
      append line [format " %6d" $count]
      incr total $count
      dict incr left_totals $region $count
    }
    set placed [expr {[dict exists $positions $type] ? [llength [dict get $positions $type]] : 0}]
    append line [format " %6d %6d" $total [expr {$placed - $total}]]
    if {[dict exists $left_farthest $type]} {
      lassign [dict get $left_farthest $type] gap point kind
      append line [format " %6.1f um  %s (%.1f, %.1f)" $gap [expr {$kind eq "rows" ? "row" : "flop"}] \
        [microns [lindex $point 0]] [microns [lindex $point 1]]]
    }
    say $line
  }
  set line [format "%-18s %-20s" total ""]
  set total 0
  foreach region $regions {
    append line [format " %6d" [dict get $left_totals $region]]
    incr total [dict get $left_totals $region]
  }
  say "$line [format { %6d %6d} $total [expr {[dict size $spares] - $total}]]"
  say ""
  say "reach of the spares left is shown for the next change and held to no limit"
  say [format "used: %d spares and %d moved pins in the record, %d pins of used spares checked against it" \
    [dict size $used] $moved_pins $used_pins]
  say [format "used flops: %d of %d on a chain, with clock and scan enable checked as above" \
    $used_flops_chained $used_flops]
  foreach name [lsort -dictionary [dict keys $used]] {
    if {[dict exists $chain_position $name]} {
      lassign [dict get $chain_position $name] chain position
      set clock_net [[[lindex [dict get $spares $name] 0] findITerm CLK] getNet]
      say [format "  %s on chain %d, flop %d from scan_in\[%d\], CLK on %s" $name $chain $position $chain \
        [expr {$clock_net eq "NULL" ? "no net" : [$clock_net getName]}]]
    }
  }
  if {$left_file ne ""} {
    say "spares left: $left_compared counts compared with $left_file"
  }
}
say [format "run time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

set labels [list plan "cluster off the grid" missing missing extra extra resized resized \
  placement "away from its cluster" input "input not on a tie" reach "tie out of reach" tie "misnamed tie net" \
  shared "tie load outside its cluster" output "loaded output" scan_output "scan output with other loads" \
  chain_broken "broken chain" chain_length "chain too long" off_chain "flop on no chain" \
  clock "clock not an ungated branch" enable "scan enable off $scan_enable" reach_far "type out of reach" \
  record "record entry unlike the design" record_scan "record moves a scan pin" connection "pin off its recorded net" \
  used_tied "used spare input still tied" left "count unlike the spares-left list" \
  short "cluster under its minimum" csr "register block short of spares"]
if {[llength $faults] == 0} {
  say "faults: none"
  say "spares: PASS"
  exit 0
}
say ""
say "faults: [llength $faults][expr {[llength $faults] > 20 ? ", the first 20" : ""}]"
foreach message [lrange $faults 0 19] {
  say "  $message"
}
set classes {}
foreach {class label} $labels {
  if {[dict exists $fault_counts $class]} {
    lappend classes "$label [dict get $fault_counts $class]"
  }
}
fail "[llength $faults] faults: [join $classes {, }]"
