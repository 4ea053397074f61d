source $::env(FLOW_DIR)/util.tcl
read_db $::env(FLOW_BUILD)/4_global_place.odb

set block [ord::get_db_block]
set pending {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] eq $::env(PENDING_MACRO)} {
    dict set pending [macro_lane $inst] $inst
  }
}

# a fixed macro moves only once it is released
foreach inst [block_macros] {
  $inst setPlacementStatus PLACED
}

# one fault a run, which the flow's own check must stop
switch $::env(FAULT) {
  unmatched -
  unconstrained {
    source $::env(FLOW_DIR)/timing.tcl
    check_constrained $::env(FLOW_BUILD)/fault_unconstrained.rpt
  }
  overlap {
    set box [[dict get $pending 0] getBBox]
    [dict get $pending 1] setLocation [expr {[$box xMin] + 1000}] [$box yMin]
    foreach inst [block_macros] {
      $inst setPlacementStatus FIRM
    }
    check_macros
  }
  outside {
    [dict get $pending 0] setLocation 0 0
    foreach inst [block_macros] {
      $inst setPlacementStatus FIRM
    }
    check_macros
  }
  turned {
    [dict get $pending 0] setOrient R90
    foreach inst [block_macros] {
      $inst setPlacementStatus FIRM
    }
    check_macros
  }
  off_grid {
    # only a grid coarser than the database unit can be missed
    set box [[dict get $pending 0] getBBox]
    [ord::get_db_tech] setManufacturingGrid 5
    [dict get $pending 0] setLocation [expr {[$box xMin] + 1}] [$box yMin]
    foreach inst [block_macros] {
      $inst setPlacementStatus FIRM
    }
    check_macros
  }
  supply {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supply_pins
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
puts "flow faults: $::env(FAULT) passed the checks"
exit 0
