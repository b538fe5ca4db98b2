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

# Returns the number of delay cells added; STAGE names the log lines, and PARASITICS is the
# estimate_parasitics source after each round (-placement or -global_routing).
proc che_scan_hold {stage rounds parasitics} {
  global che_scan_hold_count
  if {![info exists che_scan_hold_count]} {
    set che_scan_hold_count 0
  }
  set master [[ord::get_db] findMaster $::env(CHE_SCAN_HOLD_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 952 "No cell $::env(CHE_SCAN_HOLD_BUFFER) for scan-input hold."
  }
  set step $::env(CHE_SCAN_HOLD_DELAY_PS)
  set margin $::env(CHE_SCAN_HOLD_MARGIN)
  set scan_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend scan_inputs [che_pin $inst SI]
    }
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    set worst 1e9
    foreach pin $scan_inputs {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $margin} {
        lappend short [list $pin $slack]
        set worst [expr {min($worst, $slack)}]
      }
    }
    utl::info FLW 953 [format "%s round %d: %d scan inputs under the hold margin, worst %.1f ps." \
      $stage $round [llength $short] [expr {[llength $short] ? $worst : 0}]]
    if {![llength $short]} {
      break
    }
    foreach item $short {
      lassign $item pin slack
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

# The stock hold repair works to the functional margin, which is twice the scan inputs' own, so
# it would buffer every scan input between the two. The scan inputs' hold checks are set aside
# while it runs; CMD is the repair command.
proc che_functional_hold {args} {
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
  set_false_path -hold -to $scan_inputs
  log_cmd {*}$args
  unset_path_exceptions -hold -to $scan_inputs
}
