source $::env(FLOW_DIR)/util.tcl

read_db $::env(FLOW_BUILD)/final.odb

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# byte address of a register, from its word address in the register block
set registers [read_text $::env(HANDOFF_CSR)]
proc address {name} {
  if {![regexp -line "^\\s*localparam logic \\\[9:0\\\] ${name}_ADDRESS = 10'h(\[0-9a-fA-F\]+);" $::registers -> word]} {
    error "$::env(HANDOFF_CSR) gives no address for $name"
  }
  scan $word %x word
  return [format 0x%03X [expr {4 * $word}]]
}

# words and data bits of a macro, from its read address and read data pins
proc macro_size {master} {
  set address_bits 0
  set data_bits 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[regexp {^r?addr_in\[} $name]} {
      incr address_bits
    } elseif {[regexp {^(rdata_out|rd_out)\[} $name]} {
      incr data_bits
    }
  }
  if {$address_bits == 0 || $data_bits == 0} {
    error "[$master getName] has no read address or read data pins"
  }
  return [list [expr {1 << $address_bits}] $data_bits]
}

# March C-: w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0
set operations 10

# the testbench's BIST tests on the final netlist: the passing run's cycle count, and each
# planted fault with the macro and address that BIST_STATUS reported for it
set measured ""
set fault_lines {}
foreach path $::env(HANDOFF_BIST_LOGS) {
  set log [read_text $path]
  if {![regexp -line {^BENCH PASS$} $log]} {
    error "the BIST run in $path did not pass"
  }
  if {[regexp -line {^FIGURE mbist_cycles ([0-9]+)$} $log -> cycles]} {
    if {$measured ne ""} {
      error "two passing BIST runs given"
    }
    set measured $cycles
    set measured_log $path
    continue
  }
  set planted [regexp -all -inline -line {^sram_fault: (\S+) word ([0-9]+) bit ([0-9]+) stuck at ([01])$} $log]
  if {[llength $planted] != 5} {
    error "$path plants [expr {[llength $planted] / 5}] faults, not one"
  }
  lassign $planted -> path_name word bit value
  if {![regexp -line {^mbist_fault: \S+ address [0-9]+ reported as macro ([0-9]+) address ([0-9]+) after ([0-9]+) cycles$} \
    $log -> macro address cycles]} {
    error "$path reports no failing macro"
  }
  regsub {^dunker_rm_tb\.dut\.} [string map {\\ ""} $path_name] "" instance
  lappend fault_lines [format {    {"test": "mbist_fault", "log": "%s", "instance": "%s", "word": %d, "bit": %d, "stuck_at": %d, "fail_macro": %d, "fail_address": %d, "cycles": %d}} \
    $path $instance $word $bit $value $macro $address $cycles]
}
if {$measured eq ""} {
  error "no passing BIST run among $::env(HANDOFF_BIST_LOGS)"
}
if {[llength $fault_lines] == 0} {
  error "no BIST run with a planted fault among $::env(HANDOFF_BIST_LOGS)"
}

# groups in the order of the test, numbered on from one group to the next
set groups {}
set number 0
set march 0
foreach master_name [list $::env(PENDING_MACRO) $::env(PAYLOAD_MACRO) $::env(LOG_MACRO)] \
  name {"pending queue" "payload store" "event log"} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no macro $master_name in the database"
  }
  lassign [macro_size $master] words bits
  set macros {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set macros [expr {max([macro_lane $inst], 0)}] [$inst getName]
    }
  }
  set lines {}
  foreach lane [lsort -integer [dict keys $macros]] {
    lappend lines [format {      {"number": %d, "lane": %d, "instance": "%s", "master": "%s"}} \
      [expr {$number + $lane}] $lane [dict get $macros $lane] $master_name]
  }
  if {[llength $lines] != [lindex [lsort -integer [dict keys $macros]] end] + 1} {
    error "the lanes of $master_name are not numbered from 0 without gaps"
  }
  incr number [llength $lines]
  set cycles [expr {$words * $operations}]
  incr march $cycles
  set header [format {"group": %d, "name": "%s", "master": "%s", "words": %d, "bits": %d, "cycles": %d} \
    [llength $groups] $name $master_name $words $bits $cycles]
  lappend groups "    \{$header, \"macros\": \[\n[join $lines ",\n"]\n    \]\}"
}
if {$number != [llength [block_macros]]} {
  error "[llength [block_macros]] macros in the database, $number in the BIST groups"
}

