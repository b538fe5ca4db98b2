# Final timing with the extracted parasitics at each corner, in the functional mode of sign-off
#
# The stock report reads the SPEF once, which leaves hold at the fast corner a few ps off
# sign-off's. It also times the flow's constraints, which leave scan_en free at the core clock, so
# that its worst paths start at scan_en and exist in neither mode. The figures here come from the
# func constraints instead. Shift mode is left to sign-off, since its constraints read over those
# already loaded here did not give sign-off's figures.
source [file join [file dirname [info script]] route_summary.tcl]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

log_cmd read_sdc $::env(CHE_FUNC_SDC)
set_propagated_clock [all_clocks]
che_stage_summary final_func
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -group_path_count 5 -scenes $corner -fields {slew cap input_pin fanout} \
    -format full_clock_expanded > $::env(REPORTS_DIR)/final_${corner}_max.rpt
  report_checks -path_delay min -group_path_count 5 -scenes $corner -fields {slew cap input_pin fanout} \
    -format full_clock_expanded > $::env(REPORTS_DIR)/final_${corner}_min.rpt
}
