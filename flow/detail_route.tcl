# ============================================================================
# detail_route.tcl : detailed routing on M2 to M7
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_1_macros.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# Detailed routing is most of the run time, so it takes 12 of the 15 cores.
# The count is fixed because the router's result depends on it.
set_thread_count 12

set reports $::env(BUILD_ROOT)/route

if {![grt::have_routes]} {
  error "no global routes in $stage_input"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -output_drc           $reports/5_2_route_drc.rpt \
  -droute_end_iter      64 \
  -drc_report_iter_step 8 \
  -verbose 1

if {![design_is_routed]} {
  error "unrouted nets remain"
}

report_design_area
write_db $::env(BUILD_ROOT)/route/5_2_route.odb
