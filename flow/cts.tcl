# ============================================================================
# cts.tcl : clock trees, macro clock branches, setup and hold repair
# ============================================================================

set stage_input $::env(BUILD_ROOT)/place/3_3_scan.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19. Against R14's routed tree, extracted before any
# clock ECO, this estimate read the 16,866 tree pins' slews at SS within
# 0.5 ps at the median and 5.6 ps at the 99th percentile (one macro branch
# 36.9 ps under), and their arrivals 25.8 ps late on average (2.6 to 37.6).
# A clock-wire RC fitted to that extraction (37.6 ohm/um, 0.152 fF/um) read
# the slews no better (5.5 ps) and the arrivals 75.8 ps late.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reports $::env(BUILD_ROOT)/cts

# Centre of an instance in um
proc instance_point {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the 21 macros on a tree of their own, clocked
# well ahead of the registers. Their pins are hung on the register tree
# afterwards, each from its own buffer.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_pins [list $inst [$pin getNet]]
  $pin disconnect
}
puts "macro clock pins taken off: [llength $macro_pins]"

# ----------------------------------------------------------------------------
# Clock gate cloning
# ----------------------------------------------------------------------------
# A gate drives its registers directly, at the depth of a leaf buffer, so no
# tree is built below it. Gates with more than gate_limit registers, or with
# registers spread wider than gate_span, are cloned, each clone taking one
# group of a bisection by location with the same enable, test enable and
# clock. Every gate becomes ICGx4 in SLVT. Without the span bound a clone
# drove 17 registers over 90 x 80 um and its pins slewed at 91 ps typical
# (run R07), over the 60 ps limit. At 12 registers within 20 um the trial
# tree on the R07 placement had 81 ps late skew and 371 ps insertion, against
# 86 ps and 379 ps at 20 within 30 um.
set gate_limit  12
set gate_span   20.0
set gate_master ICGx4_ASAP7_75t_SL

proc bisect {sinks limit span} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set groups [expr {max(2, int(ceil([llength $sinks] / double($limit))))}]
  set half   [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [bisect [lrange $sorted $half end] $limit $span]]
}

proc centroid {group} {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc place_at {inst point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster [$db findMaster $gate_master]
  set output [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lappend sinks [list $iterm {*}[instance_point [$iterm getInst]]]
  }
  set groups [bisect $sinks $gate_limit $gate_span]
  place_at $gate [centroid [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$db findMaster $gate_master] gate_clone_$clones]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block gate_clone_${clones}_clk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $clone [centroid $group]
    incr clones
  }
}
puts "clock gates: [llength $gates], clones added: $clones"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# Only the root nets get a tree. SLVT buffers keep the insertion short.
# Leaf clusters of up to 20 sinks within 45 um, and buffers at branch points
# only where the branches are 200 um long, take the depth from 6 or 7 levels
# to 3 or 4. At 30 sinks within 60 um, a 31-sink leaf net 38 um wide slewed
# 69.7 ps at TT (run R08), and a trial tree on the R08 placement spread the
# register arrivals over 110 ps, against 83 ps at 20 within 45 um.
clock_tree_synthesis \
  -clk_nets "core_clk cfg_clk" \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 45 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 40 \
  -distance_between_buffers 100 \
  -branching_point_buffers_distance 200 \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The placement repair buffers the net from the clock port to the root with
