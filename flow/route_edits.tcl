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

# Scale of a SPEF unit line (*C_UNIT 1 FF, *R_UNIT 1 KOHM) against farad or ohm
proc che_spef_unit {line} {
  set fields [split [string trim $line] " "]
  set scale [dict get {F 1.0 PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3} [lindex $fields 2]]
  return [expr {[lindex $fields 1] * $scale}]
}

# Writes OUT as BASE with the nets of ESTIMATE (D_NET blocks named in full, as
# estimate_parasitics writes them) put in place of BASE's own, in BASE's units; NETS are the
# names of the nets whose pins changed.
proc che_merge_spef {base estimate nets out} {
  set file [open $estimate]
  set blocks [dict create]
  set units [dict create]
  set name ""
  set scale [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(C|R)_UNIT} $line -> kind]} {
      dict set units $kind [che_spef_unit $line]
    } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name cap]} {
      set lines [list $name $cap]
    } elseif {$name ne ""} {
      if {$line eq "*END"} {
        dict set blocks [string map {\\ {}} $name] $lines
        set name ""
      } else {
        lappend lines $line
      }
    }
  }
  close $file
  # A resized or threshold-swapped driver, or swapped pins, change a net's pins without moving
  # them, and the global router routes no such net again. Its extracted wire stays.
  set kept [lmap net $nets {expr {[dict exists $blocks $net] ? [continue] : $net}}]
  if {[llength $kept] == [llength $nets] && [llength $nets]} {
    utl::error FLW 972 "No estimate of any of [llength $nets] nets in $estimate."
  }
  if {[llength $kept]} {
    utl::warn FLW 975 "[llength $kept] of [llength $nets] nets without a new route keep their extracted wire: [lrange $kept 0 9]"
  }

  set input [open $base]
  set output [open $out w]
  set replaced 0
  set skip 0
  while {[gets $input line] >= 0} {
    if {[string index $line 0] ne "*"} {
      if {!$skip} {
        puts $output $line
      }
      continue
    }
    if {[regexp {^\*(C|R)_UNIT} $line -> kind]} {
      dict set scale [expr {$kind eq "C" ? "*CAP" : "*RES"}] \
        [expr {[dict get $units $kind] / [che_spef_unit $line]}]
    } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index mapped]} {
      set mapped [string map {\\ {}} $mapped]
      if {[dict exists $blocks $mapped]} {
        set index_of(*$index) $mapped
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> reference]} {
      set net [expr {[info exists index_of($reference)] ? $index_of($reference) : [string map {\\ {}} $reference]}]
      if {[dict exists $blocks $net]} {
        set skip 1
        incr replaced
      }
    }
    if {!$skip} {
      puts $output $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $input

  dict for {net block} $blocks {
    set section ""
    puts $output "*D_NET [lindex $block 0] [expr {[lindex $block 1] * [dict get $scale *CAP]}]"
    foreach line [lrange $block 2 end] {
      if {$line in {*CONN *CAP *RES}} {
        set section $line
      } elseif {$section in {*CAP *RES} && [string trim $line] ne ""} {
        set fields [split $line " "]
        lset fields end [expr {[lindex $fields end] * [dict get $scale $section]}]
        set line [join $fields " "]
      }
      puts $output $line
    }
    puts $output "*END\n"
  }
  close $output
  utl::info FLW 973 "[dict size $blocks] nets estimated, $replaced of them replaced in [file tail $base]."
}
