# ============================================================================
# eco_markers.tcl : ECO route markers, cleared by a full route
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_3_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_retry.tcl

set reports $::env(BUILD_ROOT)/route

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Full route from the kept guides
# ----------------------------------------------------------------------------
# The ECO routes only the nets that it touched, and its router can stall on
# markers against untouched wires (R12: 337 from the fourth iteration to the
# 64th). Routing the marker nets again raised them to 647. With markers
# left, every signal wire is removed and the design routed again from the
# global routes, which the ECO updated for its nets: the full route of the
# detailed-route stage converges from the same guides. Clock wires stay,
# except on clock nets that a marker names, so that the tree keeps the
# parasitics on which the ECO repaired timing.
set_thread_count 12
set markers [count_markers $reports/5_3_eco_drc.rpt]
puts "ECO route markers: $markers"
if {$markers > 0} {
  if {![grt::have_routes]} {
    error "no global routes in $stage_input"
  }
  remove_signal_wires $reports/5_3_eco_drc.rpt
  set retries [route_with_retry \
    -output_drc           $reports/5_4_markers_drc.rpt \
    -droute_end_iter      64 \
    -drc_report_iter_step 8 \
    -verbose              1]
  puts "detailed route retries: $retries"
  set markers [count_markers $reports/5_4_markers_drc.rpt]
  puts "markers after the full route: $markers"
}
if {$markers > 0} {
  error "$markers routing markers remain, see $reports/5_4_markers_drc.rpt"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $reports/5_4_markers.odb
