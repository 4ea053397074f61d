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
set chain_ports {}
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
  dict set chain_ports $chain [list [header_value $text scan_in $path] [header_value $text scan_out $path] \
    [header_value $text clock $path]]
  lappend chains [format {    {"chain": %d, "scan_in": "%s", "scan_out": "%s", "length": %d, "clock": "%s", "inverting": %s}} \
    $chain [header_value $text scan_in $path] [header_value $text scan_out $path] $length \
    [header_value $text clock $path] [header_value $text inverting $path]]
}
if {[llength [glob -nocomplain $::env(FLOW_BUILD)/scan_chains/chain_*.json]] != $::env(SCAN_CHAINS)} {
  error "chain files other than chain_0 to chain_[expr {$::env(SCAN_CHAINS) - 1}] stand in $::env(FLOW_BUILD)/scan_chains"
}

# shift periods and held ports, in ps in each grade's written shift constraints
# Shift is the same in every grade, so the description stops where they differ.
set shift ""
foreach path $::env(HANDOFF_SHIFT_SDC) {
  set text [read_text $path]
  set periods {}
  foreach clock {clk_core clk_reg} {
    if {![regexp -line "^create_clock -name $clock -period (\[0-9.\]+) " $text -> period]} {
      error "$path defines no clock $clock"
    }
    lappend periods [format {"%s": %.1f} $clock [expr {$period / 1000.0}]]
  }
  set held {}
  foreach {-> value port} [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports \{?(\w+)\}?\]$} $text] {
    lappend held "\"$port\": $value"
  }
  if {[llength $held] == 0} {
    error "$path holds no port"
  }
  set settings [format {{"held": {%s}, "period_ns": {%s}}} [join [lsort $held] {, }] [join $periods {, }]]
  if {$shift ne "" && $settings ne $shift} {
    error "shift differs between grades: $shift_path gives $shift, $path $settings"
  }
  set shift $settings
  set shift_path $path
}
if {$shift eq ""} {
  error "no shift constraints given"
}

set file [open $::env(HANDOFF_SCAN) w]
puts $file "{"
puts $file "  \"design\": \"$::env(DESIGN)\","
puts $file "  \"scan_enable\": \"scan_en\","
puts $file "  \"shift\": $shift,"
puts $file "  \"flops\": $flops,"
puts $file "  \"chains\": \["
puts $file [join $chains ",\n"]
puts $file "  \]"
puts $file "}"
close $file
puts "scan description: [llength $chains] chains, $flops flops"

# the flop scan inputs and scan-out ports that a net reaches through buffers and inverters
proc chain_successors {net scan_outs} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] in $scan_outs} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $iterm]
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# scan DEF: each chain traced in the final database from its scan input to its scan output
read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set scan_outs {}
dict for {chain ports} $chain_ports {
  lappend scan_outs [lindex $ports 1]
}
set limit [llength [$block getInsts]]
set def_chains {}
set traced 0
dict for {chain ports} $chain_ports {
  lassign $ports scan_in scan_out clock
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "chain $chain: no connected port $scan_in"
  }
  set net [$port getNet]
  set elements {}
  while {1} {
    set found [chain_successors $net $scan_outs]
    if {[llength $found] != 1} {
      error "chain $chain: [llength $found] successors after [llength $elements] flops"
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {$item ne $scan_out} {
        error "chain $chain ends at $item, not $scan_out"
      }
      break
    }
    set inst [$item getInst]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      error "chain $chain: [$inst getName] has [llength $outputs] connected outputs"
    }
    set output [lindex $outputs 0]
    lappend elements "      [$inst getName] ( IN [[$item getMTerm] getName] ) ( OUT [[$output getMTerm] getName] )"
    if {[llength $elements] > $limit} {
      error "chain $chain runs in a loop"
    }
    set net [$output getNet]
  }
  incr traced [llength $elements]

  # a partition per clock, so that flops move only between chains of one clock
  set lines [list "  - chain_$chain" "    + PARTITION $clock" "    + START PIN $scan_in"]
  if {[llength $elements]} {
    lappend lines "    + ORDERED" {*}$elements
  }
  lappend lines "    + STOP PIN $scan_out ;"
  lappend def_chains [join $lines \n]
}

set file [open $::env(HANDOFF_SCAN_DEF) w]
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN $::env(DESIGN) ;"
puts $file ""
puts $file "SCANCHAINS [llength $def_chains] ;"
puts $file [join $def_chains \n]
puts $file "END SCANCHAINS"
puts $file ""
puts $file "END DESIGN"
close $file
puts "scan DEF: [llength $def_chains] chains, $traced flops traced"
