# ============================================================================
# eco.tcl : post-route setup, slew and hold repair, one ECO
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_2_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The detailed route's extraction, read once per corner, then the
# constraints again so that the port budgets take their reference pin on
# the extracted tree. Shift paths are repaired too, with scan enable free.
read_spef -corner slow $reports/5_2_route.spef
read_spef -corner fast $reports/5_2_route.spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# Parasitics for edits that add cells: placement estimates for the nets
# that change, since without them the resizer takes wire load models
# (EST-0027), and the extraction over them for every other net. The swaps
# below run before this: with the estimates and the incremental global
# route set up, the first swap on R14's route crashed the timer (signal
# 11 in a path property).
proc edit_parasitics {} {
  global reports
  estimate_parasitics -placement
  read_spef -corner slow $reports/5_2_route.spef
  read_spef -corner fast $reports/5_2_route.spef
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
}

proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc worst_hold {} {
  return [expr {min([worst_slack min fast], [worst_slack min slow])}]
}

proc eco_summary {file} {
  set out [open $file w]
  puts $out [format "setup_wns_slow_ps %.1f" [worst_slack max slow]]
  puts $out [format "hold_wns_fast_ps  %.1f" [worst_slack min fast]]
  puts $out [format "hold_wns_slow_ps  %.1f" [worst_slack min slow]]
  close $out
}
eco_summary $reports/5_3_eco_before.rpt
report_macros $reports/5_3_eco_macro_clock.rpt

# Targets: setup 5 ps at SS; hold 5 ps at FF and SS, which is B0's hold
# uncertainty of 10 ps against A0's 5 ps, so that B0 starts with hold met.
# Hold repair here adds buffers, to the target, only where hold misses.
set setup_target 5.0
set hold_target  5.0
set hold_floor  -6.0

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# A swap between threshold flavours keeps the cell's footprint and pins, so
# no wire changes. Clock-tree cells, clock gates, macros, registers and
# hold cells keep their master.
set setup_barred {SDF* DFF* ICG* HB* TAPCELL* FILLER* DECAP*}

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

proc swappable {inst barred} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [dict exists $::clock_nets [[$iterm getNet] getName]]} {
      return 0
    }
  }
  set name [[$inst getMaster] getName]
  foreach pattern $barred {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc flavour_master {inst barred from to} {
  if {![swappable $inst $barred]} {
    return ""
  }
  set name [[$inst getMaster] getName]
  if {![regsub "_(${from})\$" $name _$to new]} {
    return ""
  }
  set found [[ord::get_db] findMaster $new]
  return [expr {$found eq "NULL" ? "" : $found}]
}

# Worst transition at a port, rising or falling, over the corners
proc port_slew {port} {
  return [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
}

# Instances along a path, launch first
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc endpoint_slack {pin delay scenes} {
  set worst 1e6
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pin] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set swaps {}
set log [open $reports/5_3_eco_swaps.rpt w]

# Setup: on each path under the target at SS, LVT cells go to SLVT from the
# endpoint back, unless hold falls below its target (or its value before,
# if lower). RVT cells stay for the repair below: after a swap from RVT the
# next wide path search on R14's route stopped on a stale timing-graph edge
# (signal 6 or 11, four sessions), while swaps from LVT ran four rounds.
# The kit's RVT fast view has arcs that its slow view lacks (STA-1111).
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
    -group_path_count 300 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  # Endpoints and cells first: a swap rebuilds the timing graph, and a path
  # found before it can no longer be read.
  set work [lmap path $paths {list [get_property $path endpoint] [path_cells $path]}]
  set floor [expr {min($hold_target, [worst_hold])}]
  foreach item $work {
    lassign $item endpoint cells
    foreach inst [lreverse $cells] {
      set slack [endpoint_slack $endpoint max slow]
      if {$slack >= $setup_target} break
      set old [$inst getMaster]
      set new [flavour_master $inst $setup_barred L SL]
      if {$new eq ""} continue
      $inst swapMaster $new
      if {[worst_hold] < $floor} {
        $inst swapMaster $old
        continue
      }
      dict set swaps [$inst getName] 1
      puts $log [format "setup %-56s %s -> %s, %.1f ps at %s" [$inst getName] [$old getName] \
        [$new getName] $slack [get_full_name $endpoint]]
    }
  }
}

# Transition: the driver of each net with a pin over the 120 ps limit at SS
# goes from LVT to SLVT
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set old [$inst getMaster]
  set new [flavour_master $inst $setup_barred L SL]
  if {$new eq ""} continue
  $inst swapMaster $new
  dict set swaps [$inst getName] 1
  puts $log [format "slew  %-56s %s -> %s, for %s" [$inst getName] [$old getName] [$new getName] $name]
}

