# ============================================================================
# clock_balance.tcl : leaf drivers moved between taps toward the mean
# ============================================================================

# Used by the clock-tree stage. A unit is one leaf driver of
# core_clk: a clock gate, a leaf buffer of the tree, or a macro's own clock
# buffer. Its input can be moved to the output of another ungated tree
# buffer (a tap). Each round measures the mean late arrival at each unit's
# sinks, and moves every unit that lies more than the tolerance after the
# register mean, as first measured, to the tap that brings it nearest, within
# reach. The mean stays fixed and only late units move, because every move
# loads a tap and delays its other sinks. The unit's delay from its tap is
# taken as measured, plus per_um for each um that the new tap lies farther
# away. A tap takes no more loads once it drives max_fanout pins.

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc instance_point {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Mean late arrival at the register clock pins, in ps. The 38 cfg_clk
# registers move it by under 1 ps.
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

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Taps and units
# ----------------------------------------------------------------------------
# True for a tree buffer with only buffers between it and the core_clk port
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set inst [driver_of $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Ungated tree buffers of core_clk: {instance arrival x y}
proc tap_points {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm Y] getNet] eq "NULL"} continue
    if {![ungated $inst]} continue
    lappend taps [list $inst [pin_arrival $name/Y] {*}[instance_point $inst]]
  }
  return $taps
}

# Leaf drivers of core_clk: {instance input_pin sink_pins}. A tree buffer is
# a leaf when it drives no buffer. Gates and macro buffers are always leaves.
# Kinds: gate, leaf (tree buffer) and macro (a macro's own buffer).
proc clock_units {kinds} {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match ICG* $master]} {
      set kind gate
      set input CLK
      set output GCLK
    } elseif {[string match BUF* $master] && [string match clkbuf* $name]} {
      set kind leaf
      set input A
      set output Y
    } elseif {[string match BUF* $master] && [string match macro_clock_buffer* $name]} {
      set kind macro
      set input A
      set output Y
    } else {
      continue
    }
    if {$kind ni $kinds} continue
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set leaf 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [[$pin getInst] getMaster]
      if {[string match BUF* [$load getName]] || [string match ICG* [$load getName]]} {
        set leaf 0
        break
      }
      if {[$load isBlock] || [string match SDFH* [$load getName]]} {
        lappend sinks "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
    }
    if {!$leaf || [llength $sinks] == 0} continue
    if {$input eq "A" && ![ungated $inst]} continue
    if {$input eq "CLK" && ![ungated [driver_of [[$inst findITerm CLK] getNet]]]} continue
    lappend units [list $inst $input $sinks]
  }
  return $units
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------
proc balance_clock {units rounds tolerance reach per_um max_fanout} {
  estimate_parasitics -placement
  set target [register_mean]
  set moved 0
  for {set round 0} {$round < $rounds} {incr round} {
    set taps [tap_points]
    set round_moved 0
    foreach unit $units {
      lassign $unit inst input sinks
      set sum 0.0
      foreach sink $sinks {
        set sum [expr {$sum + [pin_arrival $sink]}]
      }
      set arrival [expr {$sum / [llength $sinks]}]
      set off [expr {$arrival - $target}]
      if {$off <= $tolerance} continue

      set tap_now [driver_of [[$inst findITerm $input] getNet]]
      lassign [instance_point $inst] x y
      lassign [instance_point $tap_now] now_x now_y
      set distance_now [expr {abs($now_x - $x) + abs($now_y - $y)}]
      set delay [expr {$arrival - [pin_arrival [$tap_now getName]/Y]}]

      set best ""
      set best_error $off
      foreach tap $taps {
        lassign $tap tap_inst tap_arrival tap_x tap_y
        if {$tap_inst eq $inst || $tap_inst eq $tap_now} continue
        if {[llength [[[$tap_inst findITerm Y] getNet] getITerms]] > $max_fanout} continue
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $reach} continue
        set predicted [expr {$tap_arrival + $delay + $per_um * ($distance - $distance_now)}]
        set error [expr {abs($predicted - $target)}]
        if {$error < $best_error - 5.0} {
          set best $tap_inst
          set best_error $error
        }
      }
      if {$best eq ""} continue
      set pin [$inst findITerm $input]
      $pin disconnect
      $pin connect [[$best findITerm Y] getNet]
      incr round_moved
    }
    incr moved $round_moved
    estimate_parasitics -placement
    puts [format "clock balance round %d: target %.1f ps, register mean now %.1f ps, %d units moved" \
      $round $target [register_mean] $round_moved]
    if {$round_moved == 0} break
  }
  return $moved
}

