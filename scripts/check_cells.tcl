# ============================================================================
# check_cells.tcl : utilization, outline, Vt mix and hold-buffer area
# ============================================================================
# Usage: CHECK_SYNTH_DB=1_synth.odb CHECK_FLOORPLAN_DB=2_1_floorplan.odb
#        CHECK_DB=6_final.odb CHECK_OUT=build/checks
#        openroad -no_init -exit check_cells.tcl

set failures 0
set items    0
proc item {name figure limit ok {detail ""}} {
  incr ::items
  if {$figure eq ""} {
    set figure "none"
    set ok 0
  }
  set line [format "%-4s  %-24s %16s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit $detail]
  puts $line
  puts $::report $line
  if {!$ok} {
    incr ::failures
  }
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

if {![info exists ::env(CHECK_OUT)]} {
  puts "FAIL  CHECK_OUT is not set"
  exit 1
}
file mkdir $::env(CHECK_OUT)
set report [open [file join $::env(CHECK_OUT) cells.rpt] w]

set missing 0
foreach variable {CHECK_SYNTH_DB CHECK_FLOORPLAN_DB CHECK_DB} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    item inputs/$variable "" "a database" 0 "not set or names no file"
    incr missing
  } else {
    puts $report "input $variable $::env($variable)"
  }
}
if {$missing} {
  finish
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Taps, fillers and decaps carry no logic and stay out of every share
proc physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return 1
  }
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc standard_cell {master} {
  return [expr {![$master isBlock] && [string match CORE* [$master getType]] && ![physical_only $master]}]
}

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
set synth [load_block $::env(CHECK_SYNTH_DB)]
set dbu   [$synth getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cells  0
set macros 0
foreach inst [$synth getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
    incr macros
  } elseif {[standard_cell $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
    incr cells
  }
}

set floorplan [load_block $::env(CHECK_FLOORPLAN_DB)]
set core [$floorplan getCoreArea]
set floorplan_dbu [$floorplan getDbUnitsPerMicron]
set core_width  [expr {double([$core dx]) / $floorplan_dbu}]
set core_height [expr {double([$core dy]) / $floorplan_dbu}]

set utilization ""
if {$cells > 0 && $macros == 21 && $core_width > 0 && $core_height > 0} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
}
item utilization [figure $utilization "%.2f %%"] "52 +- 1 %" \
  [expr {$utilization ne "" && abs($utilization - 52.0) <= 1.0}] \
  [format "%d cells %.1f um2, %d macros %.1f um2, core %.2f x %.2f um" \
    $cells $cell_area $macros $macro_area $core_width $core_height]

# The outline is wide east to west, so the ratio is width over height
set aspect ""
if {$core_width > 0 && $core_height > 0} {
  set aspect [expr {$core_width / $core_height}]
}
item aspect [figure $aspect "%.3f:1"] "1.3 +- 0.02 :1" \
  [expr {$aspect ne "" && abs($aspect - 1.3) <= 0.02}] "core width over height"

# ----------------------------------------------------------------------------
# Vt mix and hold buffers
# ----------------------------------------------------------------------------
set block [load_block $::env(CHECK_DB)]
set dbu   [$block getDbUnitsPerMicron]
set flavors    {L 0 R 0 SL 0 other 0}
set cells      0
set cell_area  0.0
set hold_area  0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![standard_cell $master]} continue
  set name [$master getName]
  set area [area_um2 $master $dbu]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor

  # Delay cells from hold repair, and buffers that the repair names hold*
  if {[string match HB* $name] || [string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

set slvt_share ""
set hold_share ""
if {$cells > 0} {
  set slvt_share [expr {100.0 * [dict get $flavors SL] / $cells}]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
}
item slvt_share [figure $slvt_share "%.2f %%"] "<= 32 %" \
  [expr {$slvt_share ne "" && $slvt_share <= 32.0}] \
  "[dict get $flavors SL] SL of $cells cells (L [dict get $flavors L], R [dict get $flavors R], other [dict get $flavors other])"
item hold_buffer_area [figure $hold_share "%.2f %%"] "< 10 %" \
  [expr {$hold_share ne "" && $hold_share < 10.0}] \
  [format "%d cells %.1f um2 of %.1f um2" $hold_cells $hold_area $cell_area]

finish
