# ============================================================================
# macro_balance.tcl : early macros delayed on the global routes
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_1_grt.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(BUILD_ROOT)/route

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "no global routes in $stage_input"
}
source $::env(FLOW_DIR)/rc_calibration.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/clock_balance.tcl

proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

# ----------------------------------------------------------------------------
# Early macros
# ----------------------------------------------------------------------------
# The global-route stage's slew check gives a long macro branch over 77 ps
# a clone of its driver, which shortens the branch: on R16 it made stack
# level 5 35 ps earlier (-31.2 ps against the register mean at SS). Macros
# more than 10.5 ps early on the global routes get BUFx4 (SLVT) delay cells
# beside their buffer, one for each 21 ps, as at the tree stage. The
# estimate read R15's macro offsets 0.8 ps early to 13.3 ps late against
# the extraction, and the ECO delays those still 12 ps early once routed.
report_macros $reports/5_1_macros_before.rpt
set setup_before [worst_slack max slow]
set hold_before  [worst_slack min fast]

global_route -start_incremental
set added [delay_early_units [clock_units macro] 10.5 BUFx4_ASAP7_75t_SL 21.0 3 10.0 grt_macro_delay]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_macros.rpt
estimate_parasitics -global_routing

# A later macro clock shortens hold into the macro. That hold is left to
# the ECO: a hold repair here, after cells that the resizer did not add,
# stopped with EST-0104 (inconsistent parasitics state), as the
# global-route stage's tree edits did before its timing repair.
check_placement -verbose
report_macros $reports/5_1_macros_after.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set out [open $reports/5_1_macros_summary.rpt w]
puts $out [format "macro_delay_cells %d" $added]
puts $out [format "setup_wns_slow_ps %.1f" [worst_slack max slow]]
puts $out [format "hold_wns_fast_ps  %.1f" [worst_slack min fast]]
puts $out [format "setup_before_ps   %.1f" $setup_before]
puts $out [format "hold_before_ps    %.1f" $hold_before]
close $out

write_db $::env(BUILD_ROOT)/route/5_1_macros.odb