# Writes each macro's late arrival against the register mean
proc report_macros {file} {
  set target [register_mean]
  set out [open $file w]
  puts $out [format "register_mean_ps %.1f" $target]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [pin_arrival [$inst getName]/clk]
    puts $out [format "%-60s %8.1f ps %+7.1f ps" [$inst getName] $arrival [expr {$arrival - $target}]]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Delay of early units
# ----------------------------------------------------------------------------
# Early units get a chain of delay buffers at their clock input, one for
# each stage_ps of the shortfall. A chain delays the launch of every path
# from the unit's registers, so it is cut to what the worst setup slack of
# those paths leaves with margin_ps kept, and a unit on critical launches
# (the line register) gets none.
proc launch_slack {sinks} {
  set pins {}
  foreach sink $sinks {
    lappend pins {*}[get_pins $sink]
  }
  set path [lindex [find_timing_paths -from $pins -path_delay max \
    -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc delay_early_units {units early master stage_ps max_stages margin_ps {prefix clock_delay}} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $master]
  set target [register_mean]
  set added  0
  set held   0
  set index  0
  foreach unit $units {
    lassign $unit inst input sinks
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [pin_arrival $sink]}]
    }
    set off [expr {$sum / [llength $sinks] - $target}]
    if {$off >= -$early} continue
    set stages [expr {min($max_stages, int(round(-$off / $stage_ps)))}]
    set room   [expr {int(floor(([launch_slack $sinks] - $margin_ps) / $stage_ps))}]
    if {$room < $stages} {
      incr held
      set stages [expr {max(0, $room)}]
    }
    if {$stages < 1} continue

    set pin [$inst findITerm $input]
    set net [$pin getNet]
    set location [$inst getLocation]
    $pin disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set delay [odb::dbInst_create $block $buffer ${prefix}_$index]
      set out   [odb::dbNet_create $block ${prefix}_${index}_net]
      $out setSigType CLOCK
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $out
      $delay setLocation {*}$location
      $delay setPlacementStatus PLACED
      set net $out
      incr index
      incr added
    }
    $pin connect $net
  }
  puts "clock delay buffers: $added, units cut short by launch slack: $held"
  return $added
}

