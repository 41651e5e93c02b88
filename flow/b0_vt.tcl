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
# left by swaps between threshold flavours, which keep every footprint and
# pin, so that no wire changes. A driver already in SLVT is resized, and
# only the nets on its pins are routed again. Shift paths count, as in the
# figures.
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
set resized {}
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
# Driver size
# ----------------------------------------------------------------------------
# A net still over 79 ps, its driver at the fastest flavour, gets the
# smallest larger cell of the same function and flavour that meets 76 ps on
# the old wires: the route that follows changes them (the repair's 76 ps
# came out at up to 94.5 ps after R13's B0 route).
# Registers and delay cells keep their size. Every other cell is locked
# while the new sizes are legalized, and the nets on their pins are routed
# again.
proc larger_masters {driver} {
  set cell   [get_lib_cells -of_objects [get_cells -of_objects $driver]]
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
    foreach pattern [concat $::env(DONT_USE_CELLS) $::env(HOLD_CELLS)] {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    if {$allowed} {
      lappend candidates [list [get_property $equiv area] $name]
    }
  }
  return [lmap candidate [lsort -real -index 0 $candidates] {lindex $candidate 1}]
}

source $::env(FLOW_DIR)/route_retry.tcl
global_route -start_incremental
set masters_before [cell_masters]
set pins_before    [net_pins]
set resize_target  [expr {0.95 * $b0_data_slew_ps}]
set old_masters    {}
foreach net [lindex [b0_data_slews] 1] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {![allowed $inst $setup_barred]} continue
  set old  [$inst getMaster]
  set slew [lindex [b0_net_slew $net] 0]
  set setup [worst_slack max slow]
  foreach name [larger_masters $driver] {
    $inst swapMaster [[ord::get_db] findMaster $name]
    set setup_after [worst_slack max slow]
    if {[lindex [b0_net_slew $net] 0] <= $resize_target && [worst_hold] >= $hold_floor &&
        ($setup_after >= $setup || $setup_after >= 1.0)} {
      lappend resized $inst
      dict set old_masters [$inst getName] $old
      puts $out [format "%-60s %s -> %s, net %s %.1f ps" [$inst getName] [$old getName] $name \
        [get_full_name $net] $slew]
      break
    }
    $inst swapMaster $old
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
# Legalization
# ----------------------------------------------------------------------------
# Only the resized drivers may move
set locations_before {}
foreach inst $resized {
  dict set locations_before [$inst getName] [$inst getLocation]
}
if {[llength $resized]} {
  legalize_new_cells $masters_before
}

# ----------------------------------------------------------------------------
# Change count
# ----------------------------------------------------------------------------
# Swaps and resizes count as resized cells and legalization as moves, on
# top of the repair stage's count, against the same cap.
set changed {}
foreach name [concat $swapped [lmap inst $resized {$inst getName}]] {
  dict set changed $name 1
}
set moved_cells 0
foreach inst $resized {
  if {[dict get $locations_before [$inst getName]] ne [$inst getLocation]} {
    incr moved_cells
  }
}
set counts {}
set file [open $::env(BUILD_ROOT)/eco/7_1_changes.rpt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set counts {*}$line
  }
}
close $file
set total [expr {[dict get $counts changes] + [dict size $changed] + $moved_cells}]
puts $out [format "changes: %d from the repair, %d resized and %d moved here, %d of %d" \
  [dict get $counts changes] [dict size $changed] $moved_cells $total [dict get $counts cap]]
if {$total > [dict get $counts cap]} {
  close $out
  error "B0 changes $total exceed the cap of [dict get $counts cap]"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set after [b0_figures]
puts $out [format "after: setup %.1f ps at SS, hold %.1f ps, %d data nets over %.0f ps, %d cells swapped, %d resized" \
  [worst_slack max slow] [worst_hold] [dict get $after data_slew_nets] $b0_data_slew_ps [llength $swapped] [llength $resized]]
foreach net [lindex [b0_data_slews] 1] {
  puts $out [format "over: %-50s %.1f ps" [get_full_name $net] [lindex [b0_net_slew $net] 0]]
}
close $out
puts "threshold swaps: [llength $swapped], resized drivers: [llength $resized]"
puts "B0 swapped: $after"

# ----------------------------------------------------------------------------
# Route of the resized drivers' nets
# ----------------------------------------------------------------------------
# The figures above keep the old wires of these nets; the final stage
# extracts the new ones. Only a pin whose shapes differ between the old and
# the new master loses its net's wires: on R14 the stage routed all ten
# nets on three resized cells, among them two result-bank select nets of
# 12 and 14 pins whose shapes had not changed, and 28 of the 32 markers
# left after 64 iterations lay on them around the resized AO221 cell.
# Markers left after the route get one more pass with their nets' wires
# removed. The router holds the whole design (about 38 GB), so this stage
# runs alone.
proc pin_shapes {master name} {
  set shapes {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc marked_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
  close $file
  return $nets
}

if {[llength $resized]} {
  set nets {}
  foreach inst $resized {
    set old [dict get $old_masters [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set name [[$iterm getMTerm] getName]
      if {[pin_shapes $old $name] eq [pin_shapes [$inst getMaster] $name]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set moved [destroy_changed_wires $pins_before]
  puts "resized drivers: [llength $resized], nets to reroute: [dict size $nets] on changed pins ([join [dict keys $nets]]), $moved with moved pins"
  global_route -end_incremental
  set_thread_count 12
  for {set pass 1} {$pass <= 2} {incr pass} {
    set retries [route_with_retry \
      -output_drc           $reports/5_5_vt_drc.rpt \
      -droute_end_iter      64 \
      -drc_report_iter_step 8 \
      -verbose              1]
    set markers [count_markers $reports/5_5_vt_drc.rpt]
    puts "route pass $pass: $retries retries, $markers markers"
    if {$markers == 0 || $pass == 2} break
    set marked [marked_nets $reports/5_5_vt_drc.rpt]
    dict for {name net} $marked {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "route pass $pass: wires of [dict size $marked] marked nets removed ([join [dict keys $marked]])"
  }
  if {$markers > 0} {
    error "$markers routing markers remain, see $reports/5_5_vt_drc.rpt"
  }
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
}

write_db $reports/5_5_vt.odb
