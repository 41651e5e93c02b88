# ============================================================================
# check_b0_frozen.tcl : B0 macros and power grid against A0
# ============================================================================
# Usage: CHECK_START_DB=rnc/final/6_final.odb CHECK_DB=rnc_b0/final/6_final.odb
#        CHECK_OUT=build/checks_b0 openroad -no_init -exit check_b0_frozen.tcl
# tests/b0/bad_inputs.sh moves one macro and cuts one strap to see it fail.

set failures 0
set items    0
proc item {name figure limit ok {detail ""}} {
  incr ::items
  if {$figure eq ""} {
    set figure "none"
    set ok 0
  }
  set line [format "%-4s  %-20s %16s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit $detail]
  puts $line
  puts $::report $line
  if {!$ok} {
    incr ::failures
  }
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
set report [open [file join $::env(CHECK_OUT) b0_frozen.rpt] w]

set missing 0
foreach variable {CHECK_START_DB CHECK_DB} {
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

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set start [load_block $::env(CHECK_START_DB)]
set block [load_block $::env(CHECK_DB)]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Master, origin, orientation, status and box of every macro instance
proc macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    dict set macros [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $macros
}

# Names of the keys that differ between two dicts, or that only one holds
proc differences {before after} {
  set names {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $before $name] || ![dict exists $after $name] ||
        [dict get $before $name] ne [dict get $after $name]} {
      lappend names $name
    }
  }
  return $names
}

set start_macros [macros $start]
set end_macros   [macros $block]
set changed [differences $start_macros $end_macros]
item macros "[expr {[dict size $start_macros] - [llength $changed]}] of [dict size $start_macros]" \
  "21, all equal" [expr {[dict size $start_macros] == 21 && ![llength $changed]}] \
  [join [lrange $changed 0 4] ", "]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Every special wire and via of the supply nets, by layer or via name,
# shape type and box
proc grid_shapes {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set kind [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
        } else {
          set kind [[$box getTechLayer] getName]
        }
        lappend shapes "$kind [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set nets [$net getName] [lsort $shapes]
  }
  return $nets
}

set start_grid [grid_shapes $start]
set end_grid   [grid_shapes $block]
set count 0
dict for {name shapes} $start_grid {
  incr count [llength $shapes]
}
set changed {}
foreach name [differences $start_grid $end_grid] {
  set before [expr {[dict exists $start_grid $name] ? [dict get $start_grid $name] : {}}]
  set after  [expr {[dict exists $end_grid $name] ? [dict get $end_grid $name] : {}}]
  set lost   0
  set gained 0
  foreach shape $before {
    if {[lsearch -sorted -exact $after $shape] < 0} {
      incr lost
    }
  }
  foreach shape $after {
    if {[lsearch -sorted -exact $before $shape] < 0} {
      incr gained
    }
  }
  lappend changed "$name $lost lost, $gained new"
}
item power_grid "$count shapes" "all equal" \
  [expr {[dict size $start_grid] >= 2 && $count > 0 && ![llength $changed]}] \
  [expr {[llength $changed] ? [join $changed ", "] : "nets [join [dict keys $start_grid] {, }]"}]

finish
