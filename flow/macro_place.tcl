# ============================================================================
# macro_place.tcl : SRAM placement from the line and stack data flow
# ============================================================================

set stage_input $::env(BUILD_ROOT)/floorplan/2_1_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by master and instance path
# ----------------------------------------------------------------------------
# Returns the instances of one master whose path matches the pattern, in
# dictionary order of their names, so bank, half, way and level sort naturally.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend found [$inst getName]
  }
  return [lsort -dictionary $found]
}

set line_macros  [find_macros fakeram7_256x256 $::env(DATA_MACROS)]
set store_macros [find_macros fakeram7_256x256 $::env(STORE_MACROS)]
set tag_macros   [find_macros fakeram7_64x21   *]
set stack_macros [find_macros fakeram7_256x32  *]

foreach {group count} {line_macros 4 store_macros 1 tag_macros 8 stack_macros 8} {
  if {[llength [set $group]] != $count} {
    error "$group: found [llength [set $group]] macros, expected $count: [set $group]"
  }
}

# Splits the line macros into {bank {low high}} by the bank digit and the
# half named in the instance path.
set banks {}
foreach name $line_macros {
  if {![regexp $::env(DATA_BANK_REGEXP) $name -> bank]} {
    error "no bank index in $name"
  }
  set half [expr {[regexp $::env(DATA_HIGH_REGEXP) $name] ? "high" : "low"}]
  dict set banks $bank $half $name
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [macro_size [lindex $line_macros 0]]  line_width  line_height
lassign [macro_size [lindex $tag_macros 0]]   tag_width   tag_height
lassign [macro_size [lindex $stack_macros 0]] stack_width stack_height
lassign [macro_size [lindex $store_macros 0]] store_width store_height

set data_channel  $::env(DATA_CHANNEL)
set stack_channel $::env(STACK_CHANNEL)

# Vertical gap between stacked macros, in whole M4 tracks. Abutted macros
# left the router's access to a bottom rd_data pin 6 M4 spacing errors
# against the macro below (run R07).
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set gap   [expr {ceil($::env(MACRO_GAP) / $track - 1e-6) * $track}]

# ----------------------------------------------------------------------------
# Line macros: east block, one row per bank
# ----------------------------------------------------------------------------
# Each bank's low macro is mirrored so that both halves face the central
# channel, which holds the bank multiplexer, line register and fill staging.
# Bank 1 is flush with the south edge, bank 0 sits one gap above it.
set high_x [expr {$core_right - $line_width}]
set low_x  [expr {$high_x - $data_channel - $line_width}]

foreach bank [lsort [dict keys $banks]] {
  set row [expr {[llength [dict keys $banks]] - 1 - $bank}]
  set y [expr {$core_bottom + $row * ($line_height + $gap)}]
  place_macro -macro_name [dict get $banks $bank low]  -location [list $low_x $y]  -orientation MY
  place_macro -macro_name [dict get $banks $bank high] -location [list $high_x $y] -orientation R0
}
set block_top [expr {$core_bottom + 2 * $line_height + $gap}]

# ----------------------------------------------------------------------------
# Tag macros: one column against the back of the low column, pins west
# ----------------------------------------------------------------------------
# The column is centered on the seam between the banks, bank 0 ways above.
# A tag is 11.2 um high, off the M4 track pitch, so the tags step by the next
# whole number of tracks to keep every pin on a track. The 32 nm slits hold
# no row.
set tag_step [expr {ceil($tag_height / $track - 1e-6) * $track}]
set tag_x [expr {$low_x - $tag_width}]
set tag_y [expr {$core_bottom + $line_height + round($gap / 2 / $track) * $track + 4 * $tag_step}]
foreach name $tag_macros {
  set tag_y [expr {$tag_y - $tag_step}]
  place_macro -macro_name $name -location [list $tag_x $tag_y] -orientation R0
}

# ----------------------------------------------------------------------------
# Ray store: northwest corner, pins east
# ----------------------------------------------------------------------------
place_macro -macro_name [lindex $store_macros 0] \
  -location [list $core_left [expr {$core_top - $store_height}]] -orientation MY

# ----------------------------------------------------------------------------
# Stack macros: south of the tester, two facing pairs of columns
# ----------------------------------------------------------------------------
# Columns are mirrored, plain, mirrored, plain, so each pair faces its own
# channel and the two pairs stand back to back. The group is centered between
# the west edge and the tag column, flush with the south edge.
set group_width [expr {4 * $stack_width + 2 * $stack_channel}]
set group_x [expr {$core_left + ($tag_x - $core_left - $group_width) / 2.0}]
set group_x [expr {round($group_x / 0.054) * 0.054}]
set column_x [list \
  $group_x \
  [expr {$group_x + $stack_width + $stack_channel}] \
  [expr {$group_x + 2 * $stack_width + $stack_channel}] \
  [expr {$group_x + 3 * $stack_width + 2 * $stack_channel}]]
set column_orientation {MY R0 MY R0}

set level 0
foreach name $stack_macros {
  set column [expr {$level / 2}]
  set y [expr {$core_bottom + ($level % 2) * ($stack_height + $gap)}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orientation $column]
  incr level
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Rows and channel keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Channels between facing macros stay under the stated density, so that later
# hold buffers find room next to the macro pins. The blockages are soft: the
# detailed placer took over ten minutes on hard partial blockages, and the
# global placer, which spreads by density, already keeps the channels light.
proc channel_blockage {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
  $blockage setSoft
}

channel_blockage [expr {$low_x + $line_width}] $core_bottom $high_x $block_top
channel_blockage [expr {[lindex $column_x 0] + $stack_width}] $core_bottom \
  [lindex $column_x 1] [expr {$core_bottom + 2 * $stack_height + $gap}]
channel_blockage [expr {[lindex $column_x 2] + $stack_width}] $core_bottom \
  [lindex $column_x 3] [expr {$core_bottom + 2 * $stack_height + $gap}]

report_design_area
write_db $::env(BUILD_ROOT)/floorplan/2_2_macros.odb
