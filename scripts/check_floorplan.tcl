# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Usage: CHECK_DB=placed.odb CHECK_FLOORPLAN_DB=floorplan.odb
#        CHECK_SETTINGS=flow/config.mk CHECK_SCAN_SCRIPT=flow/scan_stitch.tcl
#        openroad -no_init -exit check_floorplan.tcl

set failures 0
proc item {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

foreach variable {CHECK_DB CHECK_FLOORPLAN_DB CHECK_SETTINGS CHECK_SCAN_SCRIPT} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL $variable is not set or names no file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file

proc setting {key} {
  if {![dict exists $::settings $key]} {
    item 0 settings "$key is not set in $::env(CHECK_SETTINGS)"
    return ""
  }
  return [dict get $::settings $key]
}

# ----------------------------------------------------------------------------
# Specification targets
# ----------------------------------------------------------------------------
set utilization_target 52.0
set utilization_margin 1.0
set aspect_target      1.3
set aspect_margin      0.02
set halo_target        2.0
set channel_minimum    15.0
set density_target     60
set core_chain_target  7
set cfg_chain_target   1
set lowest_layer       M2
set highest_layer      M7

# Settings against the targets
proc near {value target margin} {
  return [expr {[string is double -strict $value] && abs($value - $target) <= $margin}]
}

set value [setting CORE_UTILIZATION]
item [near $value $utilization_target 0.0] utilization_setting \
  "CORE_UTILIZATION $value ($utilization_target wanted)"
set value [setting CORE_ASPECT]
item [near $value $aspect_target 0.0] aspect_setting "CORE_ASPECT $value ($aspect_target wanted)"
set value [setting MACRO_HALO]
item [near $value $halo_target 0.0] halo_setting "MACRO_HALO $value um ($halo_target wanted)"
set value [setting CHANNEL_DENSITY]
item [near $value $density_target 0.0] density_setting \
  "CHANNEL_DENSITY $value% ($density_target wanted)"
foreach key {DATA_CHANNEL STACK_CHANNEL} {
  set value [setting $key]
  item [expr {[string is double -strict $value] && $value >= $channel_minimum}] \
    [string tolower $key]_setting "$key $value um ($channel_minimum at least wanted)"
}
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
item [expr {$min_layer eq $lowest_layer && $max_layer eq $highest_layer}] routing_layers \
  "MIN_ROUTING_LAYER $min_layer, MAX_ROUTING_LAYER $max_layer ($lowest_layer to $highest_layer wanted)"

# ----------------------------------------------------------------------------
# Chains in the stitch script
# ----------------------------------------------------------------------------
# The chains are stitched after detailed placement, so this reads the chain
# count of each clock from the script. The stitched chains are checked by the
# scan flush on the final netlist.
set file [open $::env(CHECK_SCAN_SCRIPT)]
set script [read $file]
close $file
set core_counts [regexp -all -inline -line {^\s*set\s+core_chains\s+(\S+)\s*$} $script]
set core_chains [expr {[llength $core_counts] == 2 ? [lindex $core_counts 1] : "unread"}]
set cfg_chains [llength [regexp -all -inline -line \
  {^\s*lappend\s+chains\s+\[serpentine\s+\[dict\s+get\s+\$flops\s+cfg_clk\]\s+\d\]\s*$} $script]]
item [expr {$core_chains eq $core_chain_target && $cfg_chains == $cfg_chain_target}] scan_chains \
  "$core_chains core_clk and $cfg_chains cfg_clk chains in [file tail $::env(CHECK_SCAN_SCRIPT)] ($core_chain_target and $cfg_chain_target wanted)"

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
item [near $utilization $utilization_target $utilization_margin] utilization \
  [format "%.2f%% of the core at the floorplan (%s +- %s wanted)" $utilization $utilization_target $utilization_margin]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
item [near $ratio $aspect_target $aspect_margin] outline \
  [format "core %.2f x %.2f um, %.3f:1 east to west (%s +- %s wanted)" \
    [um [$core dx]] [um [$core dy]] $ratio $aspect_target $aspect_margin]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# R0 and MY keep the pins on a vertical edge, as do their flips MX and R180.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
item [expr {[llength $macros] == 21 && ![llength $turned]}] macro_orientation \
  "[llength $macros] macros, [llength $turned] turned off a vertical pin edge $turned"

# Pins face east for MY and R180, west for R0 and MX
proc pins_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}

# A gap under one row height, or one that no row crosses after the macro
# halos are cut, holds no cell and counts as abutted. Every other gap between
# macros that overlap across it, and between a macro and the core edge, must
# be at least 15 um.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

