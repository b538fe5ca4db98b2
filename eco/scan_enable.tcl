# Hold of scan_en in shift mode. Its budget starts at zero against the mean clock arrival, and its
# tree reaches registers whose clock comes later than that, so its shortest paths can come in
# under the hold time. Delay cells go in at the root, behind the port buffer, one at a time and each
# between the last one and the tree, until the worst hold slack from scan_en meets the margin at
# every corner; every path from scan_en then gets the same delay, which its 5 ns setup budget
# leaves room for.

# Worst slack from scan_en over both clocks' path groups and every corner, in ps
proc che_eco_scan_enable_slack {side} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner \
                    -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "che eco: no timed path from scan_en"
  }
  return $worst
}

proc che_eco_scan_enable_root {} {
  set port [$::che_eco_block findNet scan_en]
  set loads [$port getITerms]
  if {[llength $loads] != 1} {
    error "che eco: scan_en drives [llength $loads] pins, not one port buffer"
  }
  return [che_eco_pin_net [[lindex $loads 0] getInst] Y]
}

proc che_eco_scan_enable_hold {cell margin limit} {
  set root [che_eco_scan_enable_root]
  set hold [che_eco_scan_enable_slack min]
  set setup [che_eco_scan_enable_slack max]
  utl::info FLW 1042 [format "eco: scan_en hold %.1f ps, setup %.1f ps before delay cells" $hold $setup]
  set count 0
  while {$hold < $margin} {
    if {$count == $limit} {
      utl::warn FLW 1043 "eco: scan_en hold still [format %.1f $hold] ps after $limit delay cells"
      break
    }
    incr count
    set name eco_scan_enable_delay$count
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    log_cmd insert_buffer -buffer_cell $cell -net [$root getName] -buffer_name $name \
      -net_name ${name}_Y -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    # insert_buffer leaves the loads on the net that it was given, now driven by the new cell,
    # and may number the cell's name.
    set inst ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || $inst eq $driver || [[$inst getMaster] getName] ne $cell} {
      error "che eco: no delay cell drives [$root getName] after insert_buffer"
    }
    lappend ::che_eco_new_cells $inst
    lappend ::che_eco_changed_nets [$root getName] [[che_eco_pin_net $inst A] getName]
    set hold [che_eco_scan_enable_slack min]
  }
  set setup [che_eco_scan_enable_slack max]
  utl::info FLW 1044 [format "eco: scan_en hold %.1f ps, setup %.1f ps after %d delay cells" $hold $setup $count]
}
