# reconnection of pins from the ECO record, shared by the connect and route steps

proc eco_record {path} {
  set rows {}
  set file [open $path]
  gets $file header
  while {[string match #* $header]} {
    gets $file header
  }
  if {$header ne "kind,instance,cluster,master,function,x_um,y_um,target_x_um,target_y_um,distance_um,connections"} {
    error "ECO record $path: header not understood: $header"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 11} {
      error "ECO record $path: line not understood: $line"
    }
    lappend rows $fields
  }
  close $file
  if {![llength $rows]} {
    error "ECO record $path has no rows"
  }
  return $rows
}

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Every pin named in the record leaves its net for the named one. The nets that
# lose or gain a pin are returned, since their wires must be routed again.
# Used spares and the tie nets they leave lose dont_touch, which held them
# through placement and repair.
proc eco_connect {record} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach row $record {
    lassign $row kind name cluster master
    set connections [lindex $row 10]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO record: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "ECO record: $name is [[$inst getMaster] getName], not $master"
    }
    if {$kind eq "spare" && ![string match $::env(SPARE_PREFIX)_* $name]} {
      error "ECO record: $name is not a spare"
    }
    $inst setDoNotTouch 0
    foreach connection [split $connections ";"] {
      lassign [split $connection =] pin net_name
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO record: $name has no pin $pin"
      }
      set old [$iterm getNet]
      set net [eco_net $block $net_name]
      if {$old ne "NULL" && [$old getName] eq $net_name} {
        continue
      }
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $net setDoNotTouch 0
      $iterm connect $net
      dict set touched $net_name $net
    }
  }
  return [dict values $touched]
}

# each pin of the record is on its net, and every new net has one driver and a load
proc eco_verify {record} {
  set block [ord::get_db_block]
  set faults 0
  foreach row $record {
    set name [lindex $row 1]
    set inst [$block findInst $name]
    foreach connection [split [lindex $row 10] ";"] {
      lassign [split $connection =] pin net_name
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        puts "ECO: $name/$pin is not on $net_name"
        incr faults
      }
      if {[string match eco_* $net_name]} {
        set drivers 0
        set loads 0
        foreach iterm [[$block findNet $net_name] getITerms] {
          if {[$iterm isOutputSignal]} {
            incr drivers
          } else {
            incr loads
          }
        }
        if {$drivers != 1 || $loads < 1} {
          puts "ECO: net $net_name has $drivers drivers and $loads loads"
          incr faults
        }
      }
    }
  }
  if {$faults} {
    error "$faults ECO connections are wrong"
  }
  puts "ECO: every connection of the record is made"
}
