# ============================================================================
# eco_trim.tcl : branch sinks and late macro delays, routed
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_4_markers.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/route_retry.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The marker stage's route, extracted in a session of its own. Run R13's
# final database had three clock faults that only its extraction showed
# (R13 clock arrival table): a register on a fifth-level branch net 17 ps
# before any other sink, which set the skew at SS (93.3 ps); another on a
# branch net, whose long wire slewed 60.2 ps at TT; and the ray store 15.9
# ps late at SS behind a delay cell that the timing ECO had chosen on the
# parasitics from before the clock ECO.
read_spef -corner slow $reports/5_4_markers.spef
read_spef -corner fast $reports/5_4_markers.spef
read_sdc $::env(SDC_FILE)

remove_fillers
global_route -start_incremental
set pins_before [net_pins]
set masters     [cell_masters]

set edits [open $reports/5_4_trim.rpt w]
set target [register_mean]
puts $edits [format "register_mean_ps %.1f" $target]

# ----------------------------------------------------------------------------
# Branch sinks
# ----------------------------------------------------------------------------
# A register whose clock pin hangs on a net that also drives tree buffers
# moves to the output net of the nearest of those buffers, so that every
# register sits below a leaf buffer, as its neighbours do.
set branch_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [string match clkbuf* [$inst getName]]} {
      lappend buffers $inst
    } elseif {[string match SDFH* $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} continue
  foreach iterm $registers {
    set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set before [pin_arrival $sink]
    lassign [instance_point [$iterm getInst]] x y
    set best ""
    set best_distance 1e9
    foreach buffer $buffers {
      lassign [instance_point $buffer] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr branch_sinks
    puts $edits [format "branch sink %s %.1f ps on %s: to %s (%.1f um)" \
      $sink $before [$net getName] [[[$best findITerm Y] getNet] getName] $best_distance]
  }
}

# ----------------------------------------------------------------------------
# Late macro delays
# ----------------------------------------------------------------------------
# A macro more than 12 ps after the register mean loses the timing ECO's
# delay cell next to its clock buffer, where that brings it nearer the mean
# and within the 15 ps of the specification.
set removed_delays 0
foreach unit [clock_units macro] {
  lassign $unit inst input sinks
  set macro_pin [lindex $sinks 0]
  set offset [expr {[pin_arrival $macro_pin] - $target}]
  if {$offset <= 12.0} continue
  set delay [driver_of [[$inst findITerm A] getNet]]
  if {$delay eq "" || ![string match eco_macro_delay* [$delay getName]]} {
    puts $edits [format "late macro %s %+.1f ps: no delay cell" $macro_pin $offset]
    continue
  }
  set cell_delay [expr {[pin_arrival [$delay getName]/Y] - [pin_arrival [$delay getName]/A]}]
  set offset_after [expr {$offset - $cell_delay}]
  if {abs($offset_after) >= $offset || abs($offset_after) > 15.0} {
    puts $edits [format "late macro %s %+.1f ps: delay cell %.1f ps kept" $macro_pin $offset $cell_delay]
    continue
  }
  set source [[$delay findITerm A] getNet]
  set old    [[$delay findITerm Y] getNet]
  set pin    [$inst findITerm A]
  $pin disconnect
  $pin connect $source
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $old
  incr removed_delays
  puts $edits [format "late macro %s %+.1f ps: delay cell removed (%.1f ps), %+.1f ps estimated" \
    $macro_pin $offset $cell_delay $offset_after]
}
puts $edits "branch sinks moved: $branch_sinks, macro delay cells removed: $removed_delays"
close $edits
puts "branch sinks moved: $branch_sinks, macro delay cells removed: $removed_delays"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set touched [destroy_changed_wires $pins_before]
puts "nets to reroute: $touched"
global_route -end_incremental -congestion_report_file $reports/5_4_trim_congestion.rpt

# The router holds the whole design whatever the edit (about 38 GB), so this
# stage runs alone. Markers are not left for a later stage: an incremental
# route that cannot clear them stops the flow here.
set_thread_count 12
set retries [route_with_retry \
  -output_drc      $reports/5_4_trim_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1]
puts "detailed route retries: $retries"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
set markers [count_markers $reports/5_4_trim_drc.rpt]
if {$markers > 0} {
  error "$markers routing markers remain, see $reports/5_4_trim_drc.rpt"
}

write_db $reports/5_4_trim.odb