# ----------------------------------------------------------------------------
# Long macro branches
# ----------------------------------------------------------------------------
# A macro branch with a delay chain has its first delay cell moved to the
# midpoint between its tap and itself when the tap lies more than limit_um
# away, so that no wire of the branch is longer than about half its reach.
# Run R10 had a 148 um branch slewing 142 ps at SS. The macro buffer stays
# at the macro pin: moved, it drives half the branch and made four macros
# 10 to 25 ps later (estimate on the R09 placement).
proc shorten_macro_branches {limit_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer* [$inst getName]]} continue
    set first $inst
    set tap [driver_of [[$first findITerm A] getNet]]
    while {[string match macro_clock_delay* [$tap getName]]} {
      set first $tap
      set tap [driver_of [[$first findITerm A] getNet]]
    }
    if {$first eq $inst} continue
    lassign [instance_point $first] x y
    lassign [instance_point $tap] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance <= $limit_um} continue
    $first setLocation [expr {round(($x + $tap_x) / 2.0 * $dbu)}] [expr {round(($y + $tap_y) / 2.0 * $dbu)}]
    $first setPlacementStatus PLACED
    puts [format "macro branch %s: %.1f um from %s, %s moved to the midpoint" \
      [$inst getName] $distance [$tap getName] [$first getName]]
    incr moved
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Branch sinks
# ----------------------------------------------------------------------------
# A register whose clock pin hangs on a net that also drives tree buffers
# moves to the output net of the nearest of those buffers, so that every
# register sits below a leaf buffer, as its neighbours do. Run R13 had one
# such register 17 ps before any other sink, which set the skew at SS.
proc move_branch_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [string match clkbuf* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[string match SDFH* $master]} {
        lappend registers $iterm
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    foreach iterm $registers {
      lassign [instance_point [$iterm getInst]] x y
      set best ""
      set best_distance 1e9
      foreach buffer $buffers {
        lassign [instance_point $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
      puts [format "branch sink %s on %s: to %s (%.1f um)" [[$iterm getInst] getName] \
        [$net getName] [[[$best findITerm Y] getNet] getName] $best_distance]
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Tree slew
# ----------------------------------------------------------------------------
# Both edges, since slew_max gives one of them on some pins
proc tree_pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return [expr {$rise eq "" ? $fall : $rise}]
  }
  return [expr {max($rise, $fall)}]
}

# Input pins on clock nets over limit_ps: {net {iterm slew} ...}
proc tree_slew_over {limit_ps} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [tree_pin_slew [get_pins $name]]
      if {$slew eq "" || $slew <= $limit_ps} continue
      dict lappend over $net [list $iterm $slew]
    }
  }
  return $over
}

# Next drive strength of a clock driver, or "" at the largest
proc stronger_clock_master {name} {
  set steps {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
             ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  set index [lsearch -exact $steps $name]
  if {$index < 0 || $index == 3 || $index == [llength $steps] - 1} {
    return ""
  }
  set next [[ord::get_db] findMaster [lindex $steps [expr {$index + 1}]]]
  return [expr {$next eq "NULL" ? "" : $next}]
}

# Each net with pins over limit_ps gets, per group of over pins within
# 40 um of each other, its driver one size up when the group lies within
# reach_um of it, and otherwise a clone of its driver halfway between the
# driver and the group, fed from the driver's own input net. A clone keeps
# the stage count of every sink, where a repeater in series made its sinks
# one stage late: in run R15 the 25 repeaters set a register spread of
# 106 ps once routed, those behind three of them arriving 72 ps after those
# behind none. Only a driver that is neither a buffer nor a clock gate
# gets a repeater (BUFx12 for several pins, BUFx8 for one, in SLVT).
# Returns the count of edits.
proc clone_clock_driver {driver name net members x y} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [$driver getMaster]
  set clone  [odb::dbInst_create $block $master $name]
  foreach pin {A CLK ENA SE} {
    set original [$driver findITerm $pin]
    if {$original eq "NULL"} continue
    [$clone findITerm $pin] connect [$original getNet]
  }
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach pin {Y GCLK} {
    if {[$clone findITerm $pin] ne "NULL"} {
      [$clone findITerm $pin] connect $out
    }
  }
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $out
  }
  $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $clone setPlacementStatus PLACED
  return $clone
}

