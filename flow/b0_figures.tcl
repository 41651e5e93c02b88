# ============================================================================
# b0_figures.tcl : B0 timing and data-net transition figures
# ============================================================================

# The B0 rule for data nets. The frozen clock tree keeps the A0 limit.
set b0_data_slew_ps 80.0

proc b0_worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}

# Worst slew of both edges
# A port's slew_max property gives its falling slew alone (miss_addr[1]
# of B0 on R14: 78.2 ps, against 89.2 ps rising), so both edges are read.
proc b0_pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return [expr {$rise eq "" ? $fall : $rise}]
  }
  return [expr {max($rise, $fall)}]
}

# Worst slew over both corners at the pins of one net, and its pin
proc b0_net_slew {net} {
  set worst ""
  set worst_pin ""
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if {$pin eq "NULL"} continue
    set slew [b0_pin_slew $pin]
    if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Every net outside the clock network: count, the nets over the limit,
# and the worst slew with its pin
proc b0_data_slews {} {
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set nets  0
  set over  {}
  set worst 0.0
  set worst_pin none
  foreach net [get_nets *] {
    if {[dict exists $clock_nets [[sta::sta_to_db_net $net] getName]]} continue
    incr nets
    lassign [b0_net_slew $net] slew pin
    if {$slew eq ""} continue
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$slew > $::b0_data_slew_ps} {
      lappend over $net
    }
  }
  return [list $nets $over [format %.1f $worst] $worst_pin]
}

proc b0_figures {} {
  lassign [b0_data_slews] nets over worst pin
  return [dict create \
    setup_slow_ps      [b0_worst_slack max slow] \
    setup_tns_slow_ps  [format %.1f [sta::total_negative_slack -scene slow -max]] \
    hold_fast_ps       [b0_worst_slack min fast] \
    hold_slow_ps       [b0_worst_slack min slow] \
    data_nets          $nets \
    data_slew_nets     [llength $over] \
    worst_data_slew_ps $worst \
    worst_data_pin     $pin]
}

proc b0_write_figures {file before after} {
  set out [open $file w]
  puts $out [format "%-20s %12s %12s" figure before after]
  dict for {name value} $before {
    puts $out [format "%-20s %12s %12s" $name $value [dict get $after $name]]
  }
  close $out
}
