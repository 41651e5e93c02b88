# ============================================================================
# eco.tcl : setup, slew and hold repair on the routed database
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_2_clock_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_retry.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# One read per corner of the clock ECO's extraction, then the constraints
# again, so that the port budgets take their reference pin on the extracted
# tree. The nets that repair changes get placement estimates: without them
# the resizer takes wire load models (EST-0027), and with global routes
# alone it failed to build a tree for a routed net (RSZ-0074, run R10).
# Every other net keeps its extracted parasitics, read over the estimates.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $reports/5_2_clock_eco.spef
read_spef -corner fast $reports/5_2_clock_eco.spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}

proc eco_summary {file} {
  set out [open $file w]
  puts $out "setup_wns_slow_ps [worst_slack max slow]"
  puts $out "hold_wns_fast_ps  [worst_slack min fast]"
  puts $out "hold_wns_slow_ps  [worst_slack min slow]"
  close $out
}
eco_summary $reports/5_3_eco_before.rpt

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set pins_before [net_pins]
set masters     [cell_masters]

# ----------------------------------------------------------------------------
# Early macros and clock units
# ----------------------------------------------------------------------------
# Delay cells go at a unit's clock input, beside the unit, so that the
# extracted tap net keeps its shape. A macro more than 10.5 ps before the
# register mean gets one BUFx4 (SLVT) for each 21 ps (one stage at SS), at
# most three, as in the clock-tree stage; the clock ECO moves late macros to
# earlier taps for this. A clock gate or leaf buffer whose earliest sink
# lies more than 72 ps before the latest register or macro clock pin gets
# one, where the setup slack of the paths that its registers launch keeps
# 10 ps over it: skew is aimed at 70 ps, 10 under its limit.
source $::env(FLOW_DIR)/clock_balance.tcl
delay_early_units [clock_units macro] 10.5 BUFx4_ASAP7_75t_SL 21.0 3 10.0 eco_macro_delay
estimate_parasitics -placement
read_spef -corner slow $reports/5_2_clock_eco.spef
read_spef -corner fast $reports/5_2_clock_eco.spef
report_macros $reports/5_3_eco_macro_clock.rpt

set latest 0.0
set clock_sinks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clock_sinks [get_pins [$inst getName]/clk]
  }
}
foreach pin $clock_sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < 1e6 && $arrival > $latest} {
    set latest $arrival
  }
}
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set index 0
foreach unit [clock_units {gate leaf}] {
  lassign $unit inst input sinks
  set earliest 1e9
  foreach sink $sinks {
    set earliest [expr {min($earliest, [get_property [get_pins $sink] arrival_max_rise])}]
  }
  if {$earliest >= $latest - 72.0} continue
  set slack [launch_slack $sinks]
  if {$slack < 31.0} {
    puts [format "early unit %s at %.1f ps kept: launch slack %.1f ps" [$inst getName] $earliest $slack]
    continue
  }
  set pin  [$inst findITerm $input]
  set net  [$pin getNet]
  set cell [odb::dbInst_create $block $delay_master eco_clock_delay_$index]
  set out  [odb::dbNet_create $block eco_clock_delay_${index}_net]
  $out setSigType CLOCK
  $pin disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  $pin connect $out
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  puts [format "early unit %s at %.1f ps, latest sink %.1f ps: one delay cell" [$inst getName] $earliest $latest]
  incr index
}
puts "ECO clock delay cells: $index"

# The clock edits above bypass the resizer, which stops on their nets
# (EST-0104) until the parasitics are set up again as at the start.
estimate_parasitics -placement
read_spef -corner slow $reports/5_2_clock_eco.spef
read_spef -corner fast $reports/5_2_clock_eco.spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew to 108 ps (10% margin), setup with 5 ps kept, then hold to 10 ps
# with the delay cells free
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100 -max_passes 10
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set_dont_use $::env(HOLD_CELLS)

# One pass only: a miss left here stops the flow
eco_summary $reports/5_3_eco_after.rpt
set setup_after [worst_slack max slow]
set hold_after  [expr {min([worst_slack min fast], [worst_slack min slow])}]
if {$setup_after < 0.0 || $hold_after < 0.0} {
  error "ECO repair left setup $setup_after ps at SS and hold $hold_after ps"
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
legalize_new_cells $masters

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set touched [destroy_changed_wires $pins_before]
puts "nets to reroute: $touched"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# The router holds the whole design whatever the edit: 45 GB, as in the
# full detailed route, so this stage runs alone.
set_thread_count 12
set retries [route_with_retry \
  -output_drc      $reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1]
puts "detailed route retries: $retries"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
puts "markers left for the marker stage: [count_markers $reports/5_3_eco_drc.rpt]"

write_db $::env(BUILD_ROOT)/route/5_3_eco.odb
