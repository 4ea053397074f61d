set limit_pct 3.0
set mode $::env(IR_MODE)
set reports $::env(IR_REPORTS)
file mkdir $reports
set summary [open $reports/$mode.txt w]

# lines of the summary go to the log and to their own file
proc say {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {message} {
  say "ir drop $::mode: FAIL, $message"
  exit 1
}

foreach name {CHECK_DB IR_SDC IR_VCD IR_WINDOWS IR_SOURCES IR_POWER_FILES IR_SCOPE IR_SUPPLY IR_SOURCE_SIZE \
    RC_TCL TYPICAL_LIB_FILES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {CHECK_DB IR_SDC IR_VCD IR_WINDOWS IR_SOURCES} {
  if {![file exists $::env($name)]} {
    fail "no $::env($name)"
  }
}

# power added to each macro instance, from sign-off's configuration
set added [dict create]
foreach file $::env(IR_POWER_FILES) {
  if {![file exists $file]} {
    fail "no $file"
  }
  set handle [open $file]
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\[+\s*([\w.]+)\s*\]+} $line -> section] || $section ne "power"} {
      continue
    }
    if {![regexp {^\s*macro_mw\s*\.} $line]} {
      continue
    }
    if {![regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> master value]} {
      fail "unparsed line in $file: [string trim $line]"
    }
    if {[dict exists $added $master]} {
      fail "macro_mw.$master given twice"
    }
    dict set added $master $value
  }
  close $handle
}

# design at the typical corner
set database $::env(CHECK_DB)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $database
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

# the platform gives M8 and M9 no resistance, which stops the analysis, so they take sign-off's value
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# windows of the activity run
set handle [open $::env(IR_WINDOWS)]
set windows [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $windows] == 0} {
  fail "no activity windows in $::env(IR_WINDOWS)"
}

# feed points of each rail, the chip's bumps as sign-off takes them
set supply $::env(IR_SUPPLY)
set handle [open $::env(IR_SOURCES)]
set sources [read $handle]
close $handle
foreach net {VDD VSS} voltage [list $supply 0] {
  set start [string first "sources.$net = \[" $sources]
  if {$start < 0} {
    fail "no sources.$net in $::env(IR_SOURCES)"
  }
  set entries [string range $sources $start [string first "\n\]" $sources $start]]
  set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $entries]
  if {[llength $points] == 0} {
    fail "no feed points for $net"
  }
  set layers {}
  set file [open $reports/sources_$net.csv w]
  foreach {all layer x y} $points {
    puts $file "$x, $y, $::env(IR_SOURCE_SIZE), $voltage"
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  close $file
  say "feed points: $net [expr {[llength $points] / 4}] on $layers, [llength $windows] windows of activity"
  set_pdnsim_net_voltage -net $net -voltage $voltage
}

# macros by master, and their outlines in um
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set macros {}
set outlines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $added $master]} {
    fail "no macro_mw.$master in $::env(IR_POWER_FILES)"
  }
  dict lappend macros $master [$inst getName]
  set box [$inst getBBox]
  lappend outlines [$inst getName] [list [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] \
    [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]]
}
if {[dict size $macros] == 0} {
  fail "no macros in $database"
}
set added_text {}
dict for {master names} $macros {
  lappend added_text "[llength $names] $master at [dict get $added $master] mW"
}
say "macro power: Liberty power of the window's activity plus macro_mw, [join $added_text {, }]"

# a group's figure from the power report, in watts
proc reported_power {group field} {
  set file $::reports/power.json
  report_power -digits 6 -format json > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "\"$group\": \{\[^\}\]*\"$field\": (\[-0-9.e+\]+)" $text -> value]} {
    fail "no $group $field in the power report"
  }
  return $value
}

# the Liberty power of each named instance, in watts
proc instance_power {names} {
  set file $::reports/instances.json
  report_power -instances [get_cells $names] -digits 6 -format json > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set powers [dict create]
  foreach {all name value} [regexp -all -inline {"name": "([^"]+)",[^\}]*"total": ([-0-9.e+]+)} $text] {
    dict set powers $name $value
  }
  foreach name $names {
    if {![dict exists $powers $name]} {
      fail "no power of $name in the power report"
    }
  }
  return $powers
}