# A port net over the limit gets one BUFx16f (SLVT) at the port, which
# takes over every load of the net. Every sink of the clock gains the same
# stage. In run R17 the clones of the first tree buffer hung on the
# core_clk port net up to 94 um from the port, and the farthest slewed 80.4
# ps at SS behind the port's BUFx8 driving cell.
proc insert_root_buffer {port net name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set box    [[lindex [$port getBPins] 0] getBBox]
  set core   [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  set out  [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  set loads [$net getITerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts [format "tree slew: %s (BUFx16f_ASAP7_75t_SL) at the port %s, for %d pins of %s" \
    $name [$port getName] [llength $loads] [$net getName]]
}

proc repair_tree_slew {limit_ps reach_um prefix} {
  global tree_repeaters
  if {![info exists tree_repeaters]} {
    set tree_repeaters 0
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set edits 0
  dict for {net pins} [tree_slew_over $limit_ps] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port $bterm
        }
      }
      if {$port eq ""} {
        puts "tree slew: [$net getName] has no driver, left"
        continue
      }
      insert_root_buffer $port $net ${prefix}_root_$tree_repeaters
      incr tree_repeaters
      incr edits
      continue
    }
    lassign [instance_point $driver] driver_x driver_y
    # Groups of over pins: {x y {iterms}}
    set groups {}
    foreach entry [lsort -real -decreasing -index 1 $pins] {
      lassign $entry iterm slew
      lassign [instance_point [$iterm getInst]] x y
      set joined 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] group_x group_y members
        if {abs($group_x - $x) + abs($group_y - $y) > 40.0} continue
        lappend members $iterm
        lset groups $i [list $group_x $group_y $members]
        set joined 1
        break
      }
      if {!$joined} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    set driver_master [[$driver getMaster] getName]
    set cloneable [expr {[string match BUF* $driver_master] || [string match ICG* $driver_master]}]
    foreach group $groups {
      lassign $group x y members
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $reach_um} {
        set master [stronger_clock_master $driver_master]
        if {$master ne ""} {
          puts [format "tree slew: %s %s -> %s (%d pins over on %s)" [$driver getName] \
            $driver_master [$master getName] [llength $members] [$net getName]]
          $driver swapMaster $master
          incr edits
          break
        }
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $members {
        lassign [instance_point [$iterm getInst]] mx my
        set sum_x [expr {$sum_x + $mx}]
        set sum_y [expr {$sum_y + $my}]
      }
      set rx [expr {($sum_x / [llength $members] + $driver_x) / 2.0}]
      set ry [expr {($sum_y / [llength $members] + $driver_y) / 2.0}]
      set name ${prefix}_$tree_repeaters
      if {$cloneable} {
        clone_clock_driver $driver $name $net $members $rx $ry
        puts [format "tree slew: %s (clone of %s, %s) at (%.1f, %.1f) um, %.1f um from it, for %d pins of %s" \
          $name [$driver getName] $driver_master $rx $ry $distance [llength $members] [$net getName]]
        incr tree_repeaters
        incr edits
        continue
      }
      set master [expr {[llength $members] > 1 ? "BUFx12_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set out  [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $out
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $out
      }
      $cell setLocation [expr {round($rx * $dbu)}] [expr {round($ry * $dbu)}]
      $cell setPlacementStatus PLACED
      puts [format "tree slew: %s (%s) at (%.1f, %.1f) um on %s, %.1f um from %s, for %d pins" \
        $name $master $rx $ry [$net getName] $distance [$driver getName] [llength $members]]
      incr tree_repeaters
      incr edits
    }
  }
  return $edits
}

