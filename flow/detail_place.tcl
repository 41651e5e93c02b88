# ============================================================================
# detail_place.tcl : legalization and mirroring
# ============================================================================

set stage_input $::env(BUILD_ROOT)/place/3_1_global.odb
source $::env(FLOW_DIR)/load.tcl

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring

# Stops the stage on any overlap or off-row cell
check_placement -verbose

write_db $::env(BUILD_ROOT)/place/3_2_detail.odb
