# ============================================================================
# floorplan.tcl : core outline from synthesized area at 52% utilization
# ============================================================================

set stage_input $::env(BUILD_ROOT)/synth/1_synth.odb
source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Dead buffers
# ----------------------------------------------------------------------------
# The tester's kept carry-tree nets that are constant come out of synthesis
# as about 2,300 buffers fed from one tie cell, with nothing on their
# outputs. They go before the outline is sized (run R07: the tie net had
# 2,380 loads and slewed at 35 ns).
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set dead 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
    if {![unloaded $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr dead
    set found 1
  }
}
puts "Dead buffers and ties removed: $dead"
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Width on the site pitch, height on whole rows, both rounded up
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width  [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set core_height [expr {$core_area / $core_width}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin $::env(CORE_MARGIN)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $::env(MAKE_TRACKS)

write_db $::env(BUILD_ROOT)/floorplan/2_1_floorplan.odb
