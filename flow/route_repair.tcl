# Repair on global-route parasitics, in place of the stock one, whose setup pass over every
# failing endpoint would not finish
source [file join [file dirname [info script]] route_summary.tcl]
source [file join [file dirname [info script]] scan_hold.tcl]
source [file join [file dirname [info script]] shift_hold.tcl]

log_cmd global_route -start_incremental
repair_design_helper
log_cmd repair_timing -setup -setup_margin 0 -repair_tns 0 \
  -max_iterations $::env(CHE_SETUP_REPAIR_ITERATIONS) -verbose

# Scan inputs that the new parasitics put under the hold margin get their own delay cells.
che_scan_hold grt 2 -global_routing

# Hold, after the scan inputs have their own buffers. The pass stops after
# CHE_HOLD_REPAIR_ITERATIONS, since it otherwise keeps working on endpoints that it can't
# mend without a setup loss.
log_cmd estimate_parasitics -global_routing
che_functional_hold repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_iterations $::env(CHE_HOLD_REPAIR_ITERATIONS) -verbose
che_shift_hold grt -global_routing

# Slew and capacitance once more, since the setup pass unbuffers, clones and resizes after the
# first repair. In the routed design of dbb4ee9, 27 pins were over the slew limit at SS, most of
# them on one scan-enable net of 81 loads.
log_cmd estimate_parasitics -global_routing
repair_design_helper
log_cmd detailed_placement
# Supply pins of the cells that the tree and the repairs added
log_cmd global_connect
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
log_cmd estimate_parasitics -global_routing
che_stage_summary grt
