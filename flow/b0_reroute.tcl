# ============================================================================
# b0_reroute.tcl : B0 last listed nets, resized and routed again
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_6_size.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_retry.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Listed nets
# ----------------------------------------------------------------------------
# A net that the resize stage could not mend over its own wires (B0 on R17:
# net24993, 88.0 ps, a BUFx5_SL driver abutted on its growth side) gets a
# larger driver at the nearest legal place and a new route. With no listed
# net the database passes through unchanged.
set file [open $reports/5_6_size.rpt]
set listed [lmap {- name} [regexp -all -inline -line {^over: (\S+)} [read $file]] {set name}]
close $file

set out [open $reports/5_7_reroute.rpt w]
if {![llength $listed]} {
  puts $out "no listed net"
  close $out
  write_db $reports/5_7_reroute.odb
  exit 0
}

read_spef -corner slow $reports/5_4_markers.spef
read_spef -corner fast $reports/5_4_markers.spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/b0_figures.tcl

proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc worst_hold {} {
  return [expr {min([worst_slack min fast], [worst_slack min slow])}]
}

puts $out [format "before: setup %.1f ps at SS, hold %.1f ps" [worst_slack max slow] [worst_hold]]

# ----------------------------------------------------------------------------
# Driver choice
# ----------------------------------------------------------------------------
# On the present wire, the smallest larger cell of the function that gives
# 72 ps, 8 ps under the limit for the new wire and the new place.
set barred [concat $::env(DONT_USE_CELLS) $::env(HOLD_CELLS)]
set target 72.0
set pins_before [net_pins]
set masters     [cell_masters]
set locations   {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental

foreach name $listed {
  set net    [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    close $out
    error "listed net $name has no single driver"
  }
  set inst [get_cells -of_objects $driver]
  set cell [get_lib_cells -of_objects $inst]
  set candidates {}
  set seen {}
  foreach equiv [get_lib_cells -quiet */*] {
    set master [get_name $equiv]
    if {[dict exists $seen $master]} continue
    dict set seen $master 1
    if {[get_property $equiv area] <= [get_property $cell area]} continue
    if {![sta::equiv_cells $cell $equiv]} continue
    set allowed 1
    foreach pattern $barred {
      if {[string match $pattern $master]} {
        set allowed 0
      }
    }
    if {$allowed} {
      lappend candidates [list [get_property $equiv area] $master]
    }
  }
  set start [lindex [b0_net_slew $net] 0]
  set chosen ""
  foreach candidate [lsort -real -index 0 $candidates] {
    replace_cell $inst [lindex $candidate 1]
    set slew [lindex [b0_net_slew $net] 0]
    if {$slew <= $target} {
      set chosen [lindex $candidate 1]
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $inst [get_name $cell]
    puts $out [format "%-40s %s: no larger cell gives %.0f ps, left" $name [get_full_name $inst] $target]
    continue
  }
  puts $out [format "%-40s %s %s -> %s, %.1f -> %.1f ps on the present wire" $name \
    [get_full_name $inst] [get_name $cell] $chosen $start $slew]
}

# ----------------------------------------------------------------------------
# Legalization and route
# ----------------------------------------------------------------------------
# Only the resized cells move. The router holds the whole design whatever
# the edit, so this stage runs alone, on eight threads, fixed.
legalize_new_cells $masters
set touched [destroy_changed_wires $pins_before]
puts $out "nets to reroute: $touched"
global_route -end_incremental -congestion_report_file $reports/5_7_congestion.rpt

set_thread_count 8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set retries [route_with_retry \
  -output_drc           $reports/5_7_reroute_drc.rpt \
  -droute_end_iter      64 \
  -drc_report_iter_step 8 \
  -verbose              1]
puts $out "detailed route retries: $retries"
if {![design_is_routed]} {
  close $out
  error "unrouted nets remain"
}
set markers [count_markers $reports/5_7_reroute_drc.rpt]
puts $out "markers: $markers"
if {$markers > 0} {
  close $out
  error "the route left $markers markers"
}

# ----------------------------------------------------------------------------
# Change count
# ----------------------------------------------------------------------------
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
set file [open $reports/5_6_size.rpt]
set counted [regexp -line {^changes: .*, (\d+) of (\d+)$} [read $file] - earlier cap]
close $file
if {!$counted} {
  close $out
  error "no change count in $reports/5_6_size.rpt"
}
set total [expr {$earlier + $resized + $moved}]
puts $out [format "changes: %d before, %d resized and %d moved here, %d of %d" \
  $earlier $resized $moved $total $cap]
if {$total > $cap} {
  close $out
  error "B0 changes $total exceed the cap of $cap"
}

# Written before extraction, which drops the router's patches
write_db $reports/5_7_reroute.odb

# ----------------------------------------------------------------------------
# Figures on the new extraction
# ----------------------------------------------------------------------------
# Every wire that the router touched is timed again, so every net over the
# limit is listed for the final stage, which stops on any other.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/5_7_reroute.spef
read_spef -corner slow $reports/5_7_reroute.spef
read_spef -corner fast $reports/5_7_reroute.spef
set after [b0_figures]
puts $out [format "after: setup %s ps at SS, hold %s ps at FF, %s ps at SS, %d data nets over %.0f ps" \
  [dict get $after setup_slow_ps] [dict get $after hold_fast_ps] [dict get $after hold_slow_ps] \
  [dict get $after data_slew_nets] $b0_data_slew_ps]
foreach net [lindex [b0_data_slews] 1] {
  puts $out [format "over: %-50s %.1f ps" [get_full_name $net] [lindex [b0_net_slew $net] 0]]
}
close $out
puts "B0 rerouted: $after"
