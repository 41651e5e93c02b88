# ============================================================================
# b0_vt.tcl : B0 setup and transition by swap and resize
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_4_markers.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# B0's route removes every signal wire and routes the design again, so
# untouched nets change as well. On R13, 31 data nets came out between 80
# and 94.5 ps after a repair that had seen them under 76 ps, and setup lost
# 3.4 ps. This stage reads the route's own extraction and mends what is
# left by swaps between threshold flavours. A swap changes only the
# cell's threshold implant layer, so no wire changes and no route follows.
# Shift paths count, as in the figures.
read_spef -corner slow $reports/5_4_markers.spef
read_spef -corner fast $reports/5_4_markers.spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

source $::env(FLOW_DIR)/b0_figures.tcl
set before [b0_figures]
puts "B0 routed: $before"

proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc worst_hold {} {
  return [expr {min([worst_slack min fast], [worst_slack min slow])}]
}

proc endpoint_setup {pin} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# RVT goes to LVT and LVT to SLVT. The frozen tree (every cell that drives
# a clock net), clock gates and macros keep their master. Registers and
# delay cells may drive a data net over the limit, so the transition step
# takes them too; the setup step leaves them.
set slew_barred  {ICG* TAPCELL* FILLER* DECAP*}
set setup_barred {SDF* DFF* DHL* DLL* ICG* HB* TAPCELL* FILLER* DECAP*}

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[dict exists $::clock_nets [[$iterm getNet] getName]]} {
      return 1
    }
  }
  return 0
}

proc allowed {inst barred} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [drives_clock $inst]} {
    return 0
  }
  set name [[$inst getMaster] getName]
  foreach pattern $barred {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc faster_master {inst barred} {
  if {![allowed $inst $barred]} {
    return ""
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_R$} $name _L new] || [regsub {_L$} $name _SL new]} {
    set found [[ord::get_db] findMaster $new]
    return [expr {$found eq "NULL" ? "" : $found}]
  }
  return ""
}

# A change is undone if hold falls below 1 ps (or below its start if
# lower), or if it takes setup at SS lower while under 1 ps.
set hold_floor [expr {min(1.0, [worst_hold])}]
set swapped {}
set out [open $reports/5_5_vt.rpt w]
puts $out [format "before: setup %.1f ps at SS, hold %.1f ps, %d data nets over %.0f ps" \
  [worst_slack max slow] [worst_hold] [dict get $before data_slew_nets] $b0_data_slew_ps]

proc try_master {inst new reason} {
  set old [$inst getMaster]
  set setup [worst_slack max slow]
  $inst swapMaster $new
  set setup_after [worst_slack max slow]
  if {[worst_hold] < $::hold_floor || ($setup_after < $setup && $setup_after < 1.0)} {
    $inst swapMaster $old
    return 0
  }
  puts $::out [format "%-60s %s -> %s, %s" [$inst getName] [$old getName] [$new getName] $reason]
  return 1
}

proc try_swap {inst barred reason} {
  set new [faster_master $inst $barred]
  if {$new eq "" || ![try_master $inst $new $reason]} {
    return 0
  }
  lappend ::swapped [$inst getName]
  return 1
}

proc net_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [[sta::sta_to_db_pin $driver] getInst]
}

