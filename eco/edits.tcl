# Netlist edits of the ECO in the loaded database: the procedures that the generated transplant
# calls, the start hold, the scan links of the new registers and the removal of logic left
# without loads. New cells are placed beside the pins that they connect to.

set ::che_eco_block [ord::get_db_block]
set ::che_eco_db [ord::get_db]
set ::che_eco_new_cells {}
set ::che_eco_new_registers {}
set ::che_eco_old_nets {}
set ::che_eco_removed {}
set ::che_eco_changed_nets {}

# The database keeps the brackets of names escaped.
proc che_eco_dbname {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc che_eco_find {name} {
  set inst [$::che_eco_block findInst [che_eco_dbname $name]]
  if {$inst eq "NULL"} {
    error "che eco: no instance $name"
  }
  return $inst
}

proc che_eco_net {name} {
  set name [che_eco_dbname $name]
  set net [$::che_eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::che_eco_block $name]
  }
  return $net
}

proc che_eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "che eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc che_eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::che_eco_changed_nets [$old getName]
  }
  $iterm connect $net
  lappend ::che_eco_changed_nets [$net getName]
}

# Cells
proc che_eco_make {master name} {
  set cell [$::che_eco_db findMaster $master]
  if {$cell eq "NULL"} {
    error "che eco: no master $master"
  }
  set name [che_eco_dbname $name]
  if {[$::che_eco_block findInst $name] ne "NULL"} {
    error "che eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::che_eco_block $cell $name]
  $inst setSourceType TIMING
  lappend ::che_eco_new_cells $inst
  return $inst
}

proc che_eco_gate {master name output inputs} {
  set inst [che_eco_make $master $name]
  foreach {pin net} $inputs {
    che_eco_connect $inst $pin $net
  }
  che_eco_connect $inst $output [che_eco_net ${name}_$output]
}

proc che_eco_gate_net {name} {
  set inst [che_eco_find $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "che eco: $name has no output"
}

# An input port that the flow buffered is read behind its buffer.
proc che_eco_port_net {name} {
  set net [$::che_eco_block findNet $name]
  if {$net eq "NULL" || [$net getBTerms] eq ""} {
    error "che eco: no port net $name"
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [che_eco_pin_net $inst Y]
    }
  }
  return $net
}

# Synthesis writes registers with QN only, as the scan flop has it, so their outputs map one to one.
proc che_eco_output {name pin} {
  if {$pin ne "QN"} {
    error "che eco: register $name read on $pin"
  }
  return [che_eco_pin_net [che_eco_find $name] QN]
}

# A new register is a scan flop on the clock and scan enable of its sibling. Its scan input is
# linked once every register exists.
proc che_eco_register {name sibling} {
  if {$sibling eq ""} {
    che_eco_find $name
    return
  }
  set near [che_eco_find $sibling]
  set inst [che_eco_make SDFHx1_ASAP7_75t_L $name]
  che_eco_connect $inst CLK [che_eco_pin_net $near CLK]
  che_eco_connect $inst SE [che_eco_pin_net $near SE]
  che_eco_connect $inst QN [che_eco_net ${name}_QN]
  lappend ::che_eco_new_registers [list $inst $near]
}

proc che_eco_connect_d {name net} {
  set inst [che_eco_find $name]
  set old [che_eco_pin_net $inst D]
  if {$old ne "NULL"} {
    lappend ::che_eco_old_nets $old
  }
  che_eco_connect $inst D $net
}

# Logic that drives nothing any more goes, back to the registers and ports.
proc che_eco_sweep {} {
  set pending $::che_eco_old_nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getBTerms] ne ""} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      continue
    }
    if {[[$driver getMaster] isSequential]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    lappend ::che_eco_removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Scan links. The new registers of one sibling go into its chain right after it, in name order.
# The chain's next stop is what the sibling's output reaches through buffers (hold buffers and
# scan-hold cells) that lead to scan inputs and scan outputs alone; those loads move to the last
# new register.
proc che_eco_scan_only {net} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match HB* $master])
        || ![che_eco_scan_only [che_eco_pin_net $inst Y]]} {
      return 0
    }
  }
  return 1
}

proc che_eco_chain_loads {net} {
  set links {}
  foreach bterm [$net getBTerms] {
    lappend links $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend links $iterm
    } elseif {([string match BUF* $master] || [string match HB* $master])
              && [che_eco_scan_only [che_eco_pin_net $inst Y]]} {
      lappend links $iterm
    }
  }
  return $links
}

