# Delay chains of the ungated register trees
#
# Behind every root gate the tree builder gives the registers with no gate of their own a tree
# apart from the gated ones, and puts a chain of delay buffers in front of it to match the gates'
# own delay. On this design the chains came out one buffer too long: the registers behind four
# of them clocked 26 to 30 ps after the mean, and they launch the worst setup paths. Each chain is
# trimmed, or lengthened, by whole buffers until its registers' mean arrival lies within half a
# buffer's delay of the mean of every register, as the timer sees it on the built tree. The
# builder names each such tree's root clkbuf_regs_*.

# Register clock pins below ROOT, through buffers; BY_NET maps a net to its register clock pins
proc che_chain_registers {root by_net} {
  set pins {}
  set queue [list [[$root findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $by_net [$net getName]]} {
      lappend pins {*}[dict get $by_net [$net getName]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# The chain in front of ROOT, from the root back to the first delay buffer
proc che_chain_of {root} {
  set chain {}
  set inst $root
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]
        || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

proc che_trim_delay_chains {} {
  set block [ord::get_db_block]
  set registers [che_register_clock_pins]
  set by_net {}
  foreach pin $registers {
    dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set master [[ord::get_db] findMaster $::env(CHE_CHAIN_BUFFER)]
  set step $::env(CHE_CHAIN_STEP_PS)
  foreach root [$block getInsts] {
    if {![string match clkbuf_regs_* [$root getName]]} {
      continue
    }
    set pins [che_chain_registers $root $by_net]
    if {![llength $pins]} {
      continue
    }
    set chain [che_chain_of $root]
    set mean [che_mean_arrival $registers]
    set offset [expr {[che_mean_arrival $pins] - $mean}]
    set change [expr {-round($offset / $step)}]
    set removed 0
    set added 0

    # too late: the buffers next to the root go, one by one
    while {$change < 0 && [llength $chain]} {
      set buffer [lindex $chain 0]
      set chain [lrange $chain 1 end]
      set upper [[$buffer findITerm A] getNet]
      set lower [[$buffer findITerm Y] getNet]
      set load [$root findITerm A]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $lower
      $load connect $upper
      incr removed
      incr change
    }

    # too early: more buffers in front of the root
    while {$change > 0} {
      set input [$root findITerm A]
      set net [$input getNet]
      set name [$root getName]_chain_$added
      set buffer [odb::dbInst_create $block $master $name]
      set delayed [odb::dbNet_create $block $name]
      $delayed setSigType CLOCK
      $input disconnect
      $input connect $delayed
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation {*}[$root getLocation]
      $buffer setPlacementStatus PLACED
      incr added
      incr change -1
    }
    if {$removed || $added} {
      log_cmd estimate_parasitics -placement
    }
    utl::info FLW 985 [format "Register tree %s: %d registers %+.1f ps from the mean, %d delay\
      buffers removed, %d added, now %+.1f ps." [$root getName] [llength $pins] $offset $removed \
      $added [expr {[che_mean_arrival $pins] - [che_mean_arrival $registers]}]]
  }
}
