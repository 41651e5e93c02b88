# ============================================================================
# final_boxes.tcl : box list of the final database for its picture
# ============================================================================

set stage_input $::env(BUILD_ROOT)/final/6_final.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set out [open $::env(BUILD_ROOT)/final/6_final.boxes w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Macros, clock cells, hold cells and the other standard cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match ICG* $name] || [string match clkbuf* [$inst getName]] || [string match macro_clock_buffer* [$inst getName]]} {
    set kind clock
  } elseif {[string match HB* $name] || [string match hold* [$inst getName]]} {
    set kind hold
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
