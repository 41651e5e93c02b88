# ============================================================================
# tapcell.tcl : well taps and row ends
# ============================================================================

set stage_input $::env(BUILD_ROOT)/floorplan/2_4_pdn.odb
source $::env(FLOW_DIR)/load.tcl

# A tap every 25 um keeps each cell within the kit's 30 um of a tap, short
# rows beside the macros included, since each row end gets one too.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_HALO) \
  -halo_width_y    $::env(MACRO_HALO)

global_connect

write_db $::env(BUILD_ROOT)/floorplan/2_5_taps.odb
