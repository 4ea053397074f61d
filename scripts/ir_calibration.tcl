set reports $::env(IR_REPORTS)
file mkdir $reports
set summary [open $reports/calibration.txt w]

proc say {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {message} {
  say "ir calibration: FAIL, $message"
  exit 1
}

foreach name {CHECK_DB IR_INSTANCE_POWER IR_SIGNOFF_REPORT IR_POWER_FILES IR_SOURCES IR_SUPPLY IR_SOURCE_SIZE \
    RC_TCL TYPICAL_LIB_FILES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {CHECK_DB IR_INSTANCE_POWER IR_SIGNOFF_REPORT IR_SOURCES} {
  if {![file exists $::env($name)]} {
    fail "no $::env($name)"
  }
}

# sign-off's drop on each rail and its total power
set handle [open $::env(IR_SIGNOFF_REPORT)]
set report [read $handle]
close $handle
set signoff [dict create]
foreach net {VDD VSS} {
  if {![regexp "\"name\": \"drop/$net\",\[^\}\]*\"text\": \"(\[0-9.\]+) %" $report -> value]} {
    fail "no drop/$net in $::env(IR_SIGNOFF_REPORT)"
  }
  dict set signoff $net $value
}
if {![regexp {"power_mw": ([0-9.e+-]+)} $report -> signoff_mw]} {
  fail "no power_mw in $::env(IR_SIGNOFF_REPORT)"
}

# added macro power, per master, from sign-off's configuration
set added [dict create]
foreach file $::env(IR_POWER_FILES) {
  set handle [open $file]
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\[+\s*([\w.]+)\s*\]+} $line -> section] || $section ne "power"} {
      continue
    }
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> master value]} {
      dict set added $master $value
    } elseif {[regexp {^\s*macro_mw} $line]} {
      fail "unparsed line in $file: [string trim $line]"
    }
  }
  close $handle
}

read_db $::env(CHECK_DB)
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set block [ord::get_db_block]

# every instance draws what sign-off's power check gave it
set handle [open $::env(IR_INSTANCE_POWER)]
gets $handle
set total 0.0
set count 0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unparsed line in $::env(IR_INSTANCE_POWER): $line"
  }
  lassign $fields name cell internal switching leakage watts
  if {[dict exists $added $cell]} {
    set watts [expr {$watts + [dict get $added $cell] * 1e-3}]
  }
  set total [expr {$total + $watts}]
  if {$watts <= 0} {
    continue
  }
  if {[$block findInst $name] eq "NULL"} {
    fail "instance $name of the power report is not in $::env(CHECK_DB)"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  incr count
}
close $handle
if {abs($total * 1e3 - $signoff_mw) > 0.005 * $signoff_mw} {
  fail [format "the instances draw %.2f mW, sign-off's power is %.2f mW" [expr {$total * 1e3}] $signoff_mw]
}
say [format "power: %d instances, %.2f mW with the added macro power, sign-off %.2f mW" $count [expr {$total * 1e3}] $signoff_mw]

# feed points of each rail, as in the own drop check
set handle [open $::env(IR_SOURCES)]
set sources [read $handle]
close $handle
set supply $::env(IR_SUPPLY)
set verdict PASS
foreach net {VDD VSS} voltage [list $supply 0] {
  set start [string first "sources.$net = \[" $sources]
  if {$start < 0} {
    fail "no sources.$net in $::env(IR_SOURCES)"
  }
  set entries [string range $sources $start [string first "\n\]" $sources $start]]
  set file [open $reports/sources_$net.csv w]
  foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $entries] {
    puts $file "$x, $y, $::env(IR_SOURCE_SIZE), $voltage"
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $voltage
}
foreach net {VDD VSS} {
  set voltages $reports/func_$net.csv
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
      set place [lrange $fields 0 end-5]
    }
  }
  close $handle
  if {$extreme eq ""} {
    fail "no pin voltages for $net in $voltages"
  }
  set own [expr {100.0 * ($net eq "VDD" ? $supply - $extreme : $extreme) / $supply}]
  set theirs [dict get $signoff $net]
  set difference [expr {$own - $theirs}]
  say [format "%s: own %.2f%% at %s, sign-off %.2f%%, own minus sign-off %+.2f points" \
    $net $own [join $place ,] $theirs $difference]
  if {$own < $theirs - 0.005} {
    set verdict FAIL
  }
}
if {$verdict eq "FAIL"} {
  fail "the own drop check reads lower than sign-off for the same power"
}
say "ir calibration: PASS, for sign-off's power the own drop check reads no lower than sign-off on either rail"
