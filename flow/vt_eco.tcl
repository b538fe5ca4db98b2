# Threshold-voltage swaps on a routed design, with the wires kept
#
# The kit's threshold variants of a cell (_R, _L, _SL) share its outline and its pin shapes, so a
# swap between them leaves every wire and via where it is. The resizer's own swap move can't run
# here: on a routed database it ends in a segmentation fault in the global router's callback
# (grt::GRouteDbCbk::instItermsDirty from dbInst::swapMaster), with or without extraction. The
# swaps are therefore made here, path by path:
#
# - setup: every data cell on a path under the setup margin moves one threshold faster
#   (R to L, L to SL), round by round while paths fail and cells are left to swap;
# - hold: a cell swapped for setup that now lies on a path under the hold margin goes back,
#   then any data cell on such a path whose worst setup slack leaves room moves one threshold
#   slower (SL to L, L to R).
#
# Clock-tree cells, clock gates, macros, taps and fill are never swapped. Each changed instance
# is then checked against its former master: a master of another outline or other pin shapes
# stops the stage.

# The pin shapes of a master, as a sorted list of "pin layer x0 y0 x1 y1"
proc che_master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend shapes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc che_same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  return [expr {[che_master_shapes $old] eq [che_master_shapes $new]}]
}

# The master one threshold faster (STEP 1) or slower (STEP -1) than INST's, or NULL
proc che_vt_step {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $name -> base vt]} {
    return NULL
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_[lindex $order $index]]
}

# Whether an instance may be swapped: a data cell, not part of the clock network
proc che_vt_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$inst getName]
  if {[regexp {^(clkbuf_|delaybuf_|sram_clock_buffer|port_clock_buffer|TAP|FILLER|DECAP)} $name]
      || [regexp {^(ICG|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Instances of the data cells on the paths of MIN_MAX (max or min) under SLACK ps, at most COUNT
# endpoints
proc che_vt_path_insts {min_max slack count} {
  set insts {}
  set paths [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 \
    -slack_max $slack -sort_by_slack]
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[che_vt_swappable $inst]} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  return [list [llength $paths] [dict values $insts]]
}

# The worst slack of MIN_MAX (max or min) over every corner, in ps
proc che_vt_worst {min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc che_vt_swap {inst master} {
  set old [$inst getMaster]
  if {![che_same_footprint $old $master]} {
    utl::error FLW 981 "VT swap: [$inst getName] would go from [$old getName] to [$master getName],\
      another outline or other pin shapes."
  }
  $inst swapMaster $master
}

# The worst setup slack through any output pin of INST, in ps
proc che_vt_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [che_pin $inst [[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Swaps for setup with SETUP_MARGIN ps and keeps hold at HOLD_MARGIN ps; returns the number of
# instances whose master changed
proc che_vt_eco {setup_margin hold_margin rounds count} {
  set block [ord::get_db_block]
  set original [dict create]
  set instances [llength [$block getInsts]]

  for {set round 0} {$round < $rounds} {incr round} {
    lassign [che_vt_path_insts max $setup_margin $count] paths insts
    set swapped 0
    foreach inst $insts {
      set master [che_vt_step $inst 1]
      if {$master ne "NULL"} {
        if {![dict exists $original [$inst getName]]} {
          dict set original [$inst getName] [$inst getMaster]
        }
        che_vt_swap $inst $master
        incr swapped
      }
    }
    utl::info FLW 983 [format "VT swap, setup round %d: %d paths under %g ps, %d cells one threshold faster,\
      worst setup %.1f ps." $round $paths $setup_margin $swapped [che_vt_worst max]]
    if {!$swapped} {
      break
    }
  }

  for {set round 0} {$round < $rounds} {incr round} {
    lassign [che_vt_path_insts min $hold_margin $count] paths insts
    set slowed 0
    foreach inst $insts {
      set step_back [expr {[dict exists $original [$inst getName]]
                           && [dict get $original [$inst getName]] ne [$inst getMaster]}]
      if {!$step_back && [che_vt_setup_slack $inst] < 40} {
        continue
      }
      set master [che_vt_step $inst -1]
      if {$master ne "NULL"} {
        if {![dict exists $original [$inst getName]]} {
          dict set original [$inst getName] [$inst getMaster]
        }
        che_vt_swap $inst $master
        incr slowed
      }
    }
    utl::info FLW 1033 [format "VT swap, hold round %d: %d paths under %g ps, %d cells one threshold slower,\
      worst hold %.1f ps." $round $paths $hold_margin $slowed [che_vt_worst min]]
    if {!$slowed} {
      break
    }
  }

  set changed 0
  dict for {name master} $original {
    set inst [$block findInst $name]
    if {$master ne [$inst getMaster]} {
      if {![che_same_footprint $master [$inst getMaster]]} {
        utl::error FLW 1031 "VT swap: $name went from [$master getName] to [[$inst getMaster] getName],\
          another outline or other pin shapes."
      }
      incr changed
    }
  }
  if {[llength [$block getInsts]] != $instances} {
    utl::error FLW 982 "VT swap: the number of instances changed."
  }
  utl::info FLW 1032 "VT swap: $changed instances on another threshold, each of the same outline and pin shapes."
  return $changed
}
