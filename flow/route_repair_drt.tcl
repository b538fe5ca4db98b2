# Detailed routing of the nets that the repair on extracted parasitics changed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repaired.odb 5_1_grt.sdc

set arguments "-verbose 1"
foreach {variable flag} {
  dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
  DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
  DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  append_env_var arguments $variable $flag 1
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_repair.log {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/drt_repair_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets after the route repair."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
