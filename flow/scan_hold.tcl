# Scan-input hold: delay cells in front of scan inputs alone
#
# repair_timing leaves hold misses on scan inputs whose chain predecessor also drives a path
# that misses setup, since it judges the buffer at the shared driver, and spends most of its
# time on them. A delay cell in front of the scan input touches no functional path, so each
# round gives every scan input still under the hold margin as many delay cells as its slack
# calls for, at CHE_SCAN_HOLD_DELAY_PS each (the cell's delay at the fast corner), and no more
# than four a round. The cells are built in odb, since insert_buffer takes about a second a
# call on this block; the detailed placement that follows legalizes them.
proc che_delay_pin {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master scan_hold_buffer_$name]
  set delayed [odb::dbNet_create $block scan_hold_$name]
  if {$buffer eq "NULL" || $delayed eq "NULL"} {
    utl::error FLW 955 "Scan-input delay cell $name exists already."
  }
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# Clock net of the flop that launches into a scan input, through the delay cells in front of
# it; NULL for a port or any other driver
proc che_scan_launch_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match scan_hold_buffer_* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match SDF* [[$driver getMaster] getName]]} {
      return [[$driver findITerm CLK] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# Returns the number of delay cells added; STAGE names the log lines, and PARASITICS is the
# estimate_parasitics source after each round (-placement or -global_routing). A scan input
# whose launching flop hangs on the same leaf net gets CHE_SCAN_HOLD_LEAF_MARGIN, and every
# other one CHE_SCAN_HOLD_MARGIN.
proc che_scan_hold {stage rounds parasitics} {
  global che_scan_hold_count
  if {![info exists che_scan_hold_count]} {
    set che_scan_hold_count 0
  }
  set master [[ord::get_db] findMaster $::env(CHE_SCAN_HOLD_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 1025 "No cell $::env(CHE_SCAN_HOLD_BUFFER) for scan-input hold."
  }
  set step $::env(CHE_SCAN_HOLD_DELAY_PS)
  set scan_inputs {}
  set same_leaf 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set margin $::env(CHE_SCAN_HOLD_MARGIN)
      if {[che_scan_launch_clock [$inst findITerm SI]] eq [[$inst findITerm CLK] getNet]} {
        set margin $::env(CHE_SCAN_HOLD_LEAF_MARGIN)
        incr same_leaf
      }
      lappend scan_inputs [list [che_pin $inst SI] $margin]
    }
  }
  utl::info FLW 956 "$stage: $same_leaf of [llength $scan_inputs] scan inputs launched from their own leaf net."
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    set worst 1e9
    foreach item $scan_inputs {
      lassign $item pin margin
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $margin} {
        lappend short [list $pin $slack $margin]
        set worst [expr {min($worst, $slack)}]
      }
    }
    utl::info FLW 953 [format "%s round %d: %d scan inputs under the hold margin, worst %.1f ps." \
      $stage $round [llength $short] [expr {[llength $short] ? $worst : 0}]]
    if {![llength $short]} {
      break
    }
    foreach item $short {
      lassign $item pin slack margin
      set cells [expr {min(4, max(1, int(ceil(($margin - $slack) / $step))))}]
      for {set i 0} {$i < $cells} {incr i} {
        che_delay_pin [sta::sta_to_db_pin $pin] $master ${stage}_$che_scan_hold_count
        incr che_scan_hold_count
        incr added
      }
    }
    log_cmd estimate_parasitics $parasitics
  }
  utl::info FLW 954 "$stage: $added scan-input delay cells."
  return $added
}

# The stock hold repair works to the functional margin, which is above the scan inputs' own on a
# leaf net, so it would buffer every scan input between the two. The scan inputs' hold checks are set aside
# while it runs; CMD is the repair command.
proc che_functional_hold {args} {
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
  set_false_path -hold -to $scan_inputs
  log_cmd {*}$args
  unset_path_exceptions -hold -to $scan_inputs
}
