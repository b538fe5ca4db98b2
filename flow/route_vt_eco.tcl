# Setup repair on the extracted parasitics of a route, with every wire kept: CHE_VT_INPUT.odb with
# its parasitics CHE_VT_INPUT.spef (flow/route_extract.tcl) in, CHE_VT_OUTPUT.odb out
#
# The repair after the first route (flow/route_repair_post.tcl) works on that route's parasitics,
# and the second route differs from it, as the route of flow/route_fix.tcl differs from the second
# in the nets that it changed. What setup misses remain is repaired here by
# threshold-voltage swaps alone (flow/vt_eco.tcl), which keep each cell's outline and pin shapes,
# so the route stays as it is and no router runs again; hold misses in func are repaired by swaps
# to slower thresholds. Hold is reported before, and flow/route_vt_check.tcl reports both modes
# after.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHE_VT_INPUT).odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] route_summary.tcl]
source [file join [file dirname [info script]] vt_eco.tcl]

# The parasitics come from flow/route_extract.tcl, so that the wires stay as the router wrote them
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(CHE_VT_INPUT).spef
}
log_cmd read_sdc $::env(CHE_FLOW_SDC)
set_propagated_clock [all_clocks]
che_stage_summary $::env(CHE_VT_OUTPUT)_extracted

proc che_shift_hold_summary {stage} {
  unset_path_exceptions -setup -from [get_ports {rst_n presetn}]
  unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
  log_cmd read_sdc $::env(CHE_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  foreach scene $::env(CORNERS) {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    utl::info FLW 984 [format "%s: shift %s hold worst %.1f ps" $stage $scene $worst]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  log_cmd read_sdc $::env(CHE_FLOW_SDC)
  set_propagated_clock [all_clocks]
}
che_shift_hold_summary $::env(CHE_VT_OUTPUT)_extracted

# The swaps work to the func constraints of sign-off. The flow's own constraints leave scan_en
# free with no input delay, so that the shift paths get their hold repair; its buffer tree then
# shows as a func setup path that sign-off holds by case analysis and never times.
log_cmd read_sdc $::env(CHE_FUNC_SDC)
set_propagated_clock [all_clocks]
che_stage_summary $::env(CHE_VT_OUTPUT)_func

che_vt_eco $::env(CHE_VT_ECO_SETUP_MARGIN) $::env(CHE_VT_ECO_HOLD_MARGIN) $::env(CHE_VT_ECO_ROUNDS) \
  $::env(CHE_VT_ECO_PATHS)

# The timer's own worst slack per corner is not kept up to date through these swaps (it gave
# -934.6 ps where a fresh session on the written database gave -34.6 ps), so the figures after
# the swaps come from flow/route_vt_check.tcl, in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/$::env(CHE_VT_OUTPUT).odb
