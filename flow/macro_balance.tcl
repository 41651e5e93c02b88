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
# level 5 35 ps earlier (-30.6 ps against the register mean at SS). A
# macro more than 12 ps early on the global routes gets BUFx4 (SLVT) delay
# cells beside its buffer, one for each 24 ps (the stage that a first try
# measured on this estimate), within the setup slack of its read paths
# less 10 ps. The estimate read R15's macro offsets 0.8 ps early to 13.3 ps
# late against the extraction, and the ECO delays those still 12 ps early
# once routed.
#
# Every offset is read before the first edit. The edited nets have no
# global route until the incremental route ends, so an offset read after
# an edit is wrong: the first try gave stack level 6, at -11.9 ps, two
# cells for one, and left it at +32.4 ps.
proc delay_early_macros {early_ps stage_ps max_stages margin_ps} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set target [register_mean]
  set plan {}
  foreach unit [clock_units macro] {
    lassign $unit inst input sinks
    set off [expr {[pin_arrival [lindex $sinks 0]] - $target}]
    if {$off >= -$early_ps} continue
    set stages [expr {min($max_stages, int(round(-$off / $stage_ps)))}]
    set room   [expr {int(floor(([launch_slack $sinks] - $margin_ps) / $stage_ps))}]
    set stages [expr {max(0, min($stages, $room))}]
    puts [format "early macro %s %+.1f ps: %d delay cells" [lindex $sinks 0] $off $stages]
    if {$stages > 0} {
      lappend plan [list $inst $input $stages]
    }
  }
  set added 0
  foreach entry $plan {
    lassign $entry inst input stages
    set pin [$inst findITerm $input]
    set net [$pin getNet]
    set location [$inst getLocation]
    $pin disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set delay [odb::dbInst_create $block $buffer grt_macro_delay_$added]
      set out   [odb::dbNet_create $block grt_macro_delay_${added}_net]
      $out setSigType CLOCK
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $out
      $delay setLocation {*}$location
      $delay setPlacementStatus PLACED
      set net $out
      incr added
    }
    $pin connect $net
  }
  return $added
}

report_macros $reports/5_1_macros_before.rpt
set setup_before [worst_slack max slow]
set hold_before  [worst_slack min fast]

global_route -start_incremental
set added [delay_early_macros 12.0 24.0 3 10.0]
puts "macro delay cells: $added"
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
