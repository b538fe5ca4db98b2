# Scan chains restitched along the built clock tree
#
# The chains are first stitched by location, before the tree exists, so neighbours in a chain
# often hang on different leaf buffers, and the skew between them has to be mended with delay
# cells on their scan inputs. Once the tree is built, each chain keeps its flops but takes them
# leaf by leaf: flops on one leaf net follow each other, and the leaf groups come in the order
# of their mean position in the old chain, so that both ends stay near their ports. The stages
# of a synchronizer stay together, in their order, with the group of the first stage.

# The flop or port behind a scan input, through buffers
proc che_scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc che_scan_restitch {} {
  set block [ord::get_db_block]

  # chains as they stand, from each scan_in port
  set first_of {}
  set next_of {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [che_scan_source [$inst findITerm SI]] kind source
    if {$kind eq "port"} {
      dict set first_of $source $inst
    } elseif {$kind eq "flop"} {
      dict set next_of $source $inst
    } else {
      utl::error FLW 1026 "Scan input of [$inst getName] comes from neither a flop nor a scan port."
    }
  }

  set synchronizer_pattern $::env(CHE_SYNC_PATTERN)
  set moved 0
  set groups_total 0
  dict for {port first} $first_of {
    if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
      utl::error FLW 1027 "Scan chain starts at port $port."
    }
    set order {}
    set inst $first
    while {$inst ne ""} {
      lappend order $inst
      set inst [expr {[dict exists $next_of $inst] ? [dict get $next_of $inst] : ""}]
    }

    # units: a flop, or a synchronizer's stages in chain order
    set units {}
    set unit {}
    foreach inst $order {
      lappend unit $inst
      if {![string match $synchronizer_pattern [$inst getName]] || $inst eq [lindex $order end]} {
        lappend units $unit
        set unit {}
      }
    }
    if {[llength $unit]} {
      lappend units $unit
    }

    # leaf groups, ordered by their mean position in the old chain
    set members {}
    set positions {}
    set index 0
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend members $leaf $unit
      dict lappend positions $leaf $index
      incr index
    }
    set keys {}
    dict for {leaf indices} $positions {
      lappend keys [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $leaf]
    }
    set new_order {}
    foreach key [lsort -real -index 0 $keys] {
      foreach unit [dict get $members [lindex $key 1]] {
        lappend new_order {*}$unit
      }
    }
    incr groups_total [llength $keys]

    # wiring: each scan input straight from the QN net of the flop before it
    set scan_in_net [[lindex $order 0] findITerm SI]
    set head_net [$scan_in_net getNet]
    set previous_net $head_net
    foreach inst $new_order {
      set input [$inst findITerm SI]
      if {[$input getNet] ne $previous_net} {
        $input disconnect
        $input connect $previous_net
        incr moved
      }
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_restitch_${chain}_[$inst getName]"]
        $output connect $previous_net
      }
    }

    # the chain's end: the buffer chain to scan_out takes the new last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set end_load ""
    set net $port_net
    while {$end_load eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        utl::error FLW 1028 "scan_out\[$chain\] is not driven through buffers from its chain."
      }
      set input [$driver findITerm A]
      set net [$input getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          set end_load $input
        }
      }
    }
    if {[$end_load getNet] ne $previous_net} {
      $end_load disconnect
      $end_load connect $previous_net
    }

    # QN nets that fed only the old chain and now drive nothing
    foreach inst $order {
      set net [[$inst findITerm QN] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        [$inst findITerm QN] disconnect
        odb::dbNet_destroy $net
      }
    }
  }
  utl::info FLW 1029 "Scan chains restitched by leaf net: [dict size $first_of] chains,\
    $groups_total leaf groups, $moved scan inputs moved."
}
