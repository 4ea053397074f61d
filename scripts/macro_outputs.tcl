source $::env(FLOW_DIR)/util.tcl

set summary [open $::env(MACRO_OUTPUTS_REPORT) w]

proc say {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {message} {
  say "macro outputs: FAIL, $message"
  exit 1
}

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

# every read-data pin drives flops alone, with nothing but wire between
set pins 0
set loads 0
set faults {}
foreach inst [block_macros] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend faults "$name drives nothing"
      continue
    }
    incr pins
    if {[llength [$net getBTerms]]} {
      lappend faults "$name reaches a port"
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      incr loads
      set master [[$load getInst] getMaster]
      if {![is_sequential $master] || [[$load getMTerm] getName] ne "D"} {
        lappend faults "$name drives [[$load getInst] getName]/[[$load getMTerm] getName] ([$master getName])"
      }
    }
  }
}
if {$pins == 0} {
  fail "no macro output pin in $::env(CHECK_DB)"
}
if {[llength $faults]} {
  fail "[llength $faults] faults on the read-data pins of [llength [block_macros]] macros, which must reach nothing but a flop's data pin: [join [lrange $faults 0 2] {; }]"
}
say "macro outputs: PASS, $pins read-data pins of [llength [block_macros]] macros drive $loads flop data pins, with nothing but wire between"
