# Slew margin of the ECO's route. A route from the guides lays wires apart from the final route,
# and a wire can come out with more resistance, so a pin close to Liberty's 320 ps limit on the
# final extraction can end over it. The driver of every signal net with a pin over the bound at the
# slow corner is sized up in place, one step within its family and threshold voltage.
set ::che_eco_resized {}

# The next drive strength of MASTER's family, or "" where it is the largest
proc che_eco_upsize {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $name -> base drive suffix]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [$::che_eco_db getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp {^(.+?)x([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $other_name -> other_base other_drive other_suffix]} {
        continue
      }
      if {$other_base ne $base || $other_suffix ne $suffix || $other_drive <= $drive} {
        continue
      }
      if {$best eq "" || $other_drive < $best_drive
          || ($other_drive == $best_drive && [string length $other_name] < [string length [$best getName]])} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  if {$best ne ""} {
    if {![sta::equiv_cells [sta::find_liberty_cell $name] [sta::find_liberty_cell [$best getName]]]} {
      error "che eco: [$best getName] is no larger $name"
    }
  }
  return $best
}

# Pins over BOUND_PS at the slow corner, from the timer's report with the bound set as the
# design's transition limit in this session: a dict of each pin's name to its slew in ps
proc che_eco_slew_over {bound_ps} {
  set_max_transition $bound_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set report [sta::redirect_string_end]
  set pins [dict create]
  set flagged 0
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      incr flagged
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      dict set pins $name $slew
    }
  }
  if {$flagged != [dict size $pins]} {
    error "che eco: $flagged pins over the slew bound, [dict size $pins] of them read"
  }
  return $pins
}

proc che_eco_slew_margin {bound_ps} {
  set drivers [dict create]
  dict for {name slew} [che_eco_slew_over $bound_ps] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL"} {
      if {[$::che_eco_block findBTerm $name] eq "NULL"} {
        error "che eco: slew pin $name is neither an instance pin nor a port"
      }
      utl::warn FLW 1050 [format "eco: port %s at %.1f ps left as it is." $name $slew]
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      utl::warn FLW 1046 [format "eco: %s at %.1f ps has no driver that can be sized; left as it is." $name $slew]
      continue
    }
    if {![dict exists $drivers $driver] || [lindex [dict get $drivers $driver] 0] < $slew} {
      dict set drivers $driver [list $slew $name]
    }
  }
  dict for {driver worst} $drivers {
    set master [$driver getMaster]
    set bigger [che_eco_upsize $master]
    if {$bigger eq ""} {
      utl::warn FLW 1047 "eco: [$driver getName] ([$master getName]) has no larger size; left as it is."
      continue
    }
    $driver swapMaster $bigger
    lappend ::che_eco_resized $driver
    utl::info FLW 1048 [format "eco: %s from %s to %s, for %s at %.1f ps." [$driver getName] \
      [$master getName] [$bigger getName] [lindex $worst 1] [lindex $worst 0]]
  }
  utl::info FLW 1049 "eco: [llength $::che_eco_resized] drivers sized up for pins over $bound_ps ps at the slow corner."
}
