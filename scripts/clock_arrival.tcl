# ============================================================================
# clock_arrival.tcl : clock arrival, place and depth of every sink
# ============================================================================
# Usage: CHECK_DB=6_final.odb CHECK_CORNER=slow [CHECK_SPEF=6_final.spef]
#        CHECK_OUT=arrival_slow.tsv openroad -no_init -exit clock_arrival.tcl
# Without CHECK_SPEF the parasitics are estimated from placement.

set_thread_count 4
set root [file dirname [file dirname [file normalize [info script]]]]

foreach variable {CHECK_DB CHECK_CORNER CHECK_OUT FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  $variable is not set"
    exit 1
  }
}
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $::env(CHECK_CORNER)]} {
  puts "FAIL  corner $::env(CHECK_CORNER) is none of [dict keys $corner_tags]"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get $corner_tags $::env(CHECK_CORNER)]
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
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics extracted
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

set ::clock_tree_built 1
read_sdc $root/constraints/rnc_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree depth
# ----------------------------------------------------------------------------
# Cells between the clock port and a sink: buffers and inverters count as
# levels, a clock gate is counted apart.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && $pin ne ""} {
      return $pin
    }
  }
  return ""
}

# {levels gates leaf_driver} of a net, memoized
proc net_depth {net} {
  set name [$net getName]
  if {[info exists ::depth($name)]} {
    return $::depth($name)
  }
  set result {0 0 port}
  if {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    set input  [expr {$driver eq "" ? "" : [clock_input $driver]}]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      set result {-1 0 none}
    } else {
      lassign [net_depth [$input getNet]] levels gates
      if {[string match ICG* [[$driver getMaster] getName]]} {
        incr gates
      } else {
        incr levels
      }
      set result [list $levels $gates [$driver getName]]
    }
  }
  set ::depth($name) $result
  return $result
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set out [open $::env(CHECK_OUT) w]
puts $out "# clock_arrival.tcl, corner $::env(CHECK_CORNER), parasitics $parasitics, database $::env(CHECK_DB)"
puts $out [join {sink clock kind x_um y_um late_ps early_ps levels gates leaf leaf_x_um leaf_y_um} \t]
set sinks [concat [all_registers -edge_triggered -clock_pins] \
  [get_pins -of_objects [get_cells -filter "is_memory"] -filter "name == clk"]]
set count 0
foreach pin [lsort -unique $sinks] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set late   [get_property $pin arrival_max_rise]
  set early  [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || $late eq "" || abs($late) > 1e6} {
    puts "FAIL  $name has no single clock arrival"
    exit 1
  }
  set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set kind  [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  set box   [$iterm getBBox]
  lassign [net_depth [$iterm getNet]] levels gates leaf
  set leaf_x ""
  set leaf_y ""
  set leaf_inst [$block findInst $leaf]
  if {$leaf_inst ne "NULL" && $leaf_inst ne ""} {
    set leaf_box [$leaf_inst getBBox]
    set leaf_x [format %.1f [expr {([$leaf_box xMin] + [$leaf_box xMax]) / 2.0 / $dbu}]]
    set leaf_y [format %.1f [expr {([$leaf_box yMin] + [$leaf_box yMax]) / 2.0 / $dbu}]]
  }
  puts $out [join [list $name [get_name $clocks] $kind \
    [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    [format %.1f $late] [format %.1f $early] $levels $gates $leaf $leaf_x $leaf_y] \t]
  incr count
}
close $out
puts "clock_arrival: $count sinks written to $::env(CHECK_OUT)"
