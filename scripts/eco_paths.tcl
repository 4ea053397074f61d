set scope $::env(ECO_PATHS_SCOPE)
set mode $::env(ECO_PATHS_MODE)
set corner $::env(ECO_PATHS_CORNER)
set run [expr {$scope in {nets wires} ? $scope : "$scope $mode $corner"}]
set summary [open $::env(ECO_PATHS_REPORT) w]

proc say {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {message} {
  say "eco paths $::run: FAIL, $message"
  exit 1
}

# used spares and moved pins as {instance master {pin net ..}}
proc read_record {path} {
  set spares {}
  set pins {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match kind,* $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 11} {
      fail "$path: line not understood: $line"
    }
    set connections {}
    foreach connection [split [lindex $fields 10] ";"] {
      if {![regexp {^([A-Z0-9]+)=(\S+)$} $connection -> pin net]} {
        fail "$path: connection '$connection' not understood"
      }
      lappend connections $pin $net
    }
    set row [list [lindex $fields 1] [lindex $fields 3] $connections]
    switch [lindex $fields 0] {
      spare { lappend spares $row }
      pin { lappend pins $row }
      default { fail "$path: row of kind '[lindex $fields 0]'" }
    }
  }
  close $file
  if {![llength $spares] || ![llength $pins]} {
    fail "$path: [llength $spares] spares and [llength $pins] moved pins"
  }
  return [list $spares $pins]
}

proc find_inst {block name master} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName], not $master"
  }
  return $inst
}

set inputs {CHECK_DB ECO_PATHS_RECORD}
if {$scope eq "wires"} {
  lappend inputs ECO_PATHS_BASE_NETS
} elseif {$scope ne "nets"} {
  lappend inputs ECO_PATHS_SDC ECO_PATHS_SPEF
}
foreach name $inputs {
  if {![file exists $::env($name)]} {
    fail "no $::env($name)"
  }
}
lassign [read_record $::env(ECO_PATHS_RECORD)] spares moved
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc routed_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double([[$net getBlock] getDbUnitsPerMicron])}]
}

# the base's net of every record pin, with its routed length there
if {$scope eq "nets"} {
  say "== nets of the record pins in the base"
  set count 0
  set existing [dict create]
  foreach row [concat $spares $moved] {
    lassign $row name master connections
    set inst [find_inst $block $name $master]
    foreach {pin net} $connections {
      set old [[$inst findITerm $pin] getNet]
      if {$old eq "NULL"} {
        say "pin $name/$pin -"
      } else {
        say [format "pin %s/%s %s %.2f" $name $pin [$old getName] [routed_um $old]]
      }
      incr count
      set base_net [$block findNet $net]
      if {$base_net ne "NULL"} {
        dict set existing $net [routed_um $base_net]
      }
    }
  }
  dict for {net length} $existing {
    say [format "net %s %.2f" $net $length]
  }
  say "eco paths nets: PASS, $count record pins, [dict size $existing] of their ECO nets already in the base"
  exit 0
}

# every record pin on its record net, except in the base, which still has the release 1.1 nets
if {$scope ne "base"} {
  foreach row [concat $spares $moved] {
    lassign $row name master connections
    set inst [find_inst $block $name $master]
    foreach {pin net} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        fail "$name/$pin is not on $net"
      }
    }
  }
}

# routed length of the new nets and of every net that gained or lost a pin, in the ECO
# database, beside its length in the base
if {$scope eq "wires"} {
  set base_nets [dict create]
  set base_lengths [dict create]
  set file [open $::env(ECO_PATHS_BASE_NETS)]
  set passed 0
  while {[gets $file line] >= 0} {
    if {[regexp {^pin (\S+) (\S+) ([0-9.]+)$} $line -> pin net length]} {
      dict set base_nets $pin $net
      dict set base_lengths $net $length
    } elseif {[regexp {^net (\S+) ([0-9.]+)$} $line -> net length]} {
      dict set base_lengths $net $length
    } elseif {[regexp {^pin (\S+) -$} $line -> pin]} {
      dict set base_nets $pin ""
    } elseif {[string match "eco paths nets: PASS,*" $line]} {
      set passed 1
    } elseif {![string match "== *" $line]} {
      fail "$::env(ECO_PATHS_BASE_NETS): line not understood: $line"
    }
  }
  close $file
  if {!$passed} {
    fail "$::env(ECO_PATHS_BASE_NETS) has no passing last line"
  }

  set nets [dict create]
  foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
      dict set nets [$net getName] new
    }
  }
  foreach row [concat $spares $moved] {
    lassign $row name master connections
    foreach {pin net} $connections {
      if {![dict exists $base_nets $name/$pin]} {
        fail "$::env(ECO_PATHS_BASE_NETS) gives no base net for $name/$pin"
      }
      if {![dict exists $nets $net]} {
        dict set nets $net gained
      } elseif {[dict get $nets $net] eq "lost"} {
        dict set nets $net both
      }
      set old [dict get $base_nets $name/$pin]
      if {$old ne "" && $old ne $net} {
        set change [expr {[dict exists $nets $old] && [dict get $nets $old] ne "lost" ? "both" : "lost"}]
        dict set nets $old $change
      }
    }
  }

  set rows {}
  dict for {name change} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name in the ECO database"
    }
    set length [routed_um $net]
    set pins [llength [$net getITerms]]
    if {$pins > 1 && $length == 0.0} {
      fail "net $name has $pins pins and no wire"
    }
    set base_length [expr {[dict exists $base_lengths $name] ? [dict get $base_lengths $name] : "-"}]
    lappend rows [list $length $name $change $pins $base_length]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  say "== routed length of the nets of the change"
  say [format "%-44s %-7s %5s %9s %9s %9s" net change pins ECO_um base_um added_um]
  set added_total 0.0
  set longest_new ""
  set table {}
  foreach row $rows {
    lassign $row length name change pins base_length
    set added [expr {$base_length eq "-" ? $length : $length - $base_length}]
    lappend row $added
    lappend table $row
    say [format "%-44s %-7s %5d %9.1f %9s %9.1f" $name $change $pins $length \
      [expr {$base_length eq "-" ? "-" : [format %.1f $base_length]}] $added]
    set added_total [expr {$added_total + $added}]
    if {$change eq "new" && $longest_new eq ""} {
      set longest_new [format "%s %.1f um" $name $length]
    }
  }
  set longest {}
  foreach row [lrange $rows 0 2] {
    lappend longest [format "%s %.1f um" [lindex $row 1] [lindex $row 0]]
  }
  set most_added {}
  foreach row [lrange [lsort -real -decreasing -index 5 $table] 0 2] {
    lappend most_added [format "%s +%.1f um" [lindex $row 1] [lindex $row 5]]
  }
  say [format "eco paths wires: PASS, %d nets (%d new, %d that gained a pin, %d that lost one, %d both), %.1f um more wire on them in all, longest new net %s, most added %s, longest touched %s" \
    [llength $rows] [dict size [dict filter $nets value new]] [dict size [dict filter $nets value gained]] \
    [dict size [dict filter $nets value lost]] [dict size [dict filter $nets value both]] $added_total $longest_new \
    [join $most_added {, }] [join $longest {, }]]
  exit 0
}

