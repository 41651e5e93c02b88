# ============================================================================
# eco_clock.tcl : clock branch repeaters and macro taps, routed
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_2_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/route_retry.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# This stage edits only the clock tree, and the timing ECO reads the
# extraction of its routed result. Run R12 made these edits in the timing
# ECO itself, on the SPEF from before them: a repeater on a long macro
# branch took 38 ps off the other leaves of its tap net once routed, which
# the repair never saw (hold -15.4 ps at FF on the final database).
remove_fillers
global_route -start_incremental
read_spef -corner slow $reports/5_2_route.spef
read_spef -corner fast $reports/5_2_route.spef
read_sdc $::env(SDC_FILE)

set pins_before [net_pins]
set masters [cell_masters]

proc point_um {inst} {
  return [instance_point $inst]
}

proc place_um {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# A repeater between a clock net and some of its load pins, placed at (x, y):
# BUFx8 for one load, BUFx12 for more
proc insert_repeater {iterms x y name} {
  set block  [ord::get_db_block]
  set master [expr {[llength $iterms] > 1 ? "BUFx12_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
  set cell   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out    [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$cell findITerm A] connect [[lindex $iterms 0] getNet]
  [$cell findITerm Y] connect $out
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  place_um $cell $x $y
  return $cell
}

set edits [open $reports/5_2_clock_eco.rpt w]
set target [register_mean]
puts $edits [format "register_mean_ps %.1f" $target]

# ----------------------------------------------------------------------------
# Late macro branches
# ----------------------------------------------------------------------------
# A macro more than 12 ps after the register mean whose branch input slews
# at most 150 ps moves to the nearest tap at least its offset plus 5 ps
# earlier, with its delay chain if it has one, through a repeater halfway
# when that tap lies over 60 um away.
# The timing ECO then delays it to the mean, as it does early macros.
# A repeater alone on such a branch adds a stage: R12's ray store branch
# (121.1 ps) came out 33.5 ps late with one. A branch slewing over 150 ps is
# limited by its wire, and the repeater below makes it earlier: R12's bank 0
# data branches went from +28 ps to within 12 ps with one each.
set taps   [tap_points]
set index  0
set retapped {}
set moved    0
foreach unit [clock_units macro] {
  lassign $unit inst input sinks
  set macro_pin [lindex $sinks 0]
  set offset [expr {[pin_arrival $macro_pin] - $target}]
  set slew   [get_property [get_pins [$inst getName]/A] slew_max]
  if {$offset <= 12.0 || $slew > 150.0} continue
  set head $inst
  set tap_now [driver_of [[$head findITerm A] getNet]]
  while {[string match macro_clock_delay* [$tap_now getName]]} {
    set head $tap_now
    set tap_now [driver_of [[$head findITerm A] getNet]]
  }
  set limit [expr {[pin_arrival [$tap_now getName]/Y] - $offset - 5.0}]
  lassign [point_um $head] x y
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap tap_inst tap_arrival tap_x tap_y
    if {$tap_arrival > $limit} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts $edits [format "late macro %s %+.1f ps: no tap before %.1f ps" $macro_pin $offset $limit]
    continue
  }
  lassign $best tap_inst tap_arrival tap_x tap_y
  set pin [$head findITerm A]
  $pin disconnect
  $pin connect [[$tap_inst findITerm Y] getNet]
  set via direct
  if {$best_distance > 60.0} {
    insert_repeater [list $pin] [expr {($x + $tap_x) / 2.0}] [expr {($y + $tap_y) / 2.0}] clock_repeater_$index
    set via clock_repeater_$index
    incr index
  }
  lappend retapped [$inst getName] [$head getName]
  incr moved
  puts $edits [format "late macro %s %+.1f ps, slew %.1f ps: %s (%.1f ps) to %s (%.1f ps, %.1f um), %s" \
    $macro_pin $offset $slew [$tap_now getName] [pin_arrival [$tap_now getName]/Y] \
    [$tap_inst getName] $tap_arrival $best_distance $via]
}

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------
# Repair leaves clock nets alone, so tree buffer and macro buffer inputs
# slewing over 110 ps on the extracted route get a repeater halfway up their
# wire, one for the over pins of a net that lie within 40 um of each other.
# Where a macro branch on the same net is over, only the macro branch gets
# one: R12's two bank 0 data branches loaded their tap net so that two leaf
# buffers on it slewed 163 ps, and none was over once the branches had
# repeaters.
set over {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $retapped} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {![string match clkbuf* $name] && ![string match delaybuf* $name] &&
      ![string match *clock_delay* $name] && ![string match macro_clock_buffer* $name]} continue
  if {[[$inst findITerm A] getNet] eq "NULL"} continue
  set slew [get_property [get_pins $name/A] slew_max]
  if {$slew eq "" || $slew <= 110.0} continue
  lappend over [list $inst $slew]
}
set macro_nets {}
foreach entry $over {
  set inst [lindex $entry 0]
  if {[string match macro_clock_buffer* [$inst getName]]} {
    lappend macro_nets [[$inst findITerm A] getNet]
  }
}

# Groups of over pins: {net first_x first_y {instances}}
set groups {}
foreach entry [lsort -real -decreasing -index 1 $over] {
  lassign $entry inst slew
  set net [[$inst findITerm A] getNet]
  if {$net in $macro_nets && ![string match macro_clock_buffer* [$inst getName]]} {
    puts $edits [format "long wire %s/A %.1f ps: left, a macro branch on %s is over" \
      [$inst getName] $slew [$net getName]]
    continue
  }
  lassign [point_um $inst] x y
  set joined 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] group_net group_x group_y members
    if {$group_net ne $net || abs($group_x - $x) + abs($group_y - $y) > 40.0} continue
    lappend members $inst
    lset groups $i [list $group_net $group_x $group_y $members]
    set joined 1
    break
  }
  if {!$joined} {
    lappend groups [list $net $x $y [list $inst]]
  }
  puts $edits [format "long wire %s/A %.1f ps on %s" [$inst getName] $slew [$net getName]]
}
foreach group $groups {
  lassign $group net - - members
  set driver [driver_of $net]
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach inst $members {
    lassign [point_um $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [$inst findITerm A]
  }
  lassign [point_um $driver] driver_x driver_y
  set x [expr {($sum_x / [llength $members] + $driver_x) / 2.0}]
  set y [expr {($sum_y / [llength $members] + $driver_y) / 2.0}]
  set cell [insert_repeater $pins $x $y clock_repeater_$index]
  puts $edits [format "clock_repeater_%d (%s) at (%.1f, %.1f) um from %s: %s" \
    $index [[$cell getMaster] getName] $x $y [$driver getName] [join [lmap inst $members {$inst getName}]]]
  incr index
}
puts $edits "clock repeaters: $index"
close $edits
puts "clock repeaters: $index, late macros moved: $moved"

# ----------------------------------------------------------------------------
# Legalization and route
# ----------------------------------------------------------------------------
legalize_new_cells $masters
set touched [destroy_changed_wires $pins_before]
puts "nets to reroute: $touched"
global_route -end_incremental -congestion_report_file $reports/5_2_clock_eco_congestion.rpt

# The router holds the whole design whatever the edit (about 38 GB), so this
# stage runs alone.
set_thread_count 12
set retries [route_with_retry \
  -output_drc      $reports/5_2_clock_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1]
puts "detailed route retries: $retries"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
puts "markers left for the marker stage: [count_markers $reports/5_2_clock_eco_drc.rpt]"

write_db $reports/5_2_clock_eco.odb
