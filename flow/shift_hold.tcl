# Hold in scan shift
#
# The flow's constraints hold test_mode at 0, so the synchronizers' test-mode bypass, which in
# shift puts rst_n and presetn straight in front of their first stages, is never repaired under
# them. After the functional repair we read the shift constraints, repair hold under them and
# read the flow's constraints again. The functional exceptions on the resets go first, since the
# shift constraints have none and would otherwise inherit them: with the one-period bound left
# on, the 5 ns shift budget of rst_n misses setup, and the repair adds no delay to its path.
proc che_shift_hold {stage parasitics} {
  unset_path_exceptions -setup -from [get_ports {rst_n presetn}]
  unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
  log_cmd read_sdc $::env(CHE_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  log_cmd estimate_parasitics $parasitics
  utl::info FLW 1030 [format "%s shift mode: hold worst %.1f ps before repair." $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations $::env(CHE_HOLD_REPAIR_ITERATIONS) -verbose
  utl::info FLW 976 [format "%s shift mode: hold worst %.1f ps after repair." $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # The flow's constraints leave scan_en free, so its case value from the shift constraints
  # would stay. Held at 1 it stops every clock edge at the fine gates in OpenSTA.
  unset_case_analysis [get_ports {scan_en test_mode}]
  log_cmd read_sdc $::env(CHE_FLOW_SDC)
  set_propagated_clock [all_clocks]
  log_cmd estimate_parasitics $parasitics
}
