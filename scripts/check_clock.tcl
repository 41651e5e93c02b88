# ============================================================================
# check_clock.tcl : clock insertion, skew, macro offsets and tree slew
# ============================================================================
# Usage: CHECK_DB=4_1_cts.odb CHECK_MODE=func CHECK_CORNER=slow [CHECK_TREE_SLEW_PS=80]
#        [CHECK_SPEF=6_final.spef | CHECK_PARASITICS=grt] CHECK_OUT=build/checks
#        [CHECK_INSERTION_PS=350 CHECK_SKEW_PS=80 CHECK_MACRO_EARLY_PS=-15
#         CHECK_MACRO_LATE_PS=15 CHECK_ARRIVAL_OFFSET_PS=0]
#        openroad -no_init -exit check_clock.tcl
# CHECK_PARASITICS=grt reads the global routes held in the database with the
# global-route stage's fitted layer RC. The limits are the A0 targets unless
# the gate before the detailed route sets its own; CHECK_ARRIVAL_OFFSET_PS
# is taken off every arrival, for an estimate known to read them late.

set_thread_count 4
set root [file dirname [file dirname [file normalize [info script]]]]

set failures 0
set items    0
proc item {name figure limit ok {detail ""}} {
  incr ::items
  if {$figure eq ""} {
    set figure "none"
    set ok 0
  }
  set line [format "%-4s  %-58s %12s  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit $detail]
  puts $line
  puts $::report $line
  if {!$ok} {
    incr ::failures
  }
}

proc note {text} {
  puts "NOTE  $text"
  puts $::report "NOTE  $text"
}

proc figure {value pattern} {
  if {$value eq ""} {
    return ""
  }
  return [format $pattern $value]
}

proc finish {} {
  if {$::failures} {
    set verdict "CHECK FAIL ($::failures of $::items items)"
  } else {
    set verdict "CHECK PASS ($::items items)"
  }
  puts $verdict
  puts $::report $verdict
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach variable {CHECK_OUT CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  $variable is not set"
    exit 1
  }
}
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set limits {
  CHECK_INSERTION_PS      350.0
  CHECK_SKEW_PS            80.0
  CHECK_MACRO_EARLY_PS    -15.0
  CHECK_MACRO_LATE_PS      15.0
  CHECK_ARRIVAL_OFFSET_PS   0.0
}
dict for {variable default} $limits {
  set value $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set value $::env($variable)
  }
  if {![string is double -strict $value]} {
    puts "FAIL  $variable is not a number: $value"
    exit 1
  }
  set [string tolower [string range $variable 6 end]] $value
}
file mkdir $::env(CHECK_OUT)
set report [open [file join $::env(CHECK_OUT) clock_${mode}_${corner}.rpt] w]
puts $report "mode $mode, corner $corner"

set corner_tags {slow SS fast FF typical TT}
set sdc $root/constraints/rnc_$mode.sdc
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : ""}]
set bad {}
if {$parasitics ni {"" grt}} {
  lappend bad "CHECK_PARASITICS $parasitics is not grt"
}
if {$parasitics eq "grt" && $spef ne ""} {
  lappend bad "CHECK_PARASITICS=grt and CHECK_SPEF both given"
}
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  lappend bad "CHECK_DB names no file"
}
if {![dict exists $corner_tags $corner]} {
  lappend bad "corner $corner is none of [dict keys $corner_tags]"
}
if {![file isfile $sdc]} {
  lappend bad "no constraints for mode $mode ($sdc)"
}
if {$spef ne "" && ![file isfile $spef]} {
  lappend bad "CHECK_SPEF $spef names no file"
}
if {![info exists ::env(FLOW_HOME)]} {
  lappend bad "FLOW_HOME is not set"
}
if {[llength $bad]} {
  item inputs "" "" 0 [join $bad ", "]
  finish
}
puts $report "database $::env(CHECK_DB)"

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# One corner per session, because a session with several mixes their clock
# latencies.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get $corner_tags $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x21} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A built tree leaves the clock port driving its root buffer alone
set port_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
set tree [expr {$port_loads <= 4}]

if {$spef ne ""} {
  read_spef $spef
  puts $report "parasitics $spef"
} elseif {$parasitics eq "grt"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {![grt::have_routes]} {
    item inputs "" "" 0 "no global routes in $::env(CHECK_DB)"
    finish
  }
  source $root/flow/rc_calibration.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
  note "parasitics estimated from the global routes, fitted layer RC"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  note "parasitics estimated from placement (no SPEF given), clock wires at M5"
}

set ::clock_tree_built $tree
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which leaves every gated register unclocked in shift. The case analysis
# moves from the port to the select pins of the scan flops.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SE"]
}

