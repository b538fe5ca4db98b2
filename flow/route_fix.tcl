# Last repair on the final route, with the wires of untouched nets kept
#
# After the second route and its threshold swaps (flow/route_vt_eco.tcl) a few misses remain that
# a swap can't mend: clock pins whose leaf wire is long, data nets whose driver is too weak for
# its wire, and the last setup and hold paths. This stage mends them on the route's own extracted
# parasitics and routes only what it changed:
#
# - global routing starts in incremental mode from the guides that the database holds;
# - builder clock nets over the slew bounds are split (flow/clock_split.tcl);
# - slew, then setup in func and hold in func and shift, are repaired;
# - new and resized cells are legalised with every other cell locked;
# - global routing ends its incremental mode, which gives new guides to the nets whose pins
#   changed and keeps every other net's guides;
# - every signal wire is removed, and flow/route_drt.tcl routes the design in detail again from
#   those guides, in a session of its own.
#
# The router can't route only the changed nets around the kept wires: on a trial of this stage it
# went over the whole die again, with the kept wires as obstacles to its pin access, and stopped
# 16 minutes in on a scan-enable pin of an untouched register that had no access point left
# (DRT-1231, at 2,550 violations). From the same guides the router came close to the second route
# in the run of a4ffed3 (930,061 um of wire against 929,724), but its timing moved: setup read
# -16.0 ps before the swaps where the repair had left +5.1 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_vt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] route_summary.tcl]
source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] route_edits.tcl]

set block [ord::get_db_block]

# The threshold swaps keep every wire, so the swap stage's extraction serves here.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/5_2_route_second.spef
}
log_cmd read_sdc $::env(CHE_FUNC_SDC)
set_propagated_clock [all_clocks]
che_stage_summary route_fix_before

# Every pin of every net and every instance's master before the edits
set before [che_net_pins $block]
set masters [che_masters $block]

source $::env(CHE_FLOW)/route_layers.tcl
log_cmd global_route -start_incremental

# Clock nets, split again under names of their own
set ::che_clock_split_suffix _fix
che_split_clock_nets $::env(CHE_FIX_LEAF_SLEW_PS) $::env(CHE_FIX_BRANCH_SLEW_PS)

# Slew, setup in func, hold in func and in shift
log_cmd repair_design -slew_margin $::env(CHE_FIX_SLEW_MARGIN) -cap_margin $::env(CHE_FIX_SLEW_MARGIN)
che_repair_setup_hold $::env(CHE_FUNC_SDC) $::env(CHE_FIX_SETUP_MARGIN) $::env(CHE_FIX_HOLD_MARGIN)

# New and resized cells are legalised; every other cell stays where it is.
che_legalise_changed $block $masters

# Guides of the nets whose pins changed, then every signal wire removed
set touched [che_touched_nets $block $before]
log_cmd global_route -end_incremental
set wires [che_remove_wires $block]
utl::info FLW 970 "route fix: [llength $touched] nets with changed pins; wires of all $wires routed nets removed."
che_stage_summary route_fix_edited
orfs_write_db $::env(RESULTS_DIR)/5_2_route_fix.odb