# The register whose output reaches inst's D directly or through one inverter or buffer
proc che_eco_feeder {inst} {
  set net [che_eco_pin_net $inst D]
  foreach hop {1 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![string match INV* [[$driver getMaster] getName]] && ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [che_eco_pin_net $driver A]
  }
  return ""
}

# Chain order of new registers: each follows the one that feeds it, so that a synchronizer's
# first stage feeds its second stage and nothing else; otherwise by name.
proc che_eco_chain_order {registers} {
  set successor [dict create]
  set heads {}
  foreach inst $registers {
    set feeder [che_eco_feeder $inst]
    if {$feeder ne "" && [lsearch -exact $registers $feeder] >= 0} {
      dict set successor $feeder $inst
    } else {
      lappend heads $inst
    }
  }
  set order {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $heads] {
    while {$inst ne ""} {
      lappend order $inst
      set inst [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : ""}]
    }
  }
  if {[llength $order] != [llength $registers]} {
    error "che eco: chain order left out registers"
  }
  return $order
}

proc che_eco_scan_links {} {
  set groups [dict create]
  foreach entry $::che_eco_new_registers {
    lassign $entry inst near
    dict lappend groups [$near getName] $inst
  }
  dict for {sibling registers} $groups {
    set near [$::che_eco_block findInst $sibling]
    set from [che_eco_pin_net $near QN]
    set links [che_eco_chain_loads $from]
    if {[llength $links] != 1} {
      error "che eco: $sibling has [llength $links] scan links"
    }
    set previous $from
    foreach inst [che_eco_chain_order $registers] {
      che_eco_connect $inst SI $previous
      set previous [che_eco_pin_net $inst QN]
    }
    set link [lindex $links 0]
    $link disconnect
    $link connect $previous
    lappend ::che_eco_changed_nets [$from getName] [$previous getName]
    puts "che eco: [llength $registers] registers in the chain after $sibling"
  }
}

# Placement: each new cell goes to the mean of the placed pins on its nets, clock and scan enable
# left out, and the detailed placer then legalizes the new cells alone.
proc che_eco_place {} {
  foreach round {1 2 3} {
    foreach inst $::che_eco_new_cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || ![$peer isPlaced]} {
            continue
          }
          lassign [$peer getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $::che_eco_new_cells {
    if {![$inst isPlaced]} {
      error "che eco: [$inst getName] has no placed neighbour"
    }
  }
}

proc che_eco_rename {old new} {
  set inst [che_eco_find $old]
  if {![$inst rename [che_eco_dbname $new]]} {
    error "che eco: can't rename $old"
  }
}

# Start hold. Synthesis of the frozen RTL feeds the inverted running_q of the command receiver
# (register request_active) into the ingress's start logic through the one gate named here, whose
# other loads are the receiver's own logic and the root gates. That input now takes
# !(running_q || queue_busy_s), so that a waiting start also stays held while an operation is
# posted or on its way.
proc che_eco_start_hold {gate pin running synchronized} {
  set inst [che_eco_find $gate]
  set net [che_eco_pin_net $inst $pin]
  set source $net
  while {1} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set source [che_eco_pin_net $driver A]
  }
  if {$source ne [che_eco_output $running QN]} {
    error "che eco: $gate/$pin is not driven by $running"
  }
  che_eco_gate AND2x2_ASAP7_75t_L eco_start_hold Y [list A $net B [che_eco_output $synchronized QN]]
  che_eco_connect $inst $pin [che_eco_gate_net eco_start_hold]
}

# The detailed placer moves the new and resized cells alone: every other instance is locked while
# it runs.
proc che_eco_legalize {} {
  set fixed {}
  foreach inst [$::che_eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend fixed $inst
    }
  }
  set new [dict create]
  foreach inst [concat $::che_eco_new_cells $::che_eco_resized] {
    dict set new $inst 1
  }
  set locked {}
  foreach inst $fixed {
    if {![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins the edits changed lose their wires, so that the router takes them again.
proc che_eco_touched_nets {} {
  set nets [dict create]
  foreach inst [concat $::che_eco_new_cells $::che_eco_resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $::che_eco_changed_nets {
    set net [$::che_eco_block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}