# ----------------------------------------------------------------------------
# Tree builder's delay buffers
# ----------------------------------------------------------------------------
# Clock pins of registers and macros below an instance's output
proc sinks_below {inst} {
  set sinks {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach pin {Y GCLK} {
        set output [$cell findITerm $pin]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[string match BUF* $master] || [string match ICG* $master]} {
            lappend next $load
          } else {
            lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set arrival [pin_arrival $name]
    if {$arrival eq "" || $arrival > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# The tree builder balances the register tree against the gated tree with
# delay buffers, on its own delay model and before the slew repair. A delay
# buffer whose sinks arrive later than the other registers by more than
# half its own stage delay is taken out. Returns the count removed.
proc bypass_delay_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set below [sinks_below $inst]
    set below_mean [mean_arrival $below]
    set all_mean [register_mean]
    set count [llength $below]
    set stage [expr {[pin_arrival [$inst getName]/Y] - [pin_arrival [$inst getName]/A]}]
    # Mean of the registers not below the buffer
    set total [llength [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]]
    set other_mean [expr {($all_mean * $total - $below_mean * $count) / max(1, $total - $count)}]
    set excess [expr {$below_mean - $other_mean}]
    puts [format "delay buffer %s: %d sinks below at %.1f ps, the others at %.1f ps, stage %.1f ps" \
      [$inst getName] $count $below_mean $other_mean $stage]
    if {$excess <= $stage / 2.0} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Input pins on a net
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Slew repeaters and clones left with no load once their branch moved to
# another tap
proc remove_idle_repeaters {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*slew_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    set net [$output getNet]
    if {$net ne "NULL" && [load_count $net] > 0} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Late macros
# ----------------------------------------------------------------------------
# A macro more than tolerance_ps after the register mean, which the balance
# within reach could not mend, moves with its chain (delay cells and slew
# repeaters) to the nearest tap that is its offset plus 5 ps, and at most
# window_ps more, earlier than its present tap, or else to the latest tap
# before that, through a BUFx8 (SLVT) halfway when the tap lies over 60 um
# away. The caller then delays it to the mean as an early macro.
# Run R12's bank 0 data branches went from +28 ps to within 12 ps so, once
# routed (clock ECO of R13 and R14).
proc retap_late_macros {tolerance_ps window_ps} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set target [register_mean]
  set taps   [tap_points]
  set moved  0
  foreach unit [clock_units macro] {
    lassign $unit inst input sinks
    set offset [expr {[pin_arrival [lindex $sinks 0]] - $target}]
    if {$offset <= $tolerance_ps} continue
    set head $inst
    set tap_now [driver_of [[$head findITerm A] getNet]]
    while {([string match macro_clock_delay* [$tap_now getName]] || [string match clkbuf_*slew_* [$tap_now getName]])
           && [load_count [[$tap_now findITerm Y] getNet]] == 1} {
      set head $tap_now
      set tap_now [driver_of [[$head findITerm A] getNet]]
    }
    set limit [expr {[pin_arrival [$tap_now getName]/Y] - $offset - 5.0}]
    lassign [instance_point $head] x y

    # Without the window, R17's first tree took stack level 0 from +50 ps
    # to a tap 173 ps earlier, and three delay cells left it at -80 ps.
    set best ""
    set best_distance 1e9
    set latest ""
    foreach tap $taps {
      lassign $tap tap_inst tap_arrival tap_x tap_y
      if {$tap_arrival > $limit} continue
      if {$latest eq "" || $tap_arrival > [lindex $latest 1]} {
        set latest $tap
      }
      if {$tap_arrival < $limit - $window_ps} continue
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    if {$best eq "" && $latest ne ""} {
      set best $latest
      lassign $best tap_inst tap_arrival tap_x tap_y
      set best_distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    }
    if {$best eq ""} {
      puts [format "late macro %s %+.1f ps: no tap before %.1f ps" [lindex $sinks 0] $offset $limit]
      continue
    }
    lassign $best tap_inst tap_arrival tap_x tap_y
    set pin [$head findITerm A]
    $pin disconnect
    set net [[$tap_inst findITerm Y] getNet]
    set via direct
    if {$best_distance > 60.0} {
      set name clkbuf_late_slew_$moved
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] $name]
      set out  [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $out
      $cell setLocation [expr {round(($x + $tap_x) / 2.0 * $dbu)}] [expr {round(($y + $tap_y) / 2.0 * $dbu)}]
      $cell setPlacementStatus PLACED
      set net $out
      set via $name
    }
    $pin connect $net
    puts [format "late macro %s %+.1f ps: %s (%.1f ps) to %s (%.1f ps, %.1f um), %s" \
      [lindex $sinks 0] $offset [$tap_now getName] [pin_arrival [$tap_now getName]/Y] \
      [$tap_inst getName] $tap_arrival $best_distance $via]
    incr moved
  }
  return $moved
}
