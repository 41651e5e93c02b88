# ============================================================================
# eco.tcl : setup, slew and hold repair on the routed database
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_2_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# One read per corner, then the constraints again, so that the port
# budgets take their reference pin on the extracted tree.
# The nets that repair changes get placement estimates: without them the
# resizer takes wire load models (EST-0027), and with global routes alone
# it failed to build a tree for a routed net (RSZ-0074, run R10). Every
# other net keeps the parasitics extracted by extract.tcl, read over the
# estimates.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $reports/5_2_route.spef
read_spef -corner fast $reports/5_2_route.spef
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
# Net pins with their cell locations, and every cell's master, before the
# edits: a net whose pins change or move is routed again, and only new or
# resized cells may move.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set pins_before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Long macro clock branches
# ----------------------------------------------------------------------------
# Repair leaves clock nets alone, so a macro clock buffer whose input slews
# over 110 ps on the extracted route gets a repeater halfway up its branch.
# Run R11 routed the unchained branches of the bank 0 data macros to 123.8
# and 123.6 ps at SS, against the SDC's 120 ps.
set repeater [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match macro_clock_buffer* $name]} continue
  set slew [get_property [get_pins $name/A] slew_max]
  if {$slew <= 110.0} continue
  set input [$inst findITerm A]
  set net   [$input getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set box_a [$driver getBBox]
  set box_b [$inst getBBox]
  set x [expr {([$box_a xMin] + [$box_b xMin]) / 2}]
  set y [expr {([$box_a yMin] + [$box_b yMin]) / 2}]
  set cell [odb::dbInst_create $block $repeater macro_clock_repeater_$index]
  set out  [odb::dbNet_create $block macro_clock_repeater_${index}_net]
  $out setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  $input connect $out
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts [format "macro branch %s: input slew %.1f ps from %s, repeater at (%.1f, %.1f) um" \
    $name $slew [$driver getName] [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  incr index
}
puts "macro clock repeaters: $index"

# ----------------------------------------------------------------------------
# Early clock units
# ----------------------------------------------------------------------------
# A clock gate or leaf buffer whose earliest sink lies more than 78 ps
# before the latest register or macro clock pin gets one BUFx4 (SLVT) delay
# cell at its clock input, 21 ps at SS, where the setup slack of the paths
# that its registers launch keeps 10 ps over it. Run R11 routed 9 line
# registers behind two gates 80 to 85.2 ps before the latest sink at SS.
source $::env(FLOW_DIR)/clock_balance.tcl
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
  if {$earliest >= $latest - 78.0} continue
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
read_spef -corner slow $reports/5_2_route.spef
read_spef -corner fast $reports/5_2_route.spef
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
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set pins_after [net_pins]
set touched 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "nets to reroute: $touched"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# The router holds the whole design whatever the edit: 45 GB, as in the
# full detailed route, so this stage runs alone.
set_thread_count 12
source $::env(FLOW_DIR)/route_retry.tcl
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