set setup_swapped [worst_slack max slow]
set hold_swapped  [worst_hold]
puts $log [format "after swaps: %d cells, setup %.1f ps at SS, hold %.1f ps" \
  [dict size $swaps] $setup_swapped $hold_swapped]
close $log
puts [format "threshold swaps: %d cells, setup %.1f ps at SS, hold %.1f ps" \
  [dict size $swaps] $setup_swapped $hold_swapped]

# Pins and masters after the swaps: a swapped cell keeps its place
set pins_before [net_pins]
set masters     [cell_masters]

# ----------------------------------------------------------------------------
# Macro clock offsets
# ----------------------------------------------------------------------------
# The tree stage places the macros within the specification's 15 ps of the
# register mean. A macro more than 12 ps early on the extraction gets
# delay cells beside its clock buffer, as in the tree stage. The edit is
# timed at SS and FF with shift paths free, and undone if it takes setup
# or hold below its target or below its value before.
#
# A macro more than 12 ps late whose buffer is fed by a delay cell of its
# own, from the tree or the macro stage, loses that cell first. On R16's
# route the macro stage's cell left stack level 4 at +17.4 ps, where the
# global routes had read +10.8 ps. A removal is timed and undone with the
# added cells.
proc remove_late_macro_delays {late_ps} {
  set target  [register_mean]
  set removed {}
  foreach unit [clock_units macro] {
    lassign $unit inst input sinks
    set offset [expr {[pin_arrival [lindex $sinks 0]] - $target}]
    if {$offset <= $late_ps} continue
    set pin  [$inst findITerm A]
    set cell [driver_of [$pin getNet]]
    if {$cell eq "" || ![string match *macro*delay* [$cell getName]]} continue
    set out [[$cell findITerm Y] getNet]
    if {[load_count $out] != 1} continue
    set in [[$cell findITerm A] getNet]
    lappend removed [list [$cell getName] [[$cell getMaster] getName] [$cell getLocation] \
      [$in getName] [$inst getName]]
    puts [format "late macro %s %+.1f ps: delay cell %s removed" [lindex $sinks 0] $offset [$cell getName]]
    $pin disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    $pin connect $in
  }
  return $removed
}

