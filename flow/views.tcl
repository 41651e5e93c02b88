# ============================================================================
# views.tcl : hand-off views of the final database
# ============================================================================

set stage_input $::env(BUILD_ROOT)/final/6_final.odb
set corner      $::env(VIEW_CORNER)
set views       $::env(BUILD_ROOT)/views
file mkdir $views

set_thread_count 8
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------
# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner's Liberty is written in a session of its own.
set libraries [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  fast    $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $stage_input

# The clock ports' driving cell would be counted into every arc of the
# model (25 ps), and a later set_input_transition does not override a
# driving cell in the timer. The SDC is therefore read with its driving
# cells on the clock ports left out, and those ports get an ideal edge.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  foreach port [lindex $args end] {
    if {[get_full_name $port] in {core_clk cfg_clk}} {
      return
    }
  }
  sdc_set_driving_cell {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_input_transition 0 [get_ports {core_clk cfg_clk}]
read_spef $::env(BUILD_ROOT)/final/6_final.spef

write_timing_model -library_name rnc_$corner $views/rnc_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rnc.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/rnc.v
  file copy -force $::env(BUILD_ROOT)/final/6_final.spef $views/rnc.spef
  file copy -force $::env(BUILD_ROOT)/final/6_final.gds  $views/rnc.gds

  # SDC of each mode, and the files that they read
  set sdc_files [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)]
  if {[info exists ::env(VIEW_SDC_SOURCES)]} {
    lappend sdc_files {*}$::env(VIEW_SDC_SOURCES)
  }
  foreach sdc $sdc_files {
    file copy -force $sdc $views/[file tail $sdc]
  }

  # Pin order: port, direction, edge, layer and centre in um
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set out [open $views/rnc_pins.csv w]
  puts $out "port,direction,edge,layer,x_um,y_um"
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [expr {$x <= [$die xMin] + 500 ? "west" : $x >= [$die xMax] - 500 ? "east" : $y <= [$die yMin] + 500 ? "south" : $y >= [$die yMax] - 500 ? "north" : "top"}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      puts $out [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        $edge $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  close $out
}
