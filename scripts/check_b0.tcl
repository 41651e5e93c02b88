# ============================================================================
# check_b0.tcl : B0 precheck of transition and hold changes
# ============================================================================
# Usage: CHECK_STEP=slew CHECK_DB=6_final.odb [CHECK_SPEF=6_final.spef]
#        CHECK_OUT=build/checks openroad -no_init -exit check_b0.tcl
#        CHECK_STEP=hold CHECK_MODE=func|shift with the same variables
#        CHECK_STEP=total CHECK_OUT=build/checks (reads the step reports)

set_thread_count 4
set root [file dirname [file dirname [file normalize [info script]]]]

# B0 rules
set slew_low      80.0
set slew_high     120.0
set hold_margin   10.0
set change_share  4.0

set failures 0
set items    0
proc item {name figure limit ok {detail ""}} {
  incr ::items
  if {$figure eq ""} {
    set figure "none"
    set ok 0
  }
  set line [format "%-4s  %-22s %10s  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit $detail]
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

# Figures that the total step reads back
proc record {name value} {
  puts $::report "figure $name $value"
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

foreach variable {CHECK_OUT CHECK_STEP} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  $variable is not set"
    exit 1
  }
}
set step $::env(CHECK_STEP)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set out  $::env(CHECK_OUT)
file mkdir $out
switch -- $step {
  slew    { set name b0_slew }
  hold    { set name b0_hold_$mode }
  total   { set name b0 }
  default {
    puts "FAIL  CHECK_STEP $step is none of slew, hold, total"
    exit 1
  }
}
set report [open [file join $out $name.rpt] w]

# ----------------------------------------------------------------------------
# Total of the step reports
# ----------------------------------------------------------------------------
proc read_figures {path} {
  set figures {}
  if {![file isfile $path]} {
    return $figures
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^CHECK (PASS|FAIL)} $text]} {
    return $figures
  }
  foreach {-> key value} [regexp -all -line -inline {^figure (\S+) (\S+)$} $text] {
    dict set figures $key $value
  }
  return $figures
}

proc read_list {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

if {$step eq "total"} {
  set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift"}]
  set slew [read_figures [file join $out b0_slew.rpt]]
  set missing {}
  if {![dict exists $slew slew_nets] || ![dict exists $slew standard_cells]} {
    lappend missing b0_slew.rpt
  }
  set endpoints {}
  set by_mode {}
  foreach hold_mode $modes {
    set figures [read_figures [file join $out b0_hold_$hold_mode.rpt]]
    set list [file join $out b0_hold_$hold_mode.txt]
    if {![dict exists $figures hold_endpoints] || ![file isfile $list]} {
      lappend missing b0_hold_$hold_mode.rpt
      continue
    }
    set names [read_list $list]
    if {[llength $names] != [dict get $figures hold_endpoints]} {
      lappend missing "b0_hold_$hold_mode.txt (count differs)"
      continue
    }
    lappend by_mode "$hold_mode [llength $names]"
    foreach endpoint $names {
      dict set endpoints $endpoint 1
    }
  }
  if {[llength $missing] || ![llength $modes]} {
    item b0_changes "" "" 0 "no complete step report: [join $missing {, }]"
    finish
  }

  set cells [dict get $slew standard_cells]
  set cap [expr {int(floor($change_share / 100.0 * $cells))}]
  set slew_nets [dict get $slew slew_nets]
  set hold_endpoints [dict size $endpoints]
  set changes [expr {$slew_nets + $hold_endpoints}]
  puts "slew nets $slew_nets, hold endpoints $hold_endpoints"
  item b0_changes $changes "<= $cap" [expr {$cells > 0 && $changes <= $cap}] \
    "slew nets $slew_nets + hold endpoints $hold_endpoints ([join $by_mode {, }]), cap $change_share % of $cells cells"
  finish
}

# ----------------------------------------------------------------------------
# Inputs of a timing step
# ----------------------------------------------------------------------------
set corner [expr {$step eq "slew" ? "slow" : "fast"}]
set sdc $root/constraints/rnc_$mode.sdc
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set bad {}
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  lappend bad "CHECK_DB names no file"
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
puts $report "mode $mode, corner $corner, database $::env(CHECK_DB)"

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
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
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {$spef ne ""} {
  read_spef $spef
  puts $report "parasitics $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  note "parasitics estimated from placement (no SPEF given), clock wires at M5"
}

# A built tree leaves the clock port driving its root buffer alone
set ::clock_tree_built [expr {[llength [[[$block findBTerm core_clk] getNet] getITerms]] <= 4}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which leaves every gated register unclocked in shift. The case analysis
# moves from the port to the select pins of the scan flops.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SE"]
}
if {!$::clock_tree_built} {
  note "no clock tree in the database"
}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# Taps, fillers and decaps are no candidates for a change
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type]} continue
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
}
set cap [expr {int(floor($change_share / 100.0 * $cells))}]
record standard_cells $cells

# ----------------------------------------------------------------------------
# Data-net transition at the slow corner
# ----------------------------------------------------------------------------
# A net with any pin in a clock network is a clock net and is left out
if {$step eq "slew"} {
  set within {}
  set above  0
  set data_nets 0
  foreach net [get_nets *] {
    set worst ""
    set clocked 0
    foreach pin [get_pins -of_objects $net] {
      if {[llength [get_property $pin clocks]]} {
        set clocked 1
        break
      }
    }
    # A port's slew_max property gives its falling slew alone
    foreach pin [concat [get_pins -of_objects $net] [get_ports -of_objects $net]] {
      if {$pin eq "NULL"} continue
      set slew [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      if {$slew eq "" || ($fall ne "" && $fall > $slew)} {
        set slew $fall
      }
      if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
        set worst $slew
      }
    }
    if {$clocked || $worst eq ""} continue
    incr data_nets
    if {$worst > $slew_high} {
      incr above
    } elseif {$worst > $slew_low} {
      lappend within [format "%-60s %6.1f" [get_full_name $net] $worst]
    }
  }

  set list [open [file join $out b0_slew_nets.txt] w]
  puts -nonewline $list [join $within \n]
  close $list
  record slew_nets [llength $within]
  item slew_nets [llength $within] "<= $cap" [expr {$data_nets > 0 && [llength $within] <= $cap}] \
    "of $data_nets data nets slew over $slew_low and up to $slew_high ps at $corner, cap $change_share % of $cells cells"
  note "$above data nets slew over $slew_high ps"
  finish
}

# ----------------------------------------------------------------------------
# Hold at the fast corner with the B0 uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -hold $hold_margin [all_clocks]

set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set endpoints {}
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= 0} continue
  dict set endpoints [get_full_name [get_property $path endpoint]] $slack
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

set list [open [file join $out b0_hold_$mode.txt] w]
puts -nonewline $list [join [dict keys $endpoints] \n]
close $list
record hold_endpoints [dict size $endpoints]
set constrained [llength [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]]
item hold_endpoints/$mode [dict size $endpoints] "<= $cap" [expr {$constrained > 0 && [dict size $endpoints] <= $cap}] \
  "negative hold slack at $corner with $hold_margin ps uncertainty, cap $change_share % of $cells cells"
if {$worst ne ""} {
  note [format "worst hold slack %.1f ps" $worst]
}
finish