set register_lines [list \
  "    {\"name\": \"CTRL\", \"address\": \"[address CTRL]\", \"fields\": {\"ENABLE\": \"0\"}}" \
  "    {\"name\": \"STATUS\", \"address\": \"[address STATUS]\", \"fields\": {\"BIST_ACTIVE\": \"1\"}}" \
  "    {\"name\": \"BIST_CTRL\", \"address\": \"[address BIST_CTRL]\", \"fields\": {\"START\": \"0\"}}" \
  "    {\"name\": \"BIST_STATUS\", \"address\": \"[address BIST_STATUS]\", \"fields\": {\"BUSY\": \"0\", \"DONE\": \"1\", \"FAIL\": \"2\", \"FAIL_MACRO\": \"12:8\", \"FAIL_ADDRESS\": \"23:16\"}}" \
  "    {\"name\": \"BIST_CYCLES\", \"address\": \"[address BIST_CYCLES]\", \"fields\": {\"CYCLES\": \"15:0\"}}"]
set start_lines [list \
  "    {\"write\": \"CTRL\", \"address\": \"[address CTRL]\", \"value\": \"0x00000000\"}" \
  "    {\"write\": \"BIST_CTRL\", \"address\": \"[address BIST_CTRL]\", \"value\": \"0x00000001\"}" \
  "    {\"poll\": \"BIST_STATUS\", \"address\": \"[address BIST_STATUS]\", \"until\": \"BUSY = 0\"}" \
  "    {\"read\": \"BIST_STATUS\", \"address\": \"[address BIST_STATUS]\", \"pass\": \"DONE = 1 and FAIL = 0\"}" \
  "    {\"read\": \"BIST_CYCLES\", \"address\": \"[address BIST_CYCLES]\"}"]

# the first miscompare of a run is kept, and the run goes on to its end
set failure {"failure": {"flag": "BIST_STATUS.FAIL", "macro": "BIST_STATUS.FAIL_MACRO", "address": "BIST_STATUS.FAIL_ADDRESS", "first_only": true, "stops_run": false},}

# the specification's bound on a full run, in core cycles
set cycle_limit 8000

set file [open $::env(HANDOFF_BIST) w]
puts $file "{"
puts $file "  \"design\": \"$::env(DESIGN)\","
puts $file "  \"test\": \"March C-\","
puts $file "  \"operations_per_word\": $operations,"
puts $file "  \"clock\": \"clk_core\","
puts $file "  \"registers\": \["
puts $file [join $register_lines ",\n"]
puts $file "  \],"
puts $file "  \"start\": \["
puts $file [join $start_lines ",\n"]
puts $file "  \],"
puts $file "  $failure"
puts $file "  \"groups\": \["
puts $file [join $groups ",\n"]
puts $file "  \],"
puts $file "  \"march_cycles\": $march,"
puts $file "  \"cycle_limit\": $cycle_limit,"
puts $file [format {  "simulation": {"test": "mbist", "log": "%s", "netlist": "%s", "cycles": %d},} \
  $measured_log $::env(FLOW_BUILD)/final.v $measured]
puts $file "  \"fault_simulations\": \["
puts $file [join $fault_lines ",\n"]
puts $file "  \]"
puts $file "}"
close $file
puts "BIST description: [llength $groups] groups, $number macros, $march March cycles, $measured simulated,\
  [llength $fault_lines] planted faults"
