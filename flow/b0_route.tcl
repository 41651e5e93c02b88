# ============================================================================
# b0_route.tcl : B0 detailed route from the repaired guides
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
# Every signal wire is removed and the design routed again from the global
# routes, which the repair stage updated for its nets; clock wires stay, as
# the tree is frozen. On the R12 placement each incremental ECO route
# stopped at DRT-1231 on an untouched scan-enable pin and then stalled on
# markers (A0 ECO of R12: 337; clock ECO of R13: 52), while the full route
# from the guides reached 0. Twelve threads, fixed, as the result depends
# on them, and as in A0's routes. Markers that remain go to the marker
# stage.
set_thread_count 12
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(FLOW_DIR)/route_retry.tcl
remove_signal_wires ""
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
