# ============================================================================
# b0.tcl : B0 hold and transition repair on the A0 database
# ============================================================================

set stage_input $::env(B0_START)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_thread_count 4

set block [ord::get_db_block]
set eco   $::env(BUILD_ROOT)/eco
file mkdir $eco

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ----------------------------------------------------------------------------
# A0 parasitics and B0 constraints
# ----------------------------------------------------------------------------
# The nets that repair changes get placement estimates, since without an
# estimate the resizer falls back to wire load models for them (EST-0027).
# Every other net keeps its extracted parasitics, read once per corner,
# and the constraints are read again so that the port budgets take their
# reference pin on the extracted tree. Shift paths stay under repair, as
# in the A0 stages.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(B0_START_SPEF)
read_spef -corner fast $::env(B0_START_SPEF)
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

source $::env(FLOW_DIR)/b0_figures.tcl
set before [b0_figures]
puts "B0 start: $before"

# ----------------------------------------------------------------------------
# Frozen clock tree
# ----------------------------------------------------------------------------
# Clock nets and the buffers between them are not touched, and sequential
# cells keep their size, so that no clock pin moves and no clock net needs
# a new route. Registers and clock gates cannot be marked dont_touch,
# because hold repair reconnects their data pins.
set clock_nets [sta::find_all_clk_nets]
set tree_cells 0
foreach net $clock_nets {
  $net setDoNotTouch 1
}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set on_tree 1
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || ![$pin_net isDoNotTouch]} {
        set on_tree 0
      }
    }
    if {$on_tree} {
      $inst setDoNotTouch 1
      incr tree_cells
    }
  }
}
set sequential_cells {SDF* DFF* DHL* DLL* ICG*}
set_dont_use $sequential_cells
puts "frozen: [llength $clock_nets] clock nets, $tree_cells tree buffers"

# Name, master, place and orientation of every instance, and the pins of
# every net with their cell's master and place. A net whose pins change is
# routed again, and only new and resized cells may move.
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc pin_key {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation][$inst getOrient]"
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {pin_key $iterm}]]
  }
  return $pins
}

proc clock_tree_state {nets} {
  set state {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend state [pin_key $iterm]
    }
  }
  return [lsort $state]
}

