# ============================================================================
# eco_markers.tcl : ECO route markers, their nets routed again
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_3_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_retry.tcl

set reports $::env(BUILD_ROOT)/route

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ----------------------------------------------------------------------------
# Marker nets
# ----------------------------------------------------------------------------
# This runs in a session of its own: the ECO's session, routing the same
# nets again, kept its markers (route_retry.tcl). At most two rounds.
set_thread_count 12
set report  $reports/5_3_eco_drc.rpt
set markers [count_markers $report]
puts "ECO route markers: $markers"
for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
  set next $reports/5_4_markers_${round}_drc.rpt
  set markers [route_markers $report \
    -output_drc      $next \
    -droute_end_iter 64 \
    -verbose         1]
  puts "round $round: $markers markers left"
  set report $next
}
if {$markers > 0} {
  error "$markers routing markers remain, see $report"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $reports/5_4_markers.odb
