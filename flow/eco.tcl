# ============================================================================
# eco.tcl : clock balance and timing repair on the routed database
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_2_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports scan_en]

# Pins of every net before the edits, to find the nets to reroute
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Dead buffers and tie fanout
# ----------------------------------------------------------------------------
# The tester's kept carry-tree nets that are constant come out of synthesis
# as 2,319 buffers fed from one TIELO cell, with nothing on their outputs.
# They go, and each remaining tie load gets a tie cell of its own, because
# the one tie net slewed at 40 ns.
set dead 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[string match clkload* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  odb::dbInst_destroy $inst
  incr dead
}
puts "dead buffers removed: $dead"
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# Macro clock buffers more than 5 ps after the register mean move to an
# earlier tap. Moving early ones as well made them swing by 40 ps either
# way. Placement estimates serve here, as in the clock-tree stage, so that
# the measure is the one the tree was built to. Gates and leaf buffers stay,
# because moving them loads the taps and delays every other sink.
source $::env(FLOW_DIR)/clock_balance.tcl
set moved [balance_clock [clock_units macro] 3 5.0 150.0 0.33 16]
puts "clock units moved: $moved"
report_macros $reports/5_3_macro_clock.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Placement parasitics: the incremental router holds no routes for the
# edited nets until it ends (EST-0005).
estimate_parasitics -placement
set slew_margin [expr {round(100.0 * (120 - $::env(SLEW_TARGET_PS)) / 120)}]
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 5
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires and is routed again.
set pins_after [net_pins]
set touched 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "nets to reroute: $touched"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

set_thread_count 12
detailed_route \
  -output_drc           $reports/5_3_eco_drc.rpt \
  -droute_end_iter      64 \
  -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(BUILD_ROOT)/route/5_3_eco.odb
