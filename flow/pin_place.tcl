# ============================================================================
# pin_place.tcl : ports by edge in bus order
# ============================================================================

set stage_input $::env(BUILD_ROOT)/floorplan/2_2_macros.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Ports by prefix
# ----------------------------------------------------------------------------
# Port names in bus order: prefix groups as listed, bits ascending.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Places the pins evenly from one point to another along an edge, with the
# layers taken in turn so that neighbours on one layer stand two steps apart.
proc place_along {names edge from to layers} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    set position [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list $::die_left  $position] }
      east  { set location [list $::die_right $position] }
      north { set location [list $position $::die_top] }
      south { set location [list $position $::die_bottom] }
    }
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $::dbu}]
    if {$edge in {west east}} {
      set size [list 0.192 $width]
    } else {
      set size [list $width 0.192]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# ----------------------------------------------------------------------------
# Reference heights
# ----------------------------------------------------------------------------
# The west ports keep below the ray store, the east ports stay over the line
# macros, and the north ports sit over the window and register logic.
set store_bottom $die_top
set line_top     $die_bottom
set line_left    $die_right
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_256x256"} {
    if {[$box xMin] < ([$die xMax] / 2)} {
      set store_bottom [expr {double([$box yMin]) / $dbu}]
    } else {
      set line_top  [expr {max($line_top, double([$box yMax]) / $dbu)}]
      set line_left [expr {min($line_left, double([$box xMin]) / $dbu)}]
    }
  }
}

# ----------------------------------------------------------------------------
# Southwest corner: clock and core reset
# ----------------------------------------------------------------------------
place_along {core_clk}   west 3.0 3.0 M4
place_along {core_rst_n} west 6.0 6.0 M4

# ----------------------------------------------------------------------------
# West: result and ray launch
# ----------------------------------------------------------------------------
set west_bottom 10.0
set west_top    [expr {$store_bottom - 4.0}]
set result [ports_of {res_valid res_ready res_data*}]
set launch [ports_of {ray_valid ray_ready ray_slot* ray_root* ray_data*}]
set split  [expr {$west_bottom + ($west_top - $west_bottom) * [llength $result] / double([llength $result] + [llength $launch])}]
place_along $result west $west_bottom $split {M4 M6}
place_along $launch west [expr {$split + 1.0}] $west_top {M4 M6}

# ----------------------------------------------------------------------------
# East: miss request and fill, over the high column
# ----------------------------------------------------------------------------
set east_bottom 4.0
set east_top    [expr {$line_top - 4.0}]
set miss [ports_of {miss_valid miss_ready miss_addr*}]
set fill [ports_of {fill_valid fill_ready fill_data*}]
set split [expr {$east_bottom + ($east_top - $east_bottom) * [llength $miss] / double([llength $miss] + [llength $fill])}]
place_along $miss east $east_bottom $split M6
place_along $fill east [expr {$split + 1.0}] $east_top M6

# ----------------------------------------------------------------------------
# North: register port and scan
# ----------------------------------------------------------------------------
set register [ports_of {cfg_clk cfg_rst_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}]
set scan     [ports_of {scan_en scan_in* scan_out*}]
set north_left  [expr {$die_left + 0.30 * ($line_left - $die_left)}]
set north_right [expr {$line_left - 4.0}]
set split [expr {$north_left + ($north_right - $north_left) * [llength $register] / double([llength $register] + [llength $scan])}]
place_along $register north $north_left $split {M5 M7}
place_along $scan     north [expr {$split + 1.0}] $north_right {M5 M7}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(BUILD_ROOT)/floorplan/2_3_pins.odb
