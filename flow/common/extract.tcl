# Extraction of the routed database in a session of its own: extract_parasitics
# drops the router's patches from the database in memory, so the session that
# repairs and reroutes reads this SPEF instead of extracting.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