# Puts removed delay cells back: {name master location input_net buffer}
proc restore_macro_delays {removed} {
  set block [ord::get_db_block]
  foreach entry $removed {
    lassign $entry name master location in_name buffer
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out  [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    set pin [[$block findInst $buffer] findITerm A]
    $pin disconnect
    [$cell findITerm A] connect [$block findNet $in_name]
    [$cell findITerm Y] connect $out
    $pin connect $out
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
}

remove_fillers
global_route -start_incremental
edit_parasitics
set setup_before [worst_slack max slow]
set hold_before  [worst_hold]
set removed [remove_late_macro_delays 12.0]
if {[llength $removed] > 0} {
  edit_parasitics
}
set added [delay_early_units [clock_units macro] 12.0 BUFx4_ASAP7_75t_SL 21.0 3 10.0 eco_macro_delay]
if {$added > 0 || [llength $removed] > 0} {
  edit_parasitics
  set setup_after [worst_slack max slow]
  set hold_after  [worst_hold]
  puts [format "macro delay cells: %d, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $added $setup_before $setup_after $hold_before $hold_after]
  if {$setup_after < min($setup_target, $setup_before) || $hold_after < min($hold_target, $hold_before)} {
    foreach inst [$block getInsts] {
      if {![string match eco_macro_delay* [$inst getName]]} continue
      set out_net [[$inst findITerm Y] getNet]
      set in_net  [[$inst findITerm A] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $in_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
    restore_macro_delays $removed
    puts "macro delay cells undone"
    edit_parasitics
  }
}

# ----------------------------------------------------------------------------
# Repair with new cells
# ----------------------------------------------------------------------------
# Only what the swaps leave: slew to 108 ps (10% margin), setup, then hold
# misses below -6 ps with the delay cells free. Hold above that is left to
# the threshold swaps of flow/eco_vt.tcl, in a session of its own: in this
# one, the first swaps to RVT after the setup swaps crashed the timer on
# R14's route. R14's detailed route missed hold by 5.5 ps at most, which
# such swaps can mend with no new wire.
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set slew_report [sta::redirect_string_end]
set slew_over [regexp -all -line {VIOLATED} $slew_report]
puts "slew violations after swaps: $slew_over"
if {$slew_over > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}

# repair_design leaves the net of an output port over the limit (R18's
# miss_addr[1] at 126 ps), so the buffer that drives such a port goes to
# SLVT and then up one drive at a time until the port is under 108 ps.
set buffer_drives {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set port [get_ports [$bterm getName]]
  set slew_before [port_slew $port]
  if {$slew_before < 108.0} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set old [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  if {![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $old - drive]} {
    error "output [$bterm getName] at $slew_before ps has no port buffer to grow ($old)"
  }
  foreach size [lrange $buffer_drives [lsearch -exact $buffer_drives $drive] end] {
    set new [[ord::get_db] findMaster BUF${size}_ASAP7_75t_SL]
    if {$new eq "NULL"} continue
    $driver swapMaster $new
    if {[port_slew $port] < 108.0} break
  }
  puts [format "port slew: %s %s -> %s, %.1f -> %.1f ps" [$bterm getName] $old \
    [[$driver getMaster] getName] $slew_before [port_slew $port]]
}
if {[worst_slack max slow] < 0.0} {
  repair_timing -setup -setup_margin $setup_target -skip_buffer_removal -repair_tns 100 -max_passes 10
}
if {[worst_hold] < $hold_floor} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $hold_target -max_buffer_percent 2
  set_dont_use $::env(HOLD_CELLS)
}

eco_summary $reports/5_3_eco_after.rpt
set setup_after [worst_slack max slow]
set hold_after  [worst_hold]
if {$setup_after < 0.0 || $hold_after < $hold_floor} {
  error "ECO repair left setup $setup_after ps at SS and hold $hold_after ps"
}

# ----------------------------------------------------------------------------
# Legalization and route of what changed
# ----------------------------------------------------------------------------
legalize_new_cells $masters
set touched [destroy_changed_wires $pins_before]
puts "nets to reroute: $touched"
if {$touched == 0} {
  # Swaps alone: no wire changed, so nothing is routed
  global_route -end_incremental
  close [open $reports/5_3_eco_drc.rpt w]
} else {
  global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
  # The router holds the whole design whatever the edit, so this stage
  # runs alone. Twelve threads, fixed, as the result depends on them.
  set_thread_count 12
  set retries [route_with_retry \
    -output_drc      $reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1]
  puts "detailed route retries: $retries"
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
}
puts "markers left for the marker stage: [count_markers $reports/5_3_eco_drc.rpt]"

write_db $::env(BUILD_ROOT)/route/5_3_eco.odb
