# SRAM placement, from the data flow
#
# Every SRAM has its pins on the west edge, so it is placed R0 (pins west) or MY (pins east) and
# never rotated, with the pins toward the logic that uses them. The side columns and the centre
# row sit flush with the core edges, which leaves no short rows between a macro and the edge.
source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
lassign [che_box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [che_site_um] site_width row_height

# Lower-left corner snapped onto the site and row grid of the core
proc place_sram {inst x y orientation} {
  upvar core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc sram_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set ls0 [che_macro fakeram_256x128 ls0]
set ls1 [che_macro fakeram_256x128 ls1]
set basis [che_macro fakeram7_64x256 basis]
set tracker [che_macro fakeram7_128x64 tracker]
set covariance [che_macro fakeram_256x64 cov]
set taps [che_macro fakeram_256x64 taps]

# West column: LS buffer 0 in the north corner, pins east toward the corner-turn
lassign [sram_size $ls0] width height
place_sram $ls0 $core_x0 [expr {$core_y1 - $height}] MY

# East column: LS buffer 1 in the north corner and the taps below it, pins west toward the
# interpolator, and the estimate pins and the output FIFO south of them. The taps sit one halo
# below LS buffer 1, off the row grid. Abutted, the route to LS buffer 1's lowest read-data pin
# broke M4 spacing at the taps memory's corner in both routed designs. The halo of 2.16 um is
# 45 M4 pitches, so the taps' pins stay on the tracks that LS buffer 1's are put on below.
lassign [sram_size $ls1] width height
place_sram $ls1 [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0
set ls1_y [expr {[lindex [che_box_um [$ls1 getBBox]] 1]}]
lassign [sram_size $taps] width height
place_macro -macro_name [$taps getName] -orientation R0 -exact \
  -location [list [lindex [che_box_um [$ls1 getBBox]] 0] [expr {$ls1_y - $::env(CHE_MACRO_HALO) - $height}]]

# Centre row on the north edge. Basis and tracker face each other across the channel above the
# lane column, and the covariance memory faces east of the tracker across a second channel.
# Both channels leave rows wider than 14 um beside the macros, so that they get taps.
set channel 20.0
set centre [expr {($core_x0 + $core_x1) / 2.0}]
lassign [sram_size $basis] width height
place_sram $basis [expr {$centre - $channel / 2 - $width}] [expr {$core_y1 - $height}] MY
lassign [sram_size $tracker] width height
set tracker_x [expr {$centre + $channel / 2}]
place_sram $tracker $tracker_x [expr {$core_y1 - $height}] R0
set tracker_x1 [lindex [che_box_um [$tracker getBBox]] 2]
lassign [sram_size $covariance] width height
place_sram $covariance [expr {$tracker_x1 + $channel}] [expr {$core_y1 - $height}] R0

# Pins on the M4 tracks. The SRAMs' pins lie on the left or right edge at the M4 pitch, so a
# pin off the track grid can't be reached past its neighbours (the detailed router stops with
# DRT-0255). Each SRAM moves down by whole rows, at most seven, until every signal pin's centre
# lies on an M4 track; the row step of 270 nm against the 48 nm pitch reaches any offset that
# is a multiple of 6 nm within eight rows. The taps memory, which sits below LS buffer 1 off the
# row grid, moves with it.
proc che_m4_grid {} {
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M4"} {
      lassign [$grid getGridPatternY 0] origin count step
      return [list $origin $step]
    }
  }
  utl::error FLW 1022 "No M4 track grid."
}

proc che_pin_offsets {inst} {
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 907 "SRAM [$inst getName] is placed [$inst getOrient], not R0 or MY."
  }
  lassign [che_m4_grid] origin step
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        # R0 and MY, the only orientations used here, keep the master's y
        set centre [expr {[lindex [$inst getLocation] 1] + ([$box yMin] + [$box yMax]) / 2}]
        lappend offsets [expr {($centre - $origin) % $step}]
      }
    }
  }
  return [lsort -unique -integer $offsets]
}

proc che_onto_tracks {inst} {
  set row [expr {round(0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$inst getLocation] x y
  # place_macro -exact locks the instance; the loop below makes it FIRM
  $inst setPlacementStatus PLACED
  for {set rows 0} {$rows < 8} {incr rows} {
    $inst setLocation $x [expr {$y - $rows * $row}]
    if {[che_pin_offsets $inst] eq {0}} {
      return $rows
    }
  }
  utl::error FLW 1023 "SRAM [$inst getName] has signal pins off the M4 tracks at offsets\
    [che_pin_offsets $inst] nm, which no row step mends."
}

foreach inst [list $ls0 $basis $tracker $covariance] {
  utl::info FLW 905 "[$inst getName]: [che_onto_tracks $inst] rows down for its pins on the M4 tracks."
}
set rows [che_onto_tracks $ls1]
utl::info FLW 1024 "[$ls1 getName]: $rows rows down for its pins on the M4 tracks."
lassign [$taps getLocation] x y
$taps setPlacementStatus PLACED
$taps setLocation $x [expr {$y - $rows * round(0.27 * [$block getDbUnitsPerMicron])}]
if {[che_pin_offsets $taps] ne {0}} {
  utl::error FLW 906 "SRAM [$taps getName] has signal pins off the M4 tracks below LS buffer 1."
}

foreach inst [list $ls0 $ls1 $basis $tracker $covariance $taps] {
  $inst setPlacementStatus FIRM
  lassign [che_box_um [$inst getBBox]] x0 y0 x1 y1
  utl::info FLW 902 [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f) %s" \
    [[$inst getMaster] getName] [$inst getName] $x0 $y0 $x1 $y1 [$inst getOrient]]
}
