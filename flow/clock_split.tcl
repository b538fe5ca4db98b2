# Clock nets split where their extracted slew is high
#
# A tree buffer whose sinks lie in two groups far apart drives a long wire, and the far sinks see
# a slow edge late. The sinks are parted in two groups by location, and the group farther from
# the driver gets a copy of the driver, placed among them on the same input net. Both groups stay
# at the same depth of the tree. Nets with an SRAM clock on them keep the lead set at the tree
# stage, and only the builder's own buffers (clkbuf_*) are copied.

proc che_location_um {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc che_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc che_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Two groups of SINKS ({iterm location} pairs) by k-means, seeded with the sink farthest from
# the driver at FROM and the sink farthest from that one
proc che_two_groups {sinks from} {
  set seed_a [lindex [lsort -real -decreasing -index 1 [lmap sink $sinks {
    list [lindex $sink 1] [che_distance [lindex $sink 1] $from]}]] 0 0]
  set seed_b [lindex [lsort -real -decreasing -index 1 [lmap sink $sinks {
    list [lindex $sink 1] [che_distance [lindex $sink 1] $seed_a]}]] 0 0]
  set centres [list $seed_a $seed_b]
  for {set round 0} {$round < 10} {incr round} {
    set groups {{} {}}
    foreach sink $sinks {
      set location [lindex $sink 1]
      set side [expr {[che_distance $location [lindex $centres 0]] <= [che_distance $location [lindex $centres 1]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $sink]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return {}
    }
    set centres [lmap group $groups {che_centroid [lmap sink $group {lindex $sink 1}]}]
  }
  return [list $groups $centres]
}

proc che_split_clock_net {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks [list $iterm [che_location_um $iterm]]
    }
  }
  set from [che_location_um $driver]
  set split [che_two_groups $sinks $from]
  if {![llength $split]} {
    return 0
  }
  lassign $split groups centres
  set far [expr {[che_distance [lindex $centres 0] $from] > [che_distance [lindex $centres 1] $from] ? 0 : 1}]
  set source [$driver getInst]
  set name [$source getName]_split
  set copy [odb::dbInst_create $block [$source getMaster] $name]
  set output [odb::dbNet_create $block [$net getName]_split]
  if {$copy eq "NULL" || $output eq "NULL"} {
    utl::error FLW 991 "Clock split of [$net getName] exists already."
  }
  $output setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $output setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect [[$source findITerm A] getNet]
  [$copy findITerm Y] connect $output
  foreach sink [lindex $groups $far] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $output
  }
  lassign [lindex $centres $far] x y
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  utl::info FLW 992 [format "Clock net %s: %d of %d sinks to %s at (%.1f, %.1f), %.1f um from the driver." \
    [$net getName] [llength [lindex $groups $far]] [llength $sinks] $name $x $y \
    [che_distance [lindex $centres $far] $from]]
  return 1
}

# Splits every builder's clock net whose worst sink slew at the slow corner is over LEAF_SLEW
# (ps) where registers hang on it, or over BRANCH_SLEW where only buffers do
proc che_split_clock_nets {leaf_slew branch_slew} {
  set selected {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set registers 0
    set worst 0.0
    set kept 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sram_clock_buffer* [$inst getName]]} {
        set kept 1
      }
      if {[string match SDF* [$master getName]]} {
        incr registers
      }
      set slew [get_property [che_pin $inst [[$iterm getMTerm] getName]] slew_max_rise]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$driver eq "NULL" || $kept || ![string match clkbuf_* [$driver getName]]
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {$worst > ($registers ? $leaf_slew : $branch_slew)} {
      lappend selected $net
    }
  }
  set count 0
  foreach net $selected {
    incr count [che_split_clock_net $net]
  }
  utl::info FLW 993 "Clock nets split: $count of [llength $selected] over the slew bound."
  return $count
}
