source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/5_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis. This value is stored as
# 0.40 ohm a square, M7's, which sign-off also takes for them.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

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
      error "unparsed line in $file: [string trim $line]"
    }
  }
  close $handle
}

# Flat activity until the workload gives the real one. A macro draws its Liberty power, whose clock
# pins take most of it, plus the added power, as in sign-off. Giving it the added power alone left
# the macros a third of their current and read the drop low beside them.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set macros [block_macros]
set names [lmap inst $macros {$inst getName}]
set report $::env(FLOW_BUILD)/reports/ir_macros.json
file mkdir [file dirname $report]
report_power -instances [get_cells $names] -digits 6 -format json > $report
set handle [open $report]
set text [read $handle]
close $handle
set liberty [dict create]
foreach {all name value} [regexp -all -inline {"name": "([^"]+)",[^\}]*"total": ([-0-9.e+]+)} $text] {
  dict set liberty $name $value
}
set macro_total 0.0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $liberty $name]} {
    error "no Liberty power of $name"
  }
  if {![dict exists $added $master]} {
    error "no macro_mw.$master in $::env(IR_POWER_FILES)"
  }
  set power [expr {[dict get $liberty $name] + [dict get $added $master] * 1e-3}]
  set_pdnsim_inst_power -inst $name -power $power
  set macro_total [expr {$macro_total + $power}]
}

# the Liberty power of named instances, in watts, as a dictionary of {internal switching leakage}
proc instance_powers {names file} {
  report_power -instances [get_cells $names] -digits 6 -format json > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set powers [dict create]
  set pattern {"name": "([^"]+)",\s*"internal": ([-0-9.e+]+),\s*"switching": ([-0-9.e+]+),\s*"leakage": ([-0-9.e+]+)}
  foreach {all name internal switching leakage} [regexp -all -inline $pattern $text] {
    dict set powers [string map {\\ {}} $name] [list $internal $switching $leakage]
  }
  foreach name $names {
    if {![dict exists $powers [string map {\\ {}} $name]]} {
      error "no power of $name in $file"
    }
  }
  return [dict map {name power} $powers {set power}]
}

# an instance's name in the database, for the analysis
proc database_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}

# Before the clock tree, a clock gate drives all of its flops alone, and the switching power of
# that net sits in the one cell, on a row that may end at a macro far from a via. The tree's last
# buffers will sit among the flops, so that power is shared out to them here.
set gates {}
set sinks [dict create]
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  # a macro clock gate already stands at the one pin that it drives
  if {[get_property $gate ref_name] eq $::env(CTS_MACRO_GATE)} {
    continue
  }
  set output [get_pins -quiet -of_objects $gate -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} {
    continue
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend loads [database_name [get_cells -of_objects $pin]]
  }
  if {[llength $loads] == 0} {
    continue
  }
  lappend gates [database_name $gate]
  dict set sinks [database_name $gate] [lsort -unique $loads]
}
set shared 0.0
if {[llength $gates] > 0} {
  set gate_powers [instance_powers $gates $::env(FLOW_BUILD)/reports/ir_gates.json]
  set loads [lsort -unique [concat {*}[dict values $sinks]]]
  set load_powers [instance_powers $loads $::env(FLOW_BUILD)/reports/ir_gate_loads.json]
  set extra [dict create]
  foreach gate $gates {
    lassign [dict get $gate_powers [string map {\\ {}} $gate]] internal switching leakage
    set_pdnsim_inst_power -inst $gate -power [expr {$internal + $leakage}]
    set shared [expr {$shared + $switching}]
    set share [expr {$switching / [llength [dict get $sinks $gate]]}]
    foreach load [dict get $sinks $gate] {
      dict incr extra $load 0
      dict set extra $load [expr {[dict get $extra $load] + $share}]
    }
  }
  dict for {load share} $extra {
    set own [tcl::mathop::+ {*}[dict get $load_powers [string map {\\ {}} $load]]]
    set_pdnsim_inst_power -inst $load -power [expr {$own + $share}]
  }
}

report_power
puts [format "ir estimate: %d macros draw %.1f mW with the added power" [llength $macros] [expr {$macro_total * 1e3}]]
puts [format "ir estimate: %.2f mW of %d clock gates' switching power shared out to their loads" \
  [expr {$shared * 1e3}] [llength $gates]]

# drop at the typical corner, fed at sign-off's feed points
set reports $::env(FLOW_BUILD)/reports
set handle [open $::env(IR_SOURCES)]
set sources [read $handle]
close $handle
foreach net {VDD VSS} voltage [list $::env(IR_SUPPLY) 0] {
  set start [string first "sources.$net = \[" $sources]
  if {$start < 0} {
    error "no sources.$net in $::env(IR_SOURCES)"
  }
  set entries [string range $sources $start [string first "\n\]" $sources $start]]
  set file [open $reports/ir_sources_$net.csv w]
  foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $entries] {
    puts $file "$x, $y, $::env(IR_SOURCE_SIZE), $voltage"
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $voltage
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $reports/ir_sources_$net.csv -voltage_file $reports/ir_$net.csv
}