item clock_tree [expr {$tree ? "built" : "none"}] "built" $tree "core_clk port drives $port_loads pins"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# At a clock pin, arrival_max_rise is the launch arrival of a setup path and
# arrival_min_rise that of a hold path, derates included. Late arrivals are
# judged, and early ones are noted beside them. Each figure uses one kind of
# arrival, so a skew carries no derate difference.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [sta::find_pin [$inst getName]/clk]
    dict set macro_pins [get_full_name $pin] $pin
  }
}
set sinks [lsort -unique [concat [all_registers -edge_triggered -clock_pins] [dict values $macro_pins]]]

set late_arrivals  {}
set early_arrivals {}
set unclocked {}
foreach pin $sinks {
  set name    [get_full_name $pin]
  set clocks  [get_property $pin clocks]
  set late    [get_property $pin arrival_max_rise]
  set early   [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || $late eq "" || abs($late) > 1e6 || $early eq "" || abs($early) > 1e6} {
    lappend unclocked $name
    continue
  }
  set clock [get_name $clocks]
  dict lappend late_arrivals  $clock [list $late $name]
  dict lappend early_arrivals $clock [list $early $name]
}
item sinks [llength $sinks] "all clocked" [expr {[llength $sinks] > 0 && ![llength $unclocked]}] \
  "[llength $unclocked] without exactly one clock arrival [lrange $unclocked 0 3]"

# ----------------------------------------------------------------------------
# Insertion and skew per clock
# ----------------------------------------------------------------------------
# The port's arrival is zero, so a sink's arrival is its insertion, driver
# delay at the port included.
foreach clock {core_clk cfg_clk} {
  set port_arrival [get_property [sta::get_port_pin [get_ports $clock]] arrival_max_rise]
  set late {}
  if {[dict exists $late_arrivals $clock]} {
    set late [lsort -real -index 0 [dict get $late_arrivals $clock]]
  }
  set insertion ""
  set skew ""
  set latest   ""
  set earliest ""
  if {[llength $late]} {
    lassign [lindex $late 0] first earliest
    lassign [lindex $late end] last latest
    set insertion [expr {$last - $port_arrival - $arrival_offset_ps}]
    set skew      [expr {$last - $first}]
  }
  item insertion/$clock [figure $insertion "%.1f ps"] [format "<= %g ps" $insertion_ps] \
    [expr {$insertion ne "" && $insertion <= $insertion_ps}] "[llength $late] sinks, latest $latest"
  item skew/$clock [figure $skew "%.1f ps"] [format "<= %g ps" $skew_ps] \
    [expr {$skew ne "" && $skew <= $skew_ps}] "earliest $earliest"

  if {$insertion ne ""} {
    set early [lsort -real -index 0 [dict get $early_arrivals $clock]]
    set first [lindex $early 0 0]
    set last  [lindex $early end 0]
    note [format "%s insertion %.1f ps against the budget of 300 ps (%s)" \
      $clock $insertion [expr {$insertion <= 300.0 ? "within" : "over"}]]
    note [format "%s early arrivals %.1f to %.1f ps, skew %.1f ps" $clock $first $last [expr {$last - $first}]]
  }
}

