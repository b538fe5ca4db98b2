# Repair of the detailed router's last violations, after the route and before antenna checks
#
# The router stops after CHE_DRT_ITERATIONS iterations (flow/config_route.mk), which can leave a
# few spacing violations and shorts, most of them at SRAM pins and on the clock tree's root nets
# with their double-spacing rule. Each round reads the router's violation report, removes the
# wires of every signal net that a violation names, and routes the design again: the router keeps
# the other nets' wires and routes only the removed ones along their global-route guides. The
# rounds stop when the report is empty or after CHE_DRT_ECO_ROUNDS; what is left stays in the
# report for sign-off's drc check to judge.
#
# Sourced by flow/route_eco_stage.tcl on a routed database (make route-eco), or as
# POST_DETAIL_ROUTE_TCL inside detail_route.tcl. Its first trial, on the route of 2647d15, was
# stopped in the router's second iteration: the router went over the whole die again, with 1,755
# violations after the first.

proc che_eco_report {} {
  return $::env(REPORTS_DIR)/5_route_drc.rpt
}

# Signal nets named by the violations of the router's report; supply nets and instances are
# left alone, since the router cannot move them.
proc che_eco_violation_nets {report} {
  set block [ord::get_db_block]
  set names {}
  set count 0
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split $sources " "] {
      if {[string match "net:*" $source]} {
        set name [string range $source 4 end]
        if {[lsearch -exact $names $name] < 0} {
          lappend names $name
        }
      }
    }
  }
  close $file
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 960 "Routing violation names net $name, which the database does not hold."
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return [list $count $nets]
}

proc che_route_eco {} {
  set rounds [expr {[info exists ::env(CHE_DRT_ECO_ROUNDS)] ? $::env(CHE_DRT_ECO_ROUNDS) : 1}]
  if {![info exists ::all_args]} {
    utl::error FLW 961 "The detailed router's arguments are not set: source this after detail_route.tcl's."
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [che_eco_violation_nets [che_eco_report]] count nets
    utl::info FLW 962 "route eco round $round: $count violations, [llength $nets] signal nets to route again."
    if {$count == 0} {
      return
    }
    if {[llength $nets] == 0} {
      utl::warn FLW 963 "route eco: the violations name no signal net; $count left for sign-off's drc check."
      return
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::info FLW 964 "route eco: wires of [$net getName] removed."
    }
    detailed_route {*}$::all_args
  }
  lassign [che_eco_violation_nets [che_eco_report]] count nets
  utl::info FLW 1020 "route eco after $rounds rounds: $count violations left for sign-off's drc check."
}

che_route_eco
