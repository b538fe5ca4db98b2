# ECO on the frozen design's final database: the edits of eco/edits.tcl, the logic that
# eco/transplant.py took from the synthesized patched RTL, delay cells at the root of the
# scan-enable tree for its hold in shift mode, and larger drivers for the pins close to the slew
# limit (eco/slew.tcl). Wires of the nets that change are removed, and
# flow/route_drt.tcl routes them again. CHE_ECO_START.odb in, 5_2_eco.odb out.
#
# The session times the patched shift mode alone: its constraints are the design's SDC here, and
# the final extraction stands for the wires, read before the edits change any net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHE_ECO_START).odb $::env(CHE_ECO_START)_shift.sdc
source [file join [file dirname [info script]] edits.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] slew.tcl]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(CHE_ECO_START_SPEF)
}
set_propagated_clock [all_clocks]

log_cmd remove_fillers
log_cmd global_route -start_incremental

# Drivers of the pins close to the slew limit, judged before the edits change any net
che_eco_slew_margin $::env(CHE_ECO_SLEW_BOUND)

# Logic
source $::env(CHE_ECO_TRANSPLANT)
che_eco_start_hold _115816_ A {request_active$_SDFFCE_PP0P_} {u_regfile.u_clk.queue_busy_s$_DFF_P_}
che_eco_sweep
utl::info FLW 1040 "eco: [llength $::che_eco_removed] cells without loads removed: $::che_eco_removed"
che_eco_scan_links

# Placement of the new cells, then the scan-enable hold, with its delay cells placed the same way
che_eco_place
che_eco_legalize
che_eco_scan_enable_hold $::env(CHE_ECO_SCAN_ENABLE_CELL) $::env(CHE_ECO_SCAN_ENABLE_MARGIN) \
  $::env(CHE_ECO_SCAN_ENABLE_MAX)
che_eco_legalize

# Guides for the changed nets, whose wires go
log_cmd global_route -end_incremental
set touched [che_eco_touched_nets]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1041 "eco: [llength $::che_eco_new_cells] cells added, [llength $touched] nets to route again."

# The router may find no access to a pin beside the wires that it keeps (DRT-1231, which stopped
# the route of the frozen design's last repair). CHE_ECO_ALL_WIRES=1 then removes every signal
# wire, and the design is routed again from its guides, as that repair's route was.
if {$::env(CHE_ECO_ALL_WIRES)} {
  source $::env(CHE_FLOW)/route_edits.tcl
  utl::info FLW 1045 "eco: wires of all [che_remove_wires $::che_eco_block] routed nets removed."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
