# Route repair (flow/route_eco.tcl) on a routed database: 5_2_route.odb in, the same out.
# The router's arguments are those of detail_route.tcl, built the same way.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set additional_args ""
foreach {variable flag} {
  dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
  DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
  DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  append_env_var additional_args $variable $flag 1
}
append additional_args " -verbose 1"
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $additional_args {-drc_report_iter_step 5}]

source $::env(CHE_FLOW)/route_eco.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