# BUFx6f. As BUFx16f they took 6 ps off the insertion at SS in the estimate
# on the R09 placement, and 2.5 ps at the root once routed (run R10).
set trunk_net [[$block findBTerm core_clk] getNet]
while {$trunk_net ne ""} {
  set next ""
  foreach pin [$trunk_net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || ![string match wire* [$inst getName]]} continue
    $inst swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
    set next [[$inst findITerm Y] getNet]
  }
  set trunk_net $next
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch sinks and tree slew
# ----------------------------------------------------------------------------
# The tree built here is the one that signs off, so its faults are mended
# now, not after routing. Registers hung on branch nets go below a leaf
# buffer. Tree pins over tree_slew_ps at SS on the placement estimate get
# a clone of their driver or a stronger driver, which keep every sink's
# stage count: the limit is 80 ps on every tree pin, less 6 ps, the
# estimate's error at the 99th percentile (above).
set tree_slew_ps 74.0
source $::env(FLOW_DIR)/clock_balance.tcl
puts "branch sinks moved: [move_branch_sinks]"
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set edits [repair_tree_slew $tree_slew_ps 30.0 clkbuf_slew]
  puts "tree slew round $round: $edits edits"
  if {$edits == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# Once repaired by clones, the gated tree reached its registers 25 ps before
# the register tree on the R15 placement, where the builder had balanced
# them with one delay buffer on the register tree's root.
set bypassed [bypass_delay_buffers]
puts "tree builder's delay buffers taken out: $bypassed"
if {$bypassed > 0} {
  detailed_placement
  estimate_parasitics -placement
  puts "tree slew after the bypass: [repair_tree_slew $tree_slew_ps 30.0 clkbuf_slew] edits"
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Delay of early branches
# ----------------------------------------------------------------------------
# The clock enters at the southwest corner and reaches every sink through the
# root near the centre, so the sinks near the root come first and those in
# the southwest corner last. Gates and leaf buffers whose registers arrive
# more than 25 ps before the register mean get one BUFx4 for each 21 ps
# (one stage at SS) of the shortfall, at most three, within the setup slack
# of the paths that they launch less 10 ps. Late drivers moved to earlier
# taps made the southwest corner later still, because the moves loaded the
# taps above it.
delay_early_units [clock_units {gate leaf}] 25.0 BUFx4_ASAP7_75t_SL 21.0 3 10.0
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock branches
# ----------------------------------------------------------------------------
# Mean late arrival at the register clock pins of core_clk, in ps
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Tap points: outputs of core_clk tree buffers with no clock gate above them,
# with their late arrival
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set inst ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

proc tap_points {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {![ungated $inst]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set arrival [get_property [get_pins $name/Y] arrival_max_rise]
    if {$arrival eq ""} continue
    lappend taps [list $inst [$output getNet] $arrival {*}[instance_point $inst]]
  }
  return $taps
}

# The tap whose arrival plus the branch delay comes nearest the target,
# among those within reach of the macro pin
proc best_tap {taps x y target delay} {
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap inst net arrival tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > 120.0} continue
    set error [expr {abs($arrival + $delay - $target)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no clock tap within reach of ($x, $y)"
  }
  return $best
}

set target [register_mean]
set taps   [tap_points]
puts [format "register mean arrival %.1f ps, %d taps" $target [llength $taps]]

# First choice with a nominal branch delay of 25 ps
set branches {}
set index 0
foreach entry $macro_pins {
  set macro [lindex $entry 0]
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set east  [expr {[$macro getOrient] in {MY R180}}]
  set tap [best_tap $taps $pin_x $y $target 25.0]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] macro_clock_buffer_$index]
  $buffer setLocation [expr {round(($pin_x + ($east ? 1.0 : -3.0)) * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $tap 1]
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  lappend branches [list $macro $buffer $pin_x $y]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Three rounds of correction with each branch's own measured delay
for {set round 0} {$round < 3} {incr round} {
  set target [register_mean]
  foreach branch $branches {
    lassign $branch macro buffer x y
    set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
    set source  [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    if {abs($arrival - $target) <= 6.0} continue
    set tap [best_tap $taps $x $y $target [expr {$arrival - $source}]]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $tap 1]
  }
  estimate_parasitics -placement
}

# Late macro buffers move once more, by the shared balance procedure: on the
# R07 tree database it left 6 macros over 15 ps instead of 16.
# The file is read again, since the procedures above of the same names
# return taps in another form.
source $::env(FLOW_DIR)/clock_balance.tcl
set moved [balance_clock [clock_units macro] 3 5.0 150.0 0.33 16]
puts "macro clock buffers moved: $moved"
estimate_parasitics -placement

# Early macro branches get delay cells, as the early registers did above,
# since the balance moves only late ones: run R10 left tag bank 0 ways 0
# and 3 and stack level 6 17 to 21 ps early once routed. A chain's first
# cell then goes halfway up a long branch, which bounds its slew.
delay_early_units [clock_units macro] 10.5 BUFx4_ASAP7_75t_SL 21.0 2 10.0 macro_clock_delay
shorten_macro_branches 90.0
detailed_placement
estimate_parasitics -placement

# Macro branches and delay chains to the same tree slew limit. A clone on
# a long branch changes its macro's delay, so late macros are balanced
# again within 90 um, and early ones delayed, twice at most. On the R14
# placement the first try, with series repeaters and no rebalance, left
# seven repeaters on branches 105 to 140 um long and eight macros 15.6 to
# 33.9 ps late (estimates).
for {set pass 0} {$pass < 2} {incr pass} {
  set edits [repair_tree_slew $tree_slew_ps 30.0 clkbuf_slew]
  puts "tree slew pass $pass after the macro branches: $edits edits"
  if {$edits == 0} break
  detailed_placement
  estimate_parasitics -placement
  set moved [balance_clock [clock_units macro] 3 5.0 90.0 0.33 16]
  puts "macro clock buffers moved again: $moved, idle repeaters removed: [remove_idle_repeaters]"
  delay_early_units [clock_units macro] 10.5 BUFx4_ASAP7_75t_SL 21.0 2 10.0 macro_clock_delay_p$pass
  detailed_placement
  estimate_parasitics -placement
}
# Macros still more than 12 ps late move to an earlier tap further off,
# then take delay cells to the mean as early macros do
set retapped [retap_late_macros 12.0 40.0]
puts "late macros moved to earlier taps: $retapped, idle repeaters removed: [remove_idle_repeaters]"
if {$retapped > 0} {
  detailed_placement
  estimate_parasitics -placement
  delay_early_units [clock_units macro] 10.5 BUFx4_ASAP7_75t_SL 21.0 3 10.0 macro_clock_delay_late
  detailed_placement
  estimate_parasitics -placement
}

set edits [repair_tree_slew $tree_slew_ps 30.0 clkbuf_slew]
puts "tree slew, last pass: $edits edits"
if {$edits > 0} {
  detailed_placement
  estimate_parasitics -placement
}

set out [open $reports/4_macro_clock.rpt w]
set target [register_mean]
puts $out [format "register_mean_ps %.1f" $target]
foreach branch $branches {
  set macro [lindex $branch 0]
  set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
  puts $out [format "%-60s %8.1f ps %+7.1f ps" [$macro getName] $arrival [expr {$arrival - $target}]]
}
close $out

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Shift paths are repaired here too. With scan_en free, the scan input of
# every flop is timed for hold beside its data input.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design, setup and hold repair
# ----------------------------------------------------------------------------
# The cloned gates load their enable nets further
set slew_margin [expr {round(100.0 * (120 - $::env(SLEW_TARGET_PS)) / 120)}]
repair_design -slew_margin $slew_margin -cap_margin 10

repair_timing -setup -repair_tns 100 -max_passes 10

# Hold is repaired to the B0 uncertainty of 10 ps (5 ps above the SDC's) with
# the delay cells, which stay barred for setup repair and buffering.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_dont_use $::env(HOLD_CELLS)

# Mirroring follows at the start of the global-route stage
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}

set out [open $reports/4_summary.rpt w]
puts $out "setup_wns_slow_ps [worst_slack max slow]"
puts $out "setup_tns_slow_ps [format %.1f [sta::total_negative_slack -scene slow -max]]"
puts $out "hold_wns_fast_ps  [worst_slack min fast]"
puts $out "hold_wns_slow_ps  [worst_slack min slow]"
puts $out "hold_tns_fast_ps  [format %.1f [sta::total_negative_slack -scene fast -min]]"
close $out

# Tree pins over the stage limit and over 80 ps, slowest first
set out [open $reports/4_tree_slew.rpt w]
foreach limit [list $tree_slew_ps 80.0] {
  set count 0
  dict for {net pins} [tree_slew_over $limit] {
    incr count [llength $pins]
  }
  puts $out [format "tree_pins_over_%g_ps %d" $limit $count]
}
set worst {}
dict for {net pins} [tree_slew_over 0.0] {
  foreach entry $pins {
    lassign $entry iterm slew
    lappend worst [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slew [$net getName]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $worst] 0 19] {
  puts $out [format "%-60s %7.1f ps  %s" {*}$entry]
}
close $out

report_clock_skew -setup > $reports/4_clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $reports/4_timing.rpt
report_design_area

write_db $::env(BUILD_ROOT)/cts/4_1_cts.odb
