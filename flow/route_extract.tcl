# Extraction of a routed database, CHE_EXTRACT.odb into CHE_EXTRACT.spef among the objects
#
# In a session of its own: OpenRCX orders each net's wire as it extracts, and a database written
# after it carries the reordered wires. Those joined the router's 3 nm end stubs onto longer M2
# paths, which the GDS writer then dropped, and sign-off's LVS found 17 database shapes missing
# from the GDS. The stages after a route therefore read these parasitics and leave the router's
# wires as written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHE_EXTRACT).odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/$::env(CHE_EXTRACT).spef