# the macro nearest to a point, and its distance in um
proc nearest_macro {x y} {
  set nearest ""
  foreach {name outline} $::outlines {
    lassign $outline left bottom right top
    set distance [expr {hypot(max($left - $x, 0, $x - $right), max($bottom - $y, 0, $y - $top))}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $name $distance]
    }
  }
  return $nearest
}

# window times in the dump's own time steps
set handle [open $::env(IR_VCD)]
set header ""
while {[gets $handle line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  append header "$line "
}
close $handle
if {![regexp {\$timescale\s+(1|10|100)\s*(fs|ps|ns)\s+\$end} $header -> step unit]} {
  fail "no time scale read in $::env(IR_VCD)"
}
set vcd_scale [expr {[dict get {fs 1e6 ps 1e3 ns 1.0} $unit] / $step}]

# Sign-off adds macro_mw to every macro instance whatever its activity, so it is added here in every mode
# and window too, which keeps the modes comparable. In shift, at a tenth of the functional clock, that is
# pessimistic.
set worst 0.0
set worst_case ""
set worst_point ""
set results {}
foreach window $windows {
  lassign $window name begin_ns end_ns
  if {[dict exists $macros $name]} {
    set names [dict get $macros $name]
    set blocks [lsort -unique [lmap inst $names {lindex [split $inst .] 0}]]
    set count [llength $names]
    set label "$name ($count macro[expr {$count == 1 ? {} : {s}}] of [join $blocks {, }] under test)"
  } else {
    set label $name
  }
  say [format "window %s, %.1f to %.1f ns" $label $begin_ns $end_ns]
  read_vcd -scope $::env(IR_SCOPE) -nets \
    -begin_time [expr {round($begin_ns * $vcd_scale)}] -end_time [expr {round($end_ns * $vcd_scale)}] $::env(IR_VCD)

  set macro_total 0.0
  set liberty [instance_power [concat {*}[dict values $macros]]]
  dict for {master names} $macros {
    foreach inst $names {
      set power [expr {[dict get $liberty $inst] + [dict get $added $master] * 1e-3}]
      set_pdnsim_inst_power -inst $inst -power $power
      set macro_total [expr {$macro_total + $power}]
    }
  }
  set cell_total [expr {[reported_power Total total] - [reported_power Macro total]}]

  foreach net {VDD VSS} {
    set voltages $reports/${mode}_${name}_$net.csv
    analyze_power_grid -net $net -vsrc $reports/sources_$net.csv -voltage_file $voltages
    set handle [open $voltages]
    gets $handle
    set extreme ""
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] < 6 || ![string is double -strict [lindex $fields end]]} {
        fail "unparsed line in $voltages: $line"
      }
      set voltage [lindex $fields end]
      if {$extreme eq "" || ($net eq "VDD" && $voltage < $extreme) || ($net eq "VSS" && $voltage > $extreme)} {
        set extreme $voltage
        set place [list [join [lrange $fields 0 end-5] ,] [lindex $fields end-2] [lindex $fields end-1]]
      }
    }
    close $handle
    if {$extreme eq ""} {
      fail "no pin voltages for $net in $voltages"
    }
    lassign $place inst x y
    lassign [nearest_macro $x $y] macro distance
    if {$inst eq $macro} {
      set point [format "(%.2f, %.2f) um, on macro %s" $x $y $macro]
    } else {
      set point [format "(%.2f, %.2f) um, cell %s, %.1f um from macro %s" $x $y $inst $distance $macro]
    }

    set drop [expr {$net eq "VDD" ? $supply - $extreme : $extreme}]
    set drop_pct [expr {100.0 * $drop / $supply}]
    lappend results [format "%-8s %-20s %-4s %8.2f %9.2f %8.2f %7.2f  %s" $mode $name $net \
      [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] [expr {$drop * 1e3}] $drop_pct $point]
    if {$drop_pct > $worst} {
      set worst $drop_pct
      set worst_case "$net, $name"
      set worst_point "$net in window $label at $point"
    }
  }
}

say [format "%-8s %-20s %-4s %8s %9s %8s %7s  %s" mode window rail "cells mW" "macros mW" "drop mV" "drop %" "worst point"]
foreach line $results {
  say $line
}
say "worst point: $worst_point"
set verdict [expr {$worst <= $limit_pct ? "PASS" : "FAIL"}]
say [format "ir drop %s: %s worst %.2f%% of %.2f V (%s), limit %.0f%% per rail" \
  $mode $verdict $worst $supply $worst_case $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
