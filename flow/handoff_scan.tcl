proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# a value of the chain file's header: a number, true, false or a string without escapes
proc header_value {text key path} {
  if {![regexp "\n  \"$key\": (\"\[^\"\\\\\]*\"|\[-0-9.\]+|true|false)," $text -> value]} {
    error "$path has no $key"
  }
  return [string trim $value \"]
}

# chains, as stitching wrote them
set chains {}
set flops 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set path $::env(FLOW_BUILD)/scan_chains/chain_$chain.json
  set text [read_text $path]
  if {[header_value $text chain $path] != $chain} {
    error "$path describes another chain"
  }
  set length [header_value $text length $path]
  set listed [regexp -all {"instance": } $text]
  if {$listed != $length} {
    error "$path gives length $length and lists $listed flops"
  }
  incr flops $length
  lappend chains [format {    {"chain": %d, "scan_in": "%s", "scan_out": "%s", "length": %d, "clock": "%s", "inverting": %s}} \
    $chain [header_value $text scan_in $path] [header_value $text scan_out $path] $length \
    [header_value $text clock $path] [header_value $text inverting $path]]
}
if {[llength [glob -nocomplain $::env(FLOW_BUILD)/scan_chains/chain_*.json]] != $::env(SCAN_CHAINS)} {
  error "chain files other than chain_0 to chain_[expr {$::env(SCAN_CHAINS) - 1}] stand in $::env(FLOW_BUILD)/scan_chains"
}

# shift periods and held ports, in ps in the constraints
set shift [read_text $::env(HANDOFF_SHIFT_SDC)]
set periods {}
foreach {clock variable} {clk_core core_period clk_reg reg_period} {
  if {![regexp -line "^set $variable (\[0-9.\]+)$" $shift -> period]} {
    error "$::env(HANDOFF_SHIFT_SDC) sets no $variable"
  }
  lappend periods [format {"%s": %.1f} $clock [expr {$period / 1000.0}]]
}
set held {}
foreach {-> value port} [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports (\w+)\]} $shift] {
  lappend held "\"$port\": $value"
}
if {[llength $held] == 0} {
  error "$::env(HANDOFF_SHIFT_SDC) holds no port"
}

set file [open $::env(HANDOFF_SCAN) w]
puts $file "{"
puts $file "  \"design\": \"$::env(DESIGN)\","
puts $file "  \"scan_enable\": \"scan_en\","
puts $file "  \"shift\": {\"held\": {[join $held {, }]}, \"period_ns\": {[join $periods {, }]}},"
puts $file "  \"flops\": $flops,"
puts $file "  \"chains\": \["
puts $file [join $chains ",\n"]
puts $file "  \]"
puts $file "}"
close $file
puts "scan description: [llength $chains] chains, $flops flops"
