# Figures of a route after the threshold-voltage swaps (flow/route_vt_eco.tcl), in a session of
# its own: the database that they wrote (CHE_CHECK.odb), the parasitics of the route before them
# (CHE_CHECK_SPEF.spef), and the func and shift constraints of sign-off
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHE_CHECK).odb 5_1_grt.sdc
source [file join [file dirname [info script]] route_summary.tcl]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(CHE_CHECK_SPEF).spef
}
log_cmd read_sdc $::env(CHE_FUNC_SDC)
set_propagated_clock [all_clocks]
che_stage_summary $::env(CHE_CHECK)_func

# Shift: setup and hold at each corner
unset_path_exceptions -setup -from [get_ports {rst_n presetn}]
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
unset_case_analysis [get_ports {scan_en test_mode}]
log_cmd read_sdc $::env(CHE_SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach scene $::env(CORNERS) {
  set scene_object [sta::find_scene $scene]
  foreach {side label} {max setup min hold} {
    utl::info FLW 986 [format "%s_shift: %s %s worst %.1f ps" $::env(CHE_CHECK) $scene $label \
      [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]]
  }
}
