# ============================================================================
# b0_route.tcl : B0 detailed route of the repaired nets
# ============================================================================

set stage_input $::env(BUILD_ROOT)/eco/7_1_b0_grt.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set route $::env(BUILD_ROOT)/route
file mkdir $route

if {![grt::have_routes]} {
  error "no global routes in $stage_input"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router keeps the untouched wires and routes the nets whose wires the
# repair stage removed. Eight threads, fixed, as its result depends on them.
# Markers that it leaves go to the marker stage, in a session of its own.
set_thread_count 8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(FLOW_DIR)/route_retry.tcl
set retries [route_with_retry \
  -output_drc           $route/5_3_eco_drc.rpt \
  -droute_end_iter      64 \
  -drc_report_iter_step 8 \
  -verbose 1]
puts "detailed route retries: $retries"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
puts "markers left for the marker stage: [count_markers $route/5_3_eco_drc.rpt]"

# Same names as the A0 ECO's, so that flow/eco_markers.tcl serves both
write_db $route/5_3_eco.odb
