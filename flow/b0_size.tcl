# ============================================================================
# b0_size.tcl : B0 drivers grown in place over their wires
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_5_vt.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(BUILD_ROOT)/route
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The swap stage left data nets over 80 ps with their drivers already in
# SLVT (B0 on R17: 7 nets, 80.2 to 88.0 ps). A larger driver needs no new
# route where it grows into empty sites on the side away from its input
# pin and every via of its nets still lands on the new cell's pin of the
# same name, clear of its other pins and obstructions: the kit's buffers
# keep their input pin and the start of their output strip at the same
# place in every size. Such a resize keeps every wire, so the route's own
# extraction still holds. An incremental
# route after resizes held 32 markers to its 64th iteration on R14.
read_spef -corner slow $reports/5_4_markers.spef
read_spef -corner fast $reports/5_4_markers.spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

source $::env(FLOW_DIR)/b0_figures.tcl
set before [b0_figures]
puts "B0 swapped: $before"

proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc worst_hold {} {
  return [expr {min([worst_slack min fast], [worst_slack min slow])}]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# M1 boxes of a net's wire (via enclosures and segments) that overlap a box
proc wire_m1_boxes {net box} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  lassign $box bx0 by0 bx1 by1
  set found {}
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes [$via getBoxes]
        set ux 1e18
        set uy 1e18
        foreach b $boxes {
          set ux [expr {min($ux, [$b xMin])}]
          set uy [expr {min($uy, [$b yMin])}]
        }
        set ox [expr {[$shape xMin] - $ux}]
        set oy [expr {[$shape yMin] - $uy}]
        set rects {}
        foreach b $boxes {
          set layer [$b getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
          lappend rects [list [expr {[$b xMin] + $ox}] [expr {[$b yMin] + $oy}] \
            [expr {[$b xMax] + $ox}] [expr {[$b yMax] + $oy}]]
        }
      } else {
        if {[[$shape getTechLayer] getName] ne "M1"} continue
        set rects [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          lappend found $r
        }
      }
    }
  }
  return $found
}

# A box of the design in the cell's own frame, for a cell box and orientation
proc to_cell_frame {r box orient} {
  lassign $r x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  switch $orient {
    R0   { set l [list [expr {$x0 - $bx0}] [expr {$y0 - $by0}] [expr {$x1 - $bx0}] [expr {$y1 - $by0}]] }
    MX   { set l [list [expr {$x0 - $bx0}] [expr {$by1 - $y1}] [expr {$x1 - $bx0}] [expr {$by1 - $y0}]] }
    MY   { set l [list [expr {$bx1 - $x1}] [expr {$y0 - $by0}] [expr {$bx1 - $x0}] [expr {$y1 - $by0}]] }
    R180 { set l [list [expr {$bx1 - $x1}] [expr {$by1 - $y1}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]] }
    default { error "orientation $orient" }
  }
  return $l
}

proc pin_m1_boxes {master term} {
  set boxes {}
  foreach mpin [[$master findMTerm $term] getMPins] {
    foreach b [$mpin getGeometry] {
      if {[[$b getTechLayer] getName] eq "M1"} {
        lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
  }
  return $boxes
}

# M1 boxes of the master that belong to no pin of the given name
proc foreign_m1_boxes {master term} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq $term} continue
    lappend boxes {*}[pin_m1_boxes $master [$mterm getName]]
  }
  foreach b [$master getObstructions] {
    if {[$b getTechLayer] ne "NULL" && [[$b getTechLayer] getName] eq "M1"} {
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  return $boxes
}

proc overlaps_any {r boxes} {
  lassign $r x0 y0 x1 y1
  foreach b $boxes {
    lassign $b b0 c0 b1 c1
    if {$x0 < $b1 && $x1 > $b0 && $y0 < $c1 && $y1 > $c0} {
      return 1
    }
  }
  return 0
}

# Every M1 box that the cell's nets bring over the cell (via enclosures)
# overlaps the master's pin of the same name and keeps the M1 spacing
# from every other pin and obstruction of the master, with the cell at
# the given box
set m1_spacing [[[ord::get_db_tech] findLayer M1] getSpacing]
proc pins_hold {inst master box} {
  set s $::m1_spacing
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set term  [[$iterm getMTerm] getName]
    set own   [pin_m1_boxes $master $term]
    set other [foreign_m1_boxes $master $term]
    foreach r [wire_m1_boxes $net $box] {
      lassign [to_cell_frame $r $box [$inst getOrient]] x0 y0 x1 y1
      if {![overlaps_any [list $x0 $y0 $x1 $y1] $own]} {
        return 0
      }
      if {[overlaps_any [list [expr {$x0 - $s}] [expr {$y0 - $s}] [expr {$x1 + $s}] [expr {$y1 + $s}]] $other]} {
        return 0
      }
    }
  }
  return 1
}

