# ============================================================================
# check_b0_slew.tcl : B0 data-net transition at one corner
# ============================================================================
# Usage: CHECK_DB=rnc_b0/final/6_final.odb CHECK_SPEF=rnc_b0/final/6_final.spef
#        CHECK_CORNER=slow|fast CHECK_OUT=build/checks_b0
#        openroad -no_init -exit check_b0_slew.tcl
# It fails on the A0 database of run R09, whose data nets slew up to 113.6
# ps at SS.

set_thread_count 4
set root [file dirname [file dirname [file normalize [info script]]]]

# B0 rule for data nets. The frozen clock tree keeps the A0 limit.
set data_limit  80.0
set clock_limit 120.0

set failures 0
set items    0
proc item {name figure limit ok {detail ""}} {
  incr ::items
  if {$figure eq ""} {
    set figure "none"
    set ok 0
  }
  set line [format "%-4s  %-22s %10s  %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit $detail]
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
foreach variable {CHECK_OUT CHECK_CORNER} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  $variable is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
file mkdir $out
set report [open [file join $out b0_slew_$corner.rpt] w]

set sdc $root/constraints/rnc_b0_func.sdc
set bad {}
if {$corner ni {slow fast}} {
  lappend bad "corner $corner is neither slow nor fast"
}
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  lappend bad "CHECK_DB names no file"
}
if {![info exists ::env(CHECK_SPEF)] || ![file isfile $::env(CHECK_SPEF)]} {
  lappend bad "CHECK_SPEF names no file"
}
if {![info exists ::env(FLOW_HOME)]} {
  lappend bad "FLOW_HOME is not set"
}
if {[llength $bad]} {
  item inputs "" "" 0 [join $bad ", "]
  finish
}
puts $report "corner $corner, database $::env(CHECK_DB), parasitics $::env(CHECK_SPEF)"

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x21} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# Transition is a property of the net, not of the mode, so scan enable is
# left free and its buffer tree is measured too.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Transition by net
# ----------------------------------------------------------------------------
# A port's slew_max property gives its falling slew alone (miss_addr[1]
# of B0 on R14: 78.2 ps, against 89.2 ps rising), so both edges are read.
proc pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return [expr {$rise eq "" ? $fall : $rise}]
  }
  return [expr {max($rise, $fall)}]
}

proc worst_slew {net} {
  set worst ""
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if {$pin eq "NULL"} continue
    set slew [pin_slew $pin]
    if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
      set worst $slew
    }
  }
  return $worst
}

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

set data_nets 0
set unmeasured 0
set over {}
set worst ""
set worst_net ""
set clock_worst ""
foreach net [get_nets *] {
  set name [[sta::sta_to_db_net $net] getName]
  set slew [worst_slew $net]
  if {[dict exists $clock_nets $name]} {
    if {$slew ne "" && ($clock_worst eq "" || $slew > $clock_worst)} {
      set clock_worst $slew
    }
    continue
  }
  if {$slew eq ""} {
    incr unmeasured
    continue
  }
  incr data_nets
  if {$worst eq "" || $slew > $worst} {
    set worst $slew
    set worst_net $name
  }
  if {$slew > $data_limit} {
    lappend over [format "%-70s %6.1f" $name $slew]
  }
}

set list [open [file join $out b0_slew_$corner.txt] w]
puts -nonewline $list [join $over \n]
close $list

set figure [expr {$worst eq "" ? "" : [format "%.1f ps" $worst]}]
item data_slew/$corner $figure "<= $data_limit ps" \
  [expr {$data_nets > 0 && $worst ne "" && $worst <= $data_limit}] \
  "[llength $over] of $data_nets data nets over, worst $worst_net"
set figure [expr {$clock_worst eq "" ? "" : [format "%.1f ps" $clock_worst]}]
item clock_slew/$corner $figure "<= $clock_limit ps" \
  [expr {[dict size $clock_nets] > 0 && $clock_worst ne "" && $clock_worst <= $clock_limit}] \
  "[dict size $clock_nets] clock nets, frozen at A0"
if {$unmeasured} {
  note "$unmeasured nets with no slew at any pin"
}
finish
