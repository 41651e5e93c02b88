# ============================================================================
# trace_clock.tcl : clock paths stage by stage, and sink arrivals
# ============================================================================
# Usage: TRACE_DB=5_1_grt.odb TRACE_CORNER=slow TRACE_PARASITICS=grt
#        [TRACE_SPEF=5_2_route.spef] [TRACE_SINKS="pin pin ..."]
#        TRACE_OUT=dir openroad -no_init -exit trace_clock.tcl
# TRACE_PARASITICS is place (the tree stage's estimate, clock wires at M5),
# grt (the global-route stage's: fitted layer RC on the global routes) or
# spef. The earliest and latest register, every macro and TRACE_SINKS are
# traced from the core_clk port; every sink's arrival goes to sinks.tsv.

set_thread_count 4
set root [file dirname [file dirname [file normalize [info script]]]]

foreach variable {TRACE_DB TRACE_CORNER TRACE_PARASITICS TRACE_OUT FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  $variable is not set"
    exit 1
  }
}
set corner_tags {slow SS fast FF typical TT}
set corner $::env(TRACE_CORNER)
set mode   $::env(TRACE_PARASITICS)
if {![dict exists $corner_tags $corner] || $mode ni {place grt spef}} {
  puts "FAIL  corner $corner or parasitics $mode unknown"
  exit 1
}
file mkdir $::env(TRACE_OUT)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get $corner_tags $corner]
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
# Design and parasitics
# ----------------------------------------------------------------------------
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch $mode {
  place {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    set_routing_layers -signal M2-M7 -clock M4-M7
    if {![grt::have_routes]} {
      puts "FAIL  no global routes in $::env(TRACE_DB)"
      exit 1
    }
    source $root/flow/rc_calibration.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(TRACE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $root/constraints/rnc_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------
proc late {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  return [expr {$value eq "" ? "nan" : $value}]
}
proc slew {name} {
  set value [get_property [get_pins $name] slew_max]
  return [expr {$value eq "" ? "nan" : $value}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]/clk
  }
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"} {
    lappend registers [get_full_name $pin]
  }
}
# Drivers from the port down to a sink, by name
proc chain {sink} {
  set iterm [sta::sta_to_db_pin [get_pins $sink]]
  set names {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} break
    set next ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
        lappend names [$inst getName]
        foreach input {A CLK} {
          if {[$inst findITerm $input] ne "NULL"} {
            set next [$inst findITerm $input]
          }
        }
      }
    }
    if {$next eq ""} break
    set iterm $next
  }
  return [join [lreverse $names] " "]
}

set out [open $::env(TRACE_OUT)/sinks.tsv w]
puts $out "sink\tkind\tarrival_ps\tslew_ps\tpath"
set arrivals {}
set sum 0.0
foreach name $registers {
  set arrival [late $name]
  if {$arrival eq "nan" || abs($arrival) > 1e6} continue
  lappend arrivals [list $arrival $name]
  set sum [expr {$sum + $arrival}]
  puts $out "$name\tregister\t[format %.2f $arrival]\t[format %.2f [slew $name]]\t[chain $name]"
}
foreach name $macros {
  puts $out "$name\tmacro\t[format %.2f [late $name]]\t[format %.2f [slew $name]]\t[chain $name]"
}
close $out
set mean [expr {$sum / [llength $arrivals]}]
set arrivals [lsort -real -index 0 $arrivals]

# ----------------------------------------------------------------------------
# Paths from the port
# ----------------------------------------------------------------------------
# Input pin of the cell that drives an iterm's net, or "" at the port
proc upstream {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} {
    return [list "" $net]
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      foreach input {A CLK} {
        set in [$inst findITerm $input]
        if {$in ne "NULL"} {
          return [list $in $net]
        }
      }
    }
  }
  return [list "" $net]
}

proc net_span {net} {
  set box [$net getTermBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
}

proc trace {out sink} {
  set iterm [sta::sta_to_db_pin [get_pins $sink]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    puts $out "sink $sink: no database pin"
    return
  }
  set stages {}
  for {set depth 0} {$depth < 40} {incr depth} {
    lassign [upstream $iterm] driver_in net
    set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend stages [list $load [late $load] [slew $load] [$net getName] \
      [llength [$net getITerms]] [net_span $net]]
    if {$driver_in eq ""} break
    set iterm $driver_in
  }
  puts $out "sink $sink"
  puts $out [format "  %-64s %9s %8s %8s %5s %7s  %s" pin arrival stage slew loads span net]
  set previous 0.0
  foreach stage [lreverse $stages] {
    lassign $stage load arrival slew net loads span
    set step [expr {$arrival eq "nan" ? "nan" : $arrival - $previous}]
    puts $out [format "  %-64s %9.1f %8.1f %8.1f %5d %7.1f  %s" \
      $load $arrival $step $slew $loads $span $net]
    if {$arrival ne "nan"} {
      set previous $arrival
    }
  }
  puts $out ""
}

set out [open $::env(TRACE_OUT)/paths.txt w]
puts $out "database $::env(TRACE_DB), corner $corner, parasitics $mode"
puts $out [format "registers %d, mean %.1f ps, earliest %.1f ps %s, latest %.1f ps %s, skew %.1f ps" \
  [llength $arrivals] $mean {*}[lindex $arrivals 0] {*}[lindex $arrivals end] \
  [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
foreach name $macros {
  puts $out [format "macro %-50s %+7.1f ps" $name [expr {[late $name] - $mean}]]
}
puts $out ""
set sinks [list [lindex $arrivals 0 1] [lindex $arrivals end 1]]
if {[info exists ::env(TRACE_SINKS)]} {
  lappend sinks {*}$::env(TRACE_SINKS)
}
foreach sink [concat $sinks $macros] {
  trace $out $sink
}
close $out
puts "trace: [llength $arrivals] registers, mean [format %.1f $mean] ps, written to $::env(TRACE_OUT)"
