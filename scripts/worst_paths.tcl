set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set summary [open $::env(WORST_REPORT) w]

proc say {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {message} {
  say "worst paths $::mode $::corner: FAIL, $message"
  exit 1
}

# the final database with the hand-off SPEF, or an earlier stage's with estimated wires: placement
# with ideal clocks, the clock tree's with propagated ones
set stage [expr {[info exists ::env(WORST_STAGE)] ? $::env(WORST_STAGE) : "final"}]
set inputs {CHECK_DB WORST_SDC}
if {$stage eq "final"} {
  lappend inputs WORST_SPEF
}
foreach name $inputs {
  if {![file exists $::env($name)]} {
    fail "no $::env($name)"
  }
}
read_db $::env(CHECK_DB)
foreach lib $::env(WORST_LIB_FILES) {
  read_liberty $lib
}
set clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(WORST_SDC)
switch $stage {
  final {
    set_propagated_clock [all_clocks]
    read_spef $::env(WORST_SPEF)
  }
  cts {
    set_propagated_clock [all_clocks]
    source $::env(RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  place {
    source $::env(RC_TCL)
    estimate_parasitics -placement
  }
  default {
    fail "no stage $stage"
  }
}

# setup at the slow corner, hold at the fast one
set kind [expr {$corner eq "ff" ? "min" : "max"}]
set check [expr {$corner eq "ff" ? "hold" : "setup"}]

# the worst path over every path group
proc path_report {args} {
  with_output_to_variable text [list report_checks -path_delay $::kind -group_path_count 1 \
    -fields {slew cap fanout} -digits 1 {*}$args]
  set worst ""
  foreach block [lrange [split [string map {Startpoint: \x01Startpoint:} $text] \x01] 1 end] {
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      fail "no slack in a path of the report of $args"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $block]
    }
  }
  if {$worst eq ""} {
    fail "no path in the report of $args"
  }
  say [string trimright [lindex $worst 1]]
  return [lindex $worst 0]
}

say "== worst $check path, $mode, $corner"
set worst [path_report]

# worst path of each interface's inputs and outputs, in func
set lines {}
if {$mode eq "func"} {
  set interfaces {
    rsp {rsp_valid rsp_data[*]} {}
    exp {exp_valid exp_data[*]} {exp_ready}
    res {res_ready} {res_valid res_data[*]}
    reg {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
  }
  foreach {name inputs outputs} $interfaces {
    if {[llength $inputs]} {
      say "== worst $check path from the $name inputs, $mode, $corner"
      lappend lines [format "%s inputs %.1f ps" $name [path_report -from [get_ports $inputs]]]
    }
    if {[llength $outputs]} {
      say "== worst $check path to the $name outputs, $mode, $corner"
      lappend lines [format "%s outputs %.1f ps" $name [path_report -to [get_ports $outputs]]]
    }
  }
}
# paths into and out of the macros, the BIST mux among them in mbist
if {$mode ne "shift"} {
  set macros [get_cells -hierarchical *u_macro]
  if {[llength $macros] == 0} {
    fail "no macro instance"
  }
  say "== worst $check path into the macros, $mode, $corner"
  lappend lines [format "into macros %.1f ps" [path_report -to $macros]]
  say "== worst $check path out of the macros, $mode, $corner"
  lappend lines [format "out of macros %.1f ps" [path_report -from $macros]]

  # the enables of the gates in front of the macro clock pins, by kind of port
  foreach {port name} {read u_read_gate write u_write_gate log u_clock_gate} {
    set enables {}
    foreach cell [get_cells -quiet -hierarchical *.$name.u_icg] {
      if {[get_property $cell ref_name] eq $::env(CTS_MACRO_GATE)} {
        lappend enables [get_full_name $cell]/ENA
      }
    }
    if {[llength $enables]} {
      say "== worst $check path into the $port macro clock gates' enables, $mode, $corner"
      lappend lines [format "%s gate enables %.1f ps" $port [path_report -to [get_pins $enables]]]
    }
  }
}

# the paths that the faster grade was closed on, in func
if {$mode eq "func"} {
  set known {
    "res_ready into the result fifo and output register" {-from [get_ports res_ready]}
    "exp_valid into the expected input clock gates" {-from [get_ports exp_valid] -to [get_cells u_exp_ingress.*u_icg]}
    "rsp_valid into the stage 0 clock gates" {-from [get_ports rsp_valid] -to [get_cells u_rsp_ingress.g_stage?0?.*u_icg]}
    "window count into the window entries" {-from [get_cells u_match_window.count*] -to [get_cells u_match_window.entry*]}
    "signature into the window entries" {-from [get_cells u_rsp_ingress.signature*] -to [get_cells u_match_window.entry*]}
    "slot pool into the payload macros" {-from [get_cells u_slot_pool.*] -to [get_cells -hierarchical *u_macro]}
    "slot pool free map into the pending queue count" {-from [get_cells u_slot_pool.free*] -to [get_cells u_pending_queue.count*]}
    "slot pool and loader into the payload write pins" {-from [get_cells {u_slot_pool.* u_window_loader.*}] \
      -to [get_pins {u_payload_store.*u_macro/waddr_in* u_payload_store.*u_macro/wdata_in* u_payload_store.*u_macro/wen_in*}]}
  }
  foreach {name selection} $known {
    say "== worst $check path, $name, $mode, $corner"
    lappend lines [format "%s %.1f ps" $name [path_report {*}[eval "list $selection"]]]
  }
}

say [format "worst paths %s %s: PASS, %s slack %.1f ps%s" $mode $corner $check $worst \
  [expr {[llength $lines] ? ", [join $lines {, }]" : ""}]]