proc holds_row {lx ly hx hy} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $hx && [$box xMax] > $lx && [$box yMin] < $hy && [$box yMax] > $ly} {
      return 1
    }
  }
  return 0
}
set narrow {}
set facing {}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set gap ""
    if {min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      set gap [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
      set axis x
    } elseif {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])} {
      set gap [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
      set axis y
    }
    if {$gap eq ""} continue

    # Only neighbours count: skip the pair when a third macro stands between
    set between 0
    set lx [expr {min([$a xMax], [$b xMax])}]
    set hx [expr {max([$a xMin], [$b xMin])}]
    set ly [expr {min([$a yMax], [$b yMax])}]
    set hy [expr {max([$a yMin], [$b yMin])}]
    if {$axis eq "x"} {
      set ly [expr {max([$a yMin], [$b yMin])}]
      set hy [expr {min([$a yMax], [$b yMax])}]
    } else {
      set lx [expr {max([$a xMin], [$b xMin])}]
      set hx [expr {min([$a xMax], [$b xMax])}]
    }
    foreach other $macros {
      set c [$other getBBox]
      if {[$c xMin] < $hx && [$c xMax] > $lx && [$c yMin] < $hy && [$c yMax] > $ly} {
        set between 1
      }
    }
    if {$between} continue
    if {$gap >= $row_height && $gap < $::channel_minimum && [holds_row $lx $ly $hx $hy]} {
      lappend narrow [format "%s/%s %.2f" [[lindex $macros $i] getName] [[lindex $macros $j] getName] $gap]
    }
    if {$axis eq "x" && $gap >= $::channel_minimum && $gap < 40.0} {
      if {[$a xMin] < [$b xMin]} {
        set left $i
        set right $j
      } else {
        set left $j
        set right $i
      }
      if {[pins_east [lindex $macros $left]] && ![pins_east [lindex $macros $right]]} {
        set lbox [[lindex $macros $left] getBBox]
        set rbox [[lindex $macros $right] getBBox]
        lappend facing [list [$lbox xMax] [expr {max([$lbox yMin], [$rbox yMin])}] \
          [$rbox xMin] [expr {min([$lbox yMax], [$rbox yMax])}]]
      }
    }
  }
  foreach gap [list [expr {[$a xMin] - [$core xMin]}] [expr {[$core xMax] - [$a xMax]}] \
                    [expr {[$a yMin] - [$core yMin]}] [expr {[$core yMax] - [$a yMax]}]] {
    set gap [um $gap]
    if {$gap >= $row_height && $gap < $::channel_minimum} {
      lappend narrow [format "%s/core %.2f" [[lindex $macros $i] getName] $gap]
    }
  }
}
item [expr {![llength $narrow]}] macro_channels \
  "[llength $narrow] gaps between 0 and 15 um [lrange $narrow 0 5]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each channel between facing pin edges holds a partial blockage at the
# stated density, and no cell sits inside a macro's halo.
set open_channels 0
foreach channel $facing {
  lassign $channel x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2
        && [$blockage getMaxDensity] <= $density_target} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_channels
  }
}
item [expr {[llength $facing] > 0 && !$open_channels}] channel_keepouts \
  "[llength $facing] facing channels, $open_channels without a blockage at $density_target% or less"

set halo_dbu [expr {round($halo_target * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo_dbu && [$box xMin] < [$m xMax] + $halo_dbu &&
        [$box yMax] > [$m yMin] - $halo_dbu && [$box yMin] < [$m yMax] + $halo_dbu} {
      lappend intruders "[$inst getName]@[$macro getName]"
      break
    }
  }
}
item [expr {![llength $intruders]}] macro_halo \
  "[llength $intruders] cells within $halo_target um of a macro [lrange $intruders 0 3]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set edge $side
    }
  }
  return $edge
}

set sides {ray_* west res_* west miss_* east fill_* east reg_* north cfg_* north scan_* north}
set misplaced {}
set unplaced {}
set wrong_layer {}
set min_level [[[ord::get_db_tech] findLayer $lowest_layer] getRoutingLevel]
set max_level [[[ord::get_db_tech] findLayer $highest_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < $min_level || $level > $max_level} {
      lappend wrong_layer "$name [[$box getTechLayer] getName]"
    }
  }
  foreach {pattern side} $sides {
    if {[string match $pattern $name] && [pin_edge $bterm] ne $side} {
      lappend misplaced "$name [pin_edge $bterm]"
    }
  }
}
item [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] ports without a pin [lrange $unplaced 0 5]"
item [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] ports off their edge [lrange $misplaced 0 5]"
item [expr {![llength $wrong_layer]}] pin_layers "[llength $wrong_layer] pins outside $lowest_layer..$highest_layer [lrange $wrong_layer 0 5]"

# core_clk within 10 um of the southwest corner, on the west or south edge
set clock [$block findBTerm core_clk]
set box [[lindex [$clock getBPins] 0] getBBox]
set corner_distance [um [expr {([$box xMin] - [$die xMin]) + ([$box yMin] - [$die yMin])}]]
item [expr {$corner_distance <= 10.0}] clock_corner \
  [format "core_clk %.2f um from the southwest corner (10 wanted at most)" $corner_distance]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    lappend plain "[$inst getName] $name"
  }
  if {[string match SDF* $name]} {
    incr scan
  }
}
item [expr {$scan > 0 && ![llength $plain]}] scan_flops \
  "$scan scan flops, [llength $plain] plain flops or latches [lrange $plain 0 3]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "CHECK FAIL ($failures items)"
  exit 1
}
puts "CHECK PASS"
