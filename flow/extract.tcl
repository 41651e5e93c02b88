# ============================================================================
# extract.tcl : parasitics of a routed database for the ECOs
# ============================================================================

# EXTRACT_STAGE names the database: 5_2_route for the ECO, 5_4_markers for
# the threshold swaps
set stage_input $::env(BUILD_ROOT)/route/$::env(EXTRACT_STAGE).odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# Extraction runs in a session of its own, because it drops the router's
# patches from the wires in memory. The ECO's detailed route in the same
# session found 3 million violations at 60% of its first iteration (run
# R10), where the trial on the R08 database, which read its parasitics from
# a file, had 101 at 30%.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_ROOT)/route/$::env(EXTRACT_STAGE).spef