# ----------------------------------------------------------------------------
# Macro clock offsets
# ----------------------------------------------------------------------------
proc register_mean {arrivals} {
  set sum 0.0
  set count 0
  if {[dict exists $arrivals core_clk]} {
    foreach entry [dict get $arrivals core_clk] {
      lassign $entry arrival name
      if {[dict exists $::macro_pins $name]} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [list [expr {$count ? $sum / $count : ""}] $count]
}

lassign [register_mean $late_arrivals] mean count
lassign [register_mean $early_arrivals] early_mean
item register_mean/core_clk [figure $mean "%.1f ps"] "reference" [expr {$count > 0}] \
  "$count register clock pins, early mean [figure $early_mean {%.1f ps}]"

if {![dict size $macro_pins]} {
  item macro_offset "" "<= 15 ps" 0 "no macros in the database"
}
dict for {name pin} $macro_pins {
  set macro   [file dirname $name]
  set arrival [get_property $pin arrival_max_rise]
  set early   [get_property $pin arrival_min_rise]
  set offset ""
  set early_offset ""
  if {$mean ne "" && $arrival ne "" && abs($arrival) < 1e6 && $early ne "" && abs($early) < 1e6} {
    set offset       [expr {$arrival - $mean}]
    set early_offset [expr {$early - $early_mean}]
  }
  item macro_offset/$macro [figure $offset "%+.1f ps"] [format "%+g to %+g ps" $macro_early_ps $macro_late_ps] \
    [expr {$offset ne "" && $offset >= $macro_early_ps && $offset <= $macro_late_ps}] \
    "[figure $arrival {arrival %.1f ps}], early offset [figure $early_offset {%+.1f ps}]"
}

# ----------------------------------------------------------------------------
# Clock-tree slew
# ----------------------------------------------------------------------------
# Limits come from the timer's slew check of the whole design, so they hold
# the design and clock-path limits of the constraints and the libraries' own.
# CHECK_TREE_SLEW_PS lowers them to the tree's own target (80 ps for A0, so
# that B0's frozen tree meets B0's limit).
# A check by net would leave out the ports and the floating outputs of the
# tree's dummy loads. The -max_count is above the design's pin count, so
# that every pin is listed.
set tree_target ""
if {[info exists ::env(CHECK_TREE_SLEW_PS)] && $::env(CHECK_TREE_SLEW_PS) ne ""} {
  set tree_target $::env(CHECK_TREE_SLEW_PS)
}
sta::redirect_string_begin
report_check_types -max_slew -max_count 10000000
set slew_report [sta::redirect_string_end]
set slew_limits [dict create]
foreach line [split $slew_report \n] {
  if {[scan $line "%s %f %f %f" name limit slew slack] == 4} {
    dict set slew_limits $name $limit
  }
}
unset slew_report

# Each network is traced from the clock's port along the wire and
# combinational arcs that case analysis leaves enabled, so it crosses
# buffers, inverters and clock gates and ends at register and macro clock
# pins. Every clocked sink must be reached, or the trace missed a branch.
# Any other cell that passes the clock on is counted with the clock gates.
foreach clock {core_clk cfg_clk} {
  set network [dict create]
  set crossed [dict create]
  set front {}
  if {[llength [get_clocks -quiet $clock]]} {
    set front [get_property [get_clocks $clock] sources]
  }
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set name [get_full_name $pin]
      if {[dict exists $network $name]} continue
      dict set network $name $pin
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          set role [$edge role]
          if {$role ni {wire combinational} || [$edge is_disabled_constant]} continue
          if {$role eq "combinational"} {
            dict set crossed [get_full_name [$pin instance]] 1
          }
          lappend next [$edge to_pin]
        }
        $edges finish
      }
    }
    set front $next
  }

  set clocked {}
  if {[dict exists $late_arrivals $clock]} {
    set clocked [dict get $late_arrivals $clock]
  }
  set missed 0
  foreach entry $clocked {
    if {![dict exists $network [lindex $entry 1]]} {
      incr missed
    }
  }

  # Pin groups
  set groups [dict create port 0 buffer 0 gate 0 register 0 macro 0 other 0]
  set over {}
  set unread 0
  set unlimited 0
  set worst ""
  dict for {name pin} $network {
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    if {[$pin is_top_level_port]} {
      dict incr groups port
    } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      dict incr groups buffer
    } elseif {[dict exists $crossed [get_full_name $instance]]} {
      dict incr groups gate
    } elseif {[dict exists $macro_pins $name]} {
      dict incr groups macro
    } elseif {[get_property $pin is_register_clock]} {
      dict incr groups register
    } else {
      dict incr groups other
    }

    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      incr unread
      continue
    }
    if {![dict exists $slew_limits $name]} {
      incr unlimited
      continue
    }
    set limit  [dict get $slew_limits $name]
    if {$tree_target ne ""} {
      set limit [expr {min($limit, $tree_target)}]
    }
    set margin [expr {$slew - $limit}]
    if {$margin > 0.0} {
      lappend over [list $margin $name $slew $limit]
    }
    if {$worst eq "" || $margin > [lindex $worst 0]} {
      set worst [list $margin $name $slew $limit]
    }
  }

  # Verdict
  lassign $worst margin worst_pin worst_slew worst_limit
  set visited [dict size $network]
  set problems {}
  if {!$visited} {
    lappend problems "cannot run, no source of $clock to trace from"
  }
  if {$unlimited} {
    lappend problems "cannot run, no slew limit at $unlimited pins"
  }
  if {$unread} {
    lappend problems "$unread pins without a slew"
  }
  if {![llength $clocked]} {
    lappend problems "no clocked sinks"
  } elseif {$missed} {
    lappend problems "$missed of [llength $clocked] clocked sinks not reached"
  }
  set ok [expr {$worst ne "" && ![llength $over] && ![llength $problems]}]
  set detail "[llength $over] of $visited pins over, worst [expr {$worst eq "" ? "none" : $worst_pin}]"
  if {[llength $problems]} {
    append detail ", [join $problems {, }]"
  }
  item clock_slew/$clock [figure $worst_slew "%.1f ps"] \
    [expr {$worst eq "" ? "no limit" : [format "<= %g ps" $worst_limit]}] $ok $detail
  note [format "%s tree pins: %d port, %d buffer and inverter, %d clock gate, %d register clock, %d macro clock, %d other" \
    $clock {*}[dict values $groups]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $entry margin name slew limit
    puts $report [format "      %-58s %9.1f ps  limit %g ps" $name $slew $limit]
  }
}

finish
