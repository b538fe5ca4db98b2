# Detailed routing of a database that a repair changed: CHE_DRT_INPUT.odb in, CHE_DRT_OUTPUT.odb
# out. The router keeps the wires that the database holds and routes the nets that have none:
# every net after flow/route_repair_post.tcl, the changed ones after flow/route_fix.tcl. Its
# violations go to CHE_DRT_OUTPUT_drc.rpt among the reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHE_DRT_INPUT).odb 5_1_grt.sdc

set arguments "-verbose 1"
foreach {variable flag} {
  dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
  DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
  DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  append_env_var arguments $variable $flag 1
}
set stem $::env(CHE_DRT_OUTPUT)
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/${stem}_maze.log {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets after routing $::env(CHE_DRT_INPUT)."
}
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
