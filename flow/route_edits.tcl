# Steps shared by the repairs on a detailed route (flow/route_repair_post.tcl, flow/route_fix.tcl):
# timing repair in both modes, the nets whose pins an edit changed, legalisation of the changed
# cells with every other cell locked, and removal of the signal wires ahead of a new route

# Setup repair with SETUP_MARGIN ps and hold repair with HOLD_MARGIN ps under the constraints
# SDC, then hold repair under the shift constraints, as in flow/shift_hold.tcl; SDC is read again
# at the end.
proc che_repair_setup_hold {sdc setup_margin hold_margin} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_iterations $::env(CHE_SETUP_REPAIR_ITERATIONS) -verbose
  log_cmd repair_timing -hold -hold_margin $hold_margin \
    -max_iterations $::env(CHE_HOLD_REPAIR_ITERATIONS) -verbose
  unset_path_exceptions -setup -from [get_ports {rst_n presetn}]
  unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
  log_cmd read_sdc $::env(CHE_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  log_cmd repair_timing -hold -hold_margin $hold_margin \
    -max_iterations $::env(CHE_HOLD_REPAIR_ITERATIONS) -verbose
  unset_case_analysis [get_ports {scan_en test_mode}]
  log_cmd read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# A dict of each instance's name to its master's name
proc che_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A dict of each signal net's name to the sorted list of its pins with their instance's master,
# place and orientation
proc che_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [list PORT [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Nets whose pins differ from BEFORE (che_net_pins), new nets included
proc che_touched_nets {block before} {
  set touched {}
  dict for {name pins} [che_net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched [$block findNet $name]
    }
  }
  return $touched
}

# Legalises the cells that are new or of another master than in MASTERS (che_masters), with every
# other placed cell locked meanwhile; returns their number.
proc che_legalise_changed {block masters} {
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  utl::info FLW 971 "$changed new or resized cells to legalise, [llength $locked] locked."
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  log_cmd check_placement -verbose
  return $changed
}

# Removes the wire of every signal net; returns their number.
proc che_remove_wires {block} {
  set wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  return $wires
}
