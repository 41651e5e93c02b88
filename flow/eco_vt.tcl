# ============================================================================
# eco_vt.tcl : hold repair by threshold swap, no reroute
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_4_markers.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]
set db      [ord::get_db]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The ECO's routed database, extracted in a session of its own. A swap
# between threshold flavours keeps every cell's footprint and pins, so the
# wires and their parasitics stay valid and nothing is routed again. Run
# R13's full route left two ray store write-data paths 1.9 and 0.5 ps short
# of hold at FF, after a repair that had seen that macro's new delay cell
# on estimated parasitics.
read_spef -corner slow $reports/5_4_markers.spef
read_spef -corner fast $reports/5_4_markers.spef
read_sdc $::env(SDC_FILE)

proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# On each func-mode path under 5 ps of hold at FF (B0's 10 ps uncertainty
# against A0's 5 ps), the data-path cells in LVT or SLVT, the launching
# register included, go to RVT one at a time from the endpoint back, until
# the path holds 5 ps. A swap that takes setup at SS below 5 ps is undone.
proc rvt_master {master} {
  if {![regsub {_(L|SL)$} $master _R name]} {
    return ""
  }
  set found [[ord::get_db] findMaster $name]
  return [expr {$found eq "NULL" ? "" : $found}]
}

proc endpoint_hold {pin} {
  set path [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

set setup_floor 5.0
set hold_target 5.0
set swapped {}
set out [open $reports/5_5_vt.rpt w]
puts $out [format "before: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack max slow] [worst_slack min fast]]
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} break
  # Endpoints and their cells first: a swap rebuilds the timing graph, and a
  # path found before it can no longer be read.
  set work {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      # A port has no instance pin
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend work [list [get_property $path endpoint] $cells]
  }
  foreach item $work {
    lassign $item endpoint cells
    foreach inst [lreverse $cells] {
      if {[endpoint_hold $endpoint] >= $hold_target} break
      set old [$inst getMaster]
      set new [rvt_master [$old getName]]
      if {$new eq ""} continue
      $inst swapMaster $new
      if {[worst_slack max slow] < $setup_floor} {
        $inst swapMaster $old
        continue
      }
      lappend swapped [$inst getName]
      puts $out [format "%-60s %s -> %s, path hold %.1f ps" [$inst getName] [$old getName] \
        [$new getName] [endpoint_hold $endpoint]]
    }
  }
}
set setup_after [worst_slack max slow]
set hold_after  [worst_slack min fast]
puts $out [format "after: setup %.1f ps at SS, hold %.1f ps at FF, %d cells swapped" \
  $setup_after $hold_after [llength $swapped]]
close $out
puts "threshold swaps: [llength $swapped], hold at FF $hold_after ps, setup at SS $setup_after ps"
if {$hold_after < 0.0 || $setup_after < 0.0} {
  error "threshold swaps left setup $setup_after ps at SS and hold $hold_after ps at FF"
}

write_db $reports/5_5_vt.odb