# The cell box after growth: the side with the input pin stays
proc grown_box {inst master} {
  set bb [$inst getBBox]
  set width [$master getWidth]
  if {[$inst getOrient] in {R0 MX}} {
    return [list [$bb xMin] [$bb yMin] [expr {[$bb xMin] + $width}] [$bb yMax]]
  }
  return [list [expr {[$bb xMax] - $width}] [$bb yMin] [$bb xMax] [$bb yMax]]
}

# Cell extents by row, and the taller cells (macros) on their own
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_cells  {}
set tall_cells {}
foreach inst [$block getInsts] {
  set ob [$inst getBBox]
  set extent [list [$ob xMin] [$ob yMin] [$ob xMax] [$ob yMax] $inst]
  if {[$ob yMax] - [$ob yMin] > $row_height} {
    lappend tall_cells $extent
  } else {
    dict lappend row_cells [$ob yMin] $extent
  }
}

# Growth sites lie in a row and hold no cell or hard blockage. The channel
# blockages of the macro placement are soft density limits for the global
# placer, and cells stand inside them.
proc sites_free {inst box} {
  lassign $box x0 y0 x1 y1
  set in_row 0
  foreach row [$::block getRows] {
    set rb [$row getBBox]
    if {[$rb yMin] == $y0 && [$rb xMin] <= $x0 && [$rb xMax] >= $x1} {
      set in_row 1
    }
  }
  if {!$in_row} {
    return 0
  }
  set near [expr {[dict exists $::row_cells $y0] ? [dict get $::row_cells $y0] : {}}]
  foreach extent [concat $near $::tall_cells] {
    lassign $extent c0 d0 c1 d1 other
    if {$other eq $inst} continue
    if {$c0 < $x1 && $c1 > $x0 && $d0 < $y1 && $d1 > $y0} {
      return 0
    }
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set ob [$blockage getBBox]
    if {[$ob xMin] < $x1 && [$ob xMax] > $x0 && [$ob yMin] < $y1 && [$ob yMax] > $y0} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
proc net_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [[sta::sta_to_db_pin $driver] getInst]
}

# Worst slew of every net on the cell's pins
proc cell_net_slews {inst} {
  set slews {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set slews [$net getName] [lindex [b0_net_slew [get_nets [$net getName]]] 0]
  }
  return $slews
}

set barred [concat $::env(DONT_USE_CELLS) $::env(HOLD_CELLS)]
proc larger_masters {inst} {
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  set area [get_property $cell area]
  set found {}
  set seen  {}
  foreach equiv [get_lib_cells -quiet */*] {
    set name [get_name $equiv]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[get_property $equiv area] <= $area} continue
    if {![sta::equiv_cells $cell $equiv]} continue
    set allowed 1
    foreach pattern $::barred {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    set master [[ord::get_db] findMaster $name]
    if {$allowed && $master ne "NULL"} {
      lappend found [list [get_property $equiv area] $master]
    }
  }
  return [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
}

# ----------------------------------------------------------------------------
# Resize
# ----------------------------------------------------------------------------
# The smallest larger cell that keeps the wires, the placement, hold at
# 1 ps (or its start if lower) and setup at 1 ps, and brings the net to
# 78 ps with its other nets under 80 ps; failing 78 ps, the one with the
# least slew under 80 ps.
set out [open $reports/5_6_size.rpt w]
puts $out [format "before: setup %.1f ps at SS, hold %.1f ps, %d data nets over %.0f ps" \
  [worst_slack max slow] [worst_hold] [dict get $before data_slew_nets] $b0_data_slew_ps]
set hold_floor [expr {min(1.0, [worst_hold])}]
set target 78.0
set resized 0
set moved   0

proc place_master {inst master box} {
  $inst swapMaster $master
  set bb [$inst getBBox]
  set dx [expr {[lindex $box 0] - [$bb xMin]}]
  if {$dx != 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] $y
  }
}

foreach net [lindex [b0_data_slews] 1] {
  set name [get_full_name $net]
  set inst [net_driver $net]
  if {$inst eq ""} {
    puts $out "no single driver: $name"
    continue
  }
  set old_master [$inst getMaster]
  set old_box [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  set old_location [$inst getLocation]
  set start_slew [lindex [b0_net_slew $net] 0]
  # The frame check must accept the cell as it stands
  if {![pins_hold $inst $old_master $old_box]} {
    puts $out [format "%-40s %s: vias outside its own pins, not resized" $name [$inst getName]]
    continue
  }
  set setup [worst_slack max slow]
  set best ""
  set best_slew $start_slew
  foreach master [larger_masters $inst] {
    set box [grown_box $inst $master]
    if {![pins_hold $inst $master $box]} {
      puts [format "%s %s: a via leaves the pin" [$inst getName] [$master getName]]
      continue
    }
    if {![sites_free $inst $box]} {
      puts [format "%s %s: sites taken" [$inst getName] [$master getName]]
      continue
    }
    place_master $inst $master $box
    set slew  [lindex [b0_net_slew $net] 0]
    set fits  [expr {[worst_hold] >= $hold_floor}]
    set setup_after [worst_slack max slow]
    if {$setup_after < $setup && $setup_after < 1.0} {
      set fits 0
    }
    dict for {other other_slew} [cell_net_slews $inst] {
      if {$other ne [[sta::sta_to_db_net $net] getName] && $other_slew > $b0_data_slew_ps} {
        set fits 0
      }
    }
    $inst swapMaster $old_master
    $inst setLocation {*}$old_location
    if {!$fits} continue
    if {$slew <= $target} {
      set best $master
      set best_slew $slew
      break
    }
    if {$slew < $best_slew && $slew <= $b0_data_slew_ps} {
      set best $master
      set best_slew $slew
    }
  }
  if {$best eq ""} {
    puts $out [format "%-40s %s: no larger cell fits, %.1f ps" $name [$inst getName] $start_slew]
    continue
  }
  place_master $inst $best [grown_box $inst $best]
  set nb [$inst getBBox]
  dict lappend row_cells [$nb yMin] [list [$nb xMin] [$nb yMin] [$nb xMax] [$nb yMax] $inst]
  incr resized
  if {[$inst getLocation] ne $old_location} {
    incr moved
  }
  puts $out [format "%-40s %s %s -> %s, %.1f -> %.1f ps" $name [$inst getName] \
    [$old_master getName] [$best getName] $start_slew $best_slew]
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Change count
# ----------------------------------------------------------------------------
# Each resize counts, and each cell placed at a new origin once more, on
# top of the swap stage's total, against the same cap.
set file [open $reports/5_5_vt.rpt]
set counted [regexp -line {^changes: \d+ from the repair, \d+ resized here, (\d+) of (\d+)$} [read $file] - earlier cap]
close $file
if {!$counted} {
  close $out
  error "no change count in $reports/5_5_vt.rpt"
}
set total [expr {$earlier + $resized + $moved}]
puts $out [format "changes: %d from the repair and swaps, %d resized and %d moved here, %d of %d" \
  $earlier $resized $moved $total $cap]
if {$total > $cap} {
  close $out
  error "B0 changes $total exceed the cap of $cap"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set after [b0_figures]
puts $out [format "after: setup %.1f ps at SS, hold %.1f ps, %d data nets over %.0f ps, %d cells resized" \
  [worst_slack max slow] [worst_hold] [dict get $after data_slew_nets] $b0_data_slew_ps $resized]
foreach net [lindex [b0_data_slews] 1] {
  puts $out [format "over: %-50s %.1f ps" [get_full_name $net] [lindex [b0_net_slew $net] 0]]
}
close $out
puts "B0 resized: $after"

write_db $reports/5_6_size.odb
