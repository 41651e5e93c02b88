# ============================================================================
# global_place.tcl : timing-driven global placement and design repair
# ============================================================================

set stage_input $::env(BUILD_ROOT)/floorplan/2_6_scan.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Netlist preparation
# ----------------------------------------------------------------------------
# Synthesis buffers stay: removing them leaves the resets and enables with
# thousands of loads, which the resizer buffers far too slowly (see the scan
# enable tree). buffer_ports skips scan_en because of its case analysis, and
# its tree root already sits at the port.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Routability mode added eight minutes and changed neither slack nor the
# global route overflow (zero either way), so congestion is judged by the
# global route estimate of the report stage instead.
global_placement \
  -timing_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1 \
  -force_center_initial_place

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design repair at both corners
# ----------------------------------------------------------------------------
# Data nets are repaired to SLEW_TARGET_PS, below the 120 ps limit, so that a
# later tightening of the transition rule needs few changes.
set slew_margin [expr {round(100.0 * (120 - $::env(SLEW_TARGET_PS)) / 120)}]
repair_design -slew_margin $slew_margin -cap_margin 10

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Each constant load gets a tie cell of its own next to it. This comes after
# the repair, because the parasitics estimate does not follow the tie edits
# (EST-0104).
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

report_design_area
write_db $::env(BUILD_ROOT)/place/3_1_global.odb