set flops {}
set gates {}
foreach row $spares {
  lassign $row name master
  set inst [find_inst $block $name $master]
  if {[string match SDF* $master]} {
    lappend flops $name
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getMTerm] getName]
    }
  }
  if {[llength $outputs] != 1} {
    fail "$name has [llength $outputs] outputs"
  }
  lappend gates [list $name [lindex $outputs 0]]
}
foreach row $moved {
  find_inst $block [lindex $row 0] [lindex $row 1]
}

foreach lib $::env(ECO_PATHS_LIB_FILES) {
  read_liberty $lib
}
set clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_PATHS_SPEF)

# SS for setup, FF for hold
set kind [expr {$corner eq "ff" ? "min" : "max"}]
set check [expr {$corner eq "ff" ? "hold" : "setup"}]

proc sta_pin {inst pin} {
  set found [get_pins -quiet [list $inst/$pin]]
  if {[llength $found] != 1} {
    fail "no pin $inst/$pin in the timer"
  }
  return $found
}

# the worst path of a query over every path group as {slack startpoint endpoint}, empty when
# there is none
proc worst_path {args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $::kind -group_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' of a path of $args"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# In shift the synchronizer bypass takes the core reset straight from rst_core_n, whose hold
# is a false path, so a gate that sees only the reset has no hold path there. Shift lists such
# paths as not timed. Paths out of the flops, and every path in func and mbist, must be found.
set worst ""
set timed 0
set untimed 0
proc path_line {label may_be_untimed args} {
  set path [worst_path {*}$args]
  if {$path eq ""} {
    if {!($may_be_untimed && $::mode eq "shift")} {
      fail "no $::check path $label"
    }
    say "$label: not timed"
    incr ::untimed
    return
  }
  lassign $path slack start end
  say [format "%s: %s to %s, slack %.1f ps" $label $start $end $slack]
  incr ::timed
  if {$::worst eq "" || $slack < [lindex $::worst 0]} {
    set ::worst [list $slack $label $start $end]
  }
}

if {$scope eq "eco"} {
  say "== (a) $check paths into the used spare flops, $mode, $corner"
  foreach flop $flops {
    path_line "into $flop/D" 1 -to [sta_pin $flop D]
  }

  say "== (b) $check paths out of the used spare flops, $mode, $corner"
  foreach flop $flops {
    path_line "out of $flop/QN" 0 -from [sta_pin $flop CLK] -through [sta_pin $flop QN]
  }

  say "== (c) $check paths through the used spare gates, $mode, $corner"
  foreach gate $gates {
    lassign $gate name output
    path_line "through $name/$output" 1 -through [sta_pin $name $output]
  }
}

say "== (d) $check paths into the read data, $mode, $corner"
foreach row $moved {
  path_line "into [lindex $row 0]/D" 1 -to [sta_pin [lindex $row 0] D]
}

say "== worst $check path, $mode, $corner"
if {$worst eq ""} {
  if {$mode ne "shift"} {
    fail "no worst path"
  }
  say "none timed"
  set result "no path timed"
} else {
  lassign $worst slack label start end
  say [format "%s: %s to %s, slack %.1f ps" $label $start $end $slack]
  set result [format "worst %s slack %.1f ps %s" $check $slack $label]
}
set counted [expr {$scope eq "eco" ? "[llength $flops] spare flops, [llength $gates] spare gates, " : ""}]
say [format "eco paths %s %s %s: PASS, %s%d read-data flops, %d paths timed, %d not timed, %s" \
  $scope $mode $corner $counted [llength $moved] $timed $untimed $result]
