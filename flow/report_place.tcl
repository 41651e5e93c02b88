# ============================================================================
# report_place.tcl : timing, cells and congestion after placement
# ============================================================================

set stage_input $::env(BUILD_ROOT)/place/3_2_detail.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(BUILD_ROOT)/place
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Logic cells leave out buffers, delay cells, ties, taps and macros.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts {}
set flavors {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffer
  } elseif {[string match TIE* $name]} {
    dict incr counts tie
  } else {
    dict incr counts logic
    if {[string match SDF* $name] || [string match DFF* $name]} {
      dict incr counts flop
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gate
    }
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> flavor
  dict incr flavors $flavor
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set total [tcl::mathop::+ {*}[dict values $flavors]]

set out [open $reports/3_cells.rpt w]
foreach kind {logic flop clock_gate buffer tie tap macro} {
  puts $out [format "%-12s %8d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
dict for {flavor count} $flavors {
  puts $out [format "%-12s %8d %6.1f%%" "vt_$flavor" $count [expr {100.0 * $count / $total}]]
}
puts $out [format "%-12s %8.1f um2" cell_area $cell_area]
puts $out [format "%-12s %8.1f um2" core_area $core_area]
close $out

# ----------------------------------------------------------------------------
# Timing at SS (setup) and FF (hold)
# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one, in ps
proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}

set out [open $reports/3_summary.rpt w]
puts $out "setup_wns_slow_ps [worst_slack max slow]"
puts $out "setup_tns_slow_ps [format %.1f [sta::total_negative_slack -scene slow -max]]"
puts $out "hold_wns_fast_ps  [worst_slack min fast]"
puts $out "hold_tns_fast_ps  [format %.1f [sta::total_negative_slack -scene fast -min]]"
close $out

set out $reports/3_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 \
  -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow >> $out

# Worst endpoints, one line each
set out [open $reports/3_endpoints.rpt w]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%8.1f  %-70s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# Worst setup path and failing endpoints by unit (first name of the endpoint)
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
  dict incr failing $unit
  if {![dict exists $worst $unit] || [get_property $path slack] < [get_property [dict get $worst $unit] slack]} {
    dict set worst $unit $path
  }
}
set out [open $reports/3_units.rpt w]
dict for {unit path} $worst {
  puts $out [format "%-12s %8.1f ps %6d failing  %s -> %s" $unit [get_property $path slack] \
    [dict get $failing $unit] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
dict for {unit path} $worst {
  report_checks -path_delay max -scenes slow -to [get_property $path endpoint] -digits 1 \
    >> $reports/3_units.rpt
}

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/3_congestion.rpt -verbose
estimate_parasitics -global_routing
set out [open $reports/3_summary.rpt a]
puts $out "grt_setup_wns_slow_ps [worst_slack max slow]"
puts $out "grt_setup_tns_slow_ps [format %.1f [sta::total_negative_slack -scene slow -max]]"
close $out

# ----------------------------------------------------------------------------
# Boxes for the layout picture
# ----------------------------------------------------------------------------
set out [open $reports/3_place.boxes w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
