# ============================================================================
# global_route.tcl : global routing with repair on routed parasitics
# ============================================================================

set stage_input $::env(BUILD_ROOT)/cts/4_1_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(BUILD_ROOT)/route

# Mirroring of the tree stage's placement runs here, in a session that has
# made no cells: in the tree stage's session, after its edits, it mirrored
# another set of cells in each run.
optimize_mirroring
check_placement -verbose

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Layer RC fitted to R14's extraction, so that the repair below sees the
# routed wires (flow/rc_calibration.tcl); clock wires as in the tree stage
source $::env(FLOW_DIR)/rc_calibration.tcl
set_wire_rc -clock -layer M5

# Shift paths stay under repair, as in the clock-tree stage
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 30 \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets hang on the register clock pin nearest the tree's mean,
# chosen when the constraints are read. Read at load, before any
# parasitics, they took a pin 30 ps off the sign-off's at the fast corner
# (run R08), so they are read again on routed estimates.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
set slew_margin [expr {round(100.0 * (120 - $::env(SLEW_TARGET_PS)) / 120)}]
repair_design -slew_margin $slew_margin -cap_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Hold margin 10 ps: at 5 ps the extracted routes left 12 port paths
# 4.5 ps short at the fast corner (run R07).
#
# Input ports get 15 ps more. Here one reference pin serves both corners
# on estimated routes, where the sign-off chooses one for each corner on
# extracted parasitics (run R08: 17 ray_data paths at -5.0 ps at FF). The
# lowered minimum input delay holds for this repair only.
set core_ports [get_ports -filter "direction == input" {ray_* res_* miss_* fill_*}]
set core_ref   [at_mean_arrival core_clk]
set_input_delay {*}$core_ref -min -15 $core_ports

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# Delay cells on long wires broke the slew limit after the last slew
# repair (44 pins at SS, run R08). A second slew repair follows, with the
# delay cells still free so that resizing keeps them, and a short hold
# pass mends what the new buffers undo.
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_dont_use $::env(HOLD_CELLS)
set_input_delay {*}$core_ref -min 0 $core_ports

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose

# ----------------------------------------------------------------------------
# Tree slew on routed estimates
# ----------------------------------------------------------------------------
# The tree stage judged its pins on placement estimates. Pins still over
# 77 ps at SS on the global routes, which read tree slews within 2.9 ps of
# the extraction at the 99th percentile on R14, get the same repair here,
# ahead of the detailed route. It comes after the timing repair: placed
# before it, its edits outside the resizer stopped repair_design with
# EST-0104 (inconsistent parasitics state).
#
# A clone hangs on its driver's input net and adds load and wire there, so
# each pass is timed on new global routes and the next mends what the last
# one left. Pins still over after four passes are listed for the gate.
source $::env(FLOW_DIR)/clock_balance.tcl
for {set pass 0} {$pass < 4} {incr pass} {
  global_route -start_incremental
  set tree_edits [repair_tree_slew 77.0 30.0 clkbuf_route_slew]
  puts "tree slew pass $pass on global routes: $tree_edits edits"
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_tree.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {$tree_edits == 0} break
}
check_placement -verbose
dict for {net pins} [tree_slew_over 77.0] {
  foreach entry $pins {
    lassign $entry iterm slew
    puts [format "tree slew left: %s/%s %.1f ps on %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slew [$net getName]]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}

set out [open $reports/5_1_summary.rpt w]
puts $out "setup_wns_slow_ps [worst_slack max slow]"
puts $out "setup_tns_slow_ps [format %.1f [sta::total_negative_slack -scene slow -max]]"
puts $out "hold_wns_fast_ps  [worst_slack min fast]"
puts $out "hold_wns_slow_ps  [worst_slack min slow]"
puts $out "hold_tns_fast_ps  [format %.1f [sta::total_negative_slack -scene fast -min]]"
close $out

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $reports/5_1_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow >> $reports/5_1_timing.rpt
report_design_area

write_guides $reports/5_1_route.guide
write_db $::env(BUILD_ROOT)/route/5_1_grt.odb