# ----------------------------------------------------------------------------
# Data-net transition
# ----------------------------------------------------------------------------
# Each data net over 79 ps (1 ps under the limit) gets a faster driver, one
# flavour at a time.
set slew_target [expr {$b0_data_slew_ps - 1.0}]
foreach net [lindex [b0_data_slews] 1] {
  set inst [net_driver $net]
  if {$inst eq ""} continue
  for {set step 0} {$step < 2} {incr step} {
    set slew [lindex [b0_net_slew $net] 0]
    if {$slew <= $slew_target} break
    if {![try_swap $inst $slew_barred [format "net %s %.1f ps" [get_full_name $net] $slew]]} break
  }
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# On each path under 1 ps of setup at SS, the data-path cells go one
# flavour faster from the endpoint back until the path holds 1 ps.
set setup_target 1.0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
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
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend work [list [get_property $path endpoint] $cells]
  }
  foreach item $work {
    lassign $item endpoint cells
    foreach inst [lreverse $cells] {
      set slack [endpoint_setup $endpoint]
      if {$slack >= $setup_target} break
      try_swap $inst $setup_barred [format "setup %.1f ps at %s" $slack [get_full_name $endpoint]]
    }
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# On each path under 1 ps of hold at FF or SS, in either mode, the
# data-path cells in LVT or SLVT go to RVT from the endpoint back, unless
# setup at SS falls below 1 ps.
proc rvt_master {inst} {
  if {![allowed $inst $::setup_barred]} {
    return ""
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|SL)$} $name _R new]} {
    return ""
  }
  set found [[ord::get_db] findMaster $new]
  return [expr {$found eq "NULL" ? "" : $found}]
}

proc endpoint_hold {pin} {
  set worst 1e6
  foreach scene {fast slow} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# A slower driver must still meet 79 ps on its nets
proc output_slews_met {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      return 0
    }
    if {[lindex [b0_net_slew [get_nets -of_objects $pin]] 0] > $::slew_target} {
      return 0
    }
  }
  return 1
}

set hold_target 1.0
for {set round 0} {$round < 4} {incr round} {
  set paths {}
  foreach scene {fast slow} {
    lappend paths {*}[find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} break
  set work {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend work [list [get_property $path endpoint] $cells]
  }
  foreach item $work {
    lassign $item endpoint cells
    foreach inst [lreverse $cells] {
      set slack [endpoint_hold $endpoint]
      if {$slack >= $hold_target} break
      set new [rvt_master $inst]
      if {$new eq ""} continue
      set old [$inst getMaster]
      set setup [worst_slack max slow]
      $inst swapMaster $new
      set setup_after [worst_slack max slow]
      if {($setup_after < $setup && $setup_after < 1.0) || ![output_slews_met $inst]} {
        $inst swapMaster $old
        continue
      }
      lappend swapped [$inst getName]
      puts $out [format "%-60s %s -> %s, hold %.1f ps at %s" [$inst getName] [$old getName] \
        [$new getName] $slack [get_full_name $endpoint]]
    }
  }
}

# ----------------------------------------------------------------------------
# Change count
# ----------------------------------------------------------------------------
# Swaps count as resized cells, on top of the repair stage's count,
# against the same cap.
set changed {}
foreach name $swapped {
  dict set changed $name 1
}
set counts {}
set file [open $::env(BUILD_ROOT)/eco/7_1_changes.rpt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set counts {*}$line
  }
}
close $file
set total [expr {[dict get $counts changes] + [dict size $changed]}]
puts $out [format "changes: %d from the repair, %d resized here, %d of %d" \
  [dict get $counts changes] [dict size $changed] $total [dict get $counts cap]]
if {$total > [dict get $counts cap]} {
  close $out
  error "B0 changes $total exceed the cap of [dict get $counts cap]"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set after [b0_figures]
puts $out [format "after: setup %.1f ps at SS, hold %.1f ps, %d data nets over %.0f ps, %d cells swapped" \
  [worst_slack max slow] [worst_hold] [dict get $after data_slew_nets] $b0_data_slew_ps [llength $swapped]]
# A net still over 79 ps with its driver in SLVT stays over, and is listed
# for the final stage. No driver is resized: a larger cell needs its output
# net routed again, and on R14 each incremental route after the resizes
# (twice on ten nets, then on the three output nets alone, then on the 18
# nets of the markers) held the same 32 markers to its 64th iteration.
foreach net [lindex [b0_data_slews] 1] {
  puts $out [format "over: %-50s %.1f ps" [get_full_name $net] [lindex [b0_net_slew $net] 0]]
}
close $out
puts "threshold swaps: [llength $swapped]"
puts "B0 swapped: $after"

write_db $reports/5_5_vt.odb
