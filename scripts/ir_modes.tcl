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

foreach name {CHECK_DB IR_SDC IR_VCD IR_WINDOWS IR_SOURCES} {
  if {![file exists $::env($name)]} {
    fail "no $::env($name)"
  }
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

# macros by master
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] [$inst getName]
  }
}
if {[dict size $macros] == 0} {
  fail "no macros in $database"
}

# a figure from the power report, in watts: a group's total, or an instance's leakage
proc reported_power {group field args} {
  set file $::reports/power.json
  report_power {*}$args -format json > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "\"$group\": \{?\[^\}\]*\"$field\": (\[-0-9.e+\]+)" $text -> value]} {
    fail "no $group $field in the power report"
  }
  return $value
}

# a macro under test is accessed every cycle and draws IR_MACRO_MW. In shift the scan data reaches the
# macro enables, so every macro is taken as accessed in every shift cycle, at the same energy an access.
# An idle macro draws its leakage only, because the abstract view's clock power is no measure of it.
proc macro_power {master window} {
  if {$::mode eq "shift"} {
    set period [get_property [get_clocks clk_core] period]
    return [expr {$::env(IR_MACRO_MW) * 1e-3 * $::env(IR_ACCESS_PERIOD_PS) / $period}]
  }
  if {$master eq $window} {
    return [expr {$::env(IR_MACRO_MW) * 1e-3}]
  }
  return ""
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

set worst 0.0
set worst_case ""
set results {}
foreach window $windows {
  lassign $window name begin_ns end_ns
  read_vcd -scope $::env(IR_SCOPE) -nets \
    -begin_time [expr {round($begin_ns * $vcd_scale)}] -end_time [expr {round($end_ns * $vcd_scale)}] $::env(IR_VCD)

  set macro_total 0.0
  dict for {master names} $macros {
    foreach inst $names {
      set power [macro_power $master $name]
      if {$power eq ""} {
        set power [reported_power name leakage -instances [get_cells $inst]]
      }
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
      set voltage [lindex [split $line ,] end]
      if {$extreme eq "" || ($net eq "VDD" && $voltage < $extreme) || ($net eq "VSS" && $voltage > $extreme)} {
        set extreme $voltage
      }
    }
    close $handle
    if {$extreme eq ""} {
      fail "no pin voltages for $net in $voltages"
    }
    set drop [expr {$net eq "VDD" ? $supply - $extreme : $extreme}]
    set drop_pct [expr {100.0 * $drop / $supply}]
    lappend results [format "%-8s %-20s %-4s %8.2f %9.2f %8.1f %7.2f" \
      $mode $name $net [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] [expr {$drop * 1e3}] $drop_pct]
    if {$drop_pct > $worst} {
      set worst $drop_pct
      set worst_case "$net, $name"
    }
  }
}

say [format "%-8s %-20s %-4s %8s %9s %8s %7s" mode window rail "cells mW" "macros mW" "drop mV" "drop %"]
foreach line $results {
  say $line
}
set verdict [expr {$worst <= $limit_pct ? "PASS" : "FAIL"}]
say [format "ir drop %s: %s worst %.2f%% of %.2f V (%s), limit %.0f%% per rail" \
  $mode $verdict $worst $supply $worst_case $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
