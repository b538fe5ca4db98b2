# Repair on extracted parasitics after detailed routing
#
# The global-route estimate misses what the router makes of long clock wires: in the routed
# design of b4cb828 one branch of the ungated datapath tree reached four leaf buffers 50 to 70 um
# away at 214 ps of slew, and their registers clocked 85 to 95 ps after the mean, which launched
# the worst setup paths. This stage reads the router's result, extracts it, splits such clock
# nets, and repairs slew, setup and hold on the extracted parasitics. Cells that the repair leaves
# alone keep their place. The repaired placement is then routed again from the start: the
# router here can't route a few changed nets around kept wires (global routing from a database
# gives every net new guides, and the router then fought its own old wires with 1.6 million
# violations), so every wire goes and flow/route_drt.tcl routes the design anew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# The session doesn't inherit the flow's barred cells. Without them the first trial's slew repair
# put an HB1xp67 on a long wire of the worst setup path (154 ps).
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] route_summary.tcl]
source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] route_edits.tcl]

# Extraction
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/5_2_route_drt.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/5_2_route_drt.spef
}

# Port delays refer to the registers' mean arrival on the built tree, so the constraints are read
# again on the extracted tree.
log_cmd read_sdc $::env(CHE_FLOW_SDC)
set_propagated_clock [all_clocks]
che_stage_summary route_extracted

set block [ord::get_db_block]
set masters [che_masters $block]

# Clock nets
che_split_clock_nets $::env(CHE_ECO_LEAF_SLEW_PS) $::env(CHE_ECO_BRANCH_SLEW_PS)

# Slew, setup and hold. Nets that the split or the repair add have no parasitics until they are
# routed (the resizer refuses placement estimates beside extracted ones), so the split clocks'
# sinks look early: setup into them and hold out of them are repaired with room to spare.
repair_design_helper
che_repair_setup_hold $::env(CHE_FLOW_SDC) $::env(CHE_ECO_SETUP_MARGIN) $::env(CHE_ECO_HOLD_MARGIN)
che_stage_summary route_repaired

# Placement of new and resized cells, the rest locked
set changed [che_legalise_changed $block $masters]

# Global routing of the repaired placement, as in the global-route stage
set wires [che_remove_wires $block]
utl::info FLW 990 "route repair: $changed new or resized cells; wires of $wires nets removed."
log_cmd global_connect
source $::env(CHE_FLOW)/route_layers.tcl
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$arguments
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.log
log_cmd estimate_parasitics -global_routing
che_stage_summary route_repaired_grt

# The router runs in a session of its own (flow/route_drt.tcl): with the parasitics and
# the timer loaded beside it, the first trial ran out of the machine's 47 GB.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