# Cells whose master is unchanged since the last legal placement are
# locked, so that only new and resized cells move
proc legalize {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $states $name]} continue
    if {[lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set start_states [instance_states]
set start_pins   [net_pins]
set start_clock  [clock_tree_state $clock_nets]

# Taps, fillers and decaps are no candidates for a change
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

set standard_cells 0
dict for {name state} $start_states {
  set master [lindex $state 0]
  if {[[[ord::get_db] findMaster $master] isBlock] || [physical_only $master]} continue
  incr standard_cells
}
set cap [expr {int(floor(0.04 * $standard_cells))}]
puts "change cap: $cap of $standard_cells standard cells"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Data nets to 76 ps (5% under the 80 ps limit), setup recovery around
# the new buffers, then hold to 3 ps beyond the 10 ps uncertainty. The
# delay cells stay barred until hold repair, or the slew repair takes them
# as buffers (348 on the R09 database).
repair_design -slew_margin 5 -cap_margin 10
repair_timing -setup -skip_buffer_removal -repair_tns 100 -max_passes 10
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 3 -max_buffer_percent 3
set_dont_use $::env(HOLD_CELLS)
legalize $start_states

# A second round on the legal places. Legalization moved new buffers away
# from ports over the data macros and off critical paths, which left an
# output port net at 86.7 ps and setup at -15.9 ps on the R09 database.
# Delay cells on long wires can break the transition limit again, as in
# A0 (run R08), so the last slew repair keeps them free.
set legal_states [instance_states]
repair_design -slew_margin 5 -cap_margin 10
repair_timing -setup -skip_buffer_removal -repair_tns 100 -max_passes 5
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 3 -max_buffer_percent 1
repair_design -slew_margin 5 -cap_margin 10
set_dont_use $::env(HOLD_CELLS)

# The resizer leaves a net that it cannot buffer, such as an output port
# whose pin lies across a data macro from its buffer (9 such nets on the
# R09 database). Such a driver gets the smallest larger cell of its kind
# and Vt that meets 76 ps. Where none does, the wire is the cause: A0
# routed miss_addr[5] of R17 for 52 um on M2 in the die margin under a
# data macro, 110.3 ps, and 81.6 ps with BUFx24, where miss_addr[4] beside
# it runs on M6 at 35.7 ps. Its driver then gets the size with the least
# slew, the resize routes the net again, and the net is listed for the
# swap stage, which judges it on the route's own extraction.
proc upsize_driver {net target barred} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  set inst [get_cells -of_objects $driver]
  set cell [get_lib_cells -of_objects $inst]
  set flavor [lindex [split [get_name $cell] _] end]
  set candidates {}
  set seen {}
  foreach equiv [get_lib_cells -quiet */*_$flavor] {
    set name [get_name $equiv]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[get_property $equiv area] <= [get_property $cell area]} continue
    if {![sta::equiv_cells $cell $equiv]} continue
    set allowed 1
    foreach pattern $barred {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    if {$allowed} {
      lappend candidates [list [get_property $equiv area] $name]
    }
  }
  set best      [get_name $cell]
  set best_slew [lindex [b0_net_slew $net] 0]
  foreach candidate [lsort -real -index 0 $candidates] {
    replace_cell $inst [lindex $candidate 1]
    set slew [lindex [b0_net_slew $net] 0]
    if {$slew <= $target} {
      puts "upsized [get_full_name $inst] to [lindex $candidate 1]"
      return 1
    }
    if {$slew < $best_slew} {
      set best      [lindex $candidate 1]
      set best_slew $slew
    }
  }
  replace_cell $inst $best
  if {$best ne [get_name $cell]} {
    puts [format "upsized %s to %s, %.1f ps on the A0 wire: routed again" [get_full_name $inst] $best $best_slew]
    return 2
  }
  return 0
}

set barred [concat $::env(DONT_USE_CELLS) $::env(HOLD_CELLS) $sequential_cells]
set rerouted_over {}
foreach net [lindex [b0_data_slews] 1] {
  if {[upsize_driver $net 76.0 $barred] == 2} {
    lappend rerouted_over [get_full_name $net]
  }
}
legalize $legal_states
check_placement -verbose

# ----------------------------------------------------------------------------
# Change count
# ----------------------------------------------------------------------------
set added   0
set resized 0
set moved   0
set removed 0
set end_states [instance_states]
dict for {name state} $end_states {
  if {[physical_only [lindex $state 0]]} continue
  if {![dict exists $start_states $name]} {
    incr added
    continue
  }
  set start [dict get $start_states $name]
  if {[lindex $start 0] ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $start 1 2] ne [lrange $state 1 2]} {
    incr moved
  }
}
dict for {name state} $start_states {
  if {![dict exists $end_states $name]} {
    incr removed
  }
}
set changes [expr {$added + $resized + $moved}]

set out [open $eco/7_1_changes.rpt w]
puts $out "standard_cells $standard_cells"
puts $out "cap            $cap"
puts $out "cells_added    $added"
puts $out "cells_resized  $resized"
puts $out "cells_moved    $moved"
puts $out "cells_removed  $removed"
puts $out "changes        $changes"
close $out
puts "changes: $added added, $resized resized, $moved moved, $removed removed, $changes of $cap"

if {$changes > $cap} {
  error "B0 changes $changes exceed the cap of $cap"
}
if {[clock_tree_state $clock_nets] ne $start_clock} {
  error "the clock tree changed"
}

# ----------------------------------------------------------------------------
# Convergence on the repaired netlist
# ----------------------------------------------------------------------------
set after [b0_figures]
puts "B0 repaired: $after"
b0_write_figures $eco/7_1_figures.rpt $before $after
if {![string is double -strict [dict get $after hold_fast_ps]] || [dict get $after hold_fast_ps] < 0 ||
    ![string is double -strict [dict get $after hold_slow_ps]] || [dict get $after hold_slow_ps] < 0} {
  error "hold not repaired: [dict get $after hold_fast_ps] ps at FF, [dict get $after hold_slow_ps] ps at SS"
}
# Nets over 80 ps, apart from those whose driver was resized and which
# the route gives a new wire
set unmended {}
foreach net [lindex [b0_data_slews] 1] {
  set name [get_full_name $net]
  if {$name in $rerouted_over} {
    puts [format "left to the route: %-40s %.1f ps" $name [lindex [b0_net_slew $net] 0]]
  } else {
    lappend unmended $name
  }
}
if {[llength $unmended] > 0} {
  error "[llength $unmended] data nets still slew over 80 ps: [lrange $unmended 0 9]"
}
set setup_floor [expr {min(0.0, [dict get $before setup_slow_ps])}]
if {![string is double -strict [dict get $after setup_slow_ps]] || [dict get $after setup_slow_ps] < $setup_floor} {
  error "setup [dict get $after setup_slow_ps] ps at SS, below $setup_floor ps"
}

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------
set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "nets to reroute: $touched"
global_route -end_incremental -congestion_report_file $eco/7_1_congestion.rpt

set out [open $eco/7_1_changes.rpt a]
puts $out "nets_rerouted  $touched"
close $out

write_db $eco/7_1_b0_grt.odb
