# ============================================================================
# calibrate_rc.tcl : estimated against extracted parasitics, by net
# ============================================================================
# Usage: make calibrate CAL_DB=route/5_2_route.odb CAL_SPEF=... CAL_OUT=...
#        [CAL_RC=flow/rc_calibration.tcl]
# Reads a routed database that still holds its global routes, and writes
# for every signal and clock net the wire R and C of the global-route
# estimate and of the extraction with the per-layer lengths
# (net_rc.csv, for scripts/fit_rc.py), and for every clock-tree input pin
# the slow-corner slew and arrival under each estimate and the extraction
# (tree_pins.csv). With CAL_RC, its layer and clock-wire values are read
# and estimated too.

set stage_input $::env(CAL_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_HOME)/util/write_net_rc.tcl

# write_rc_csv asks for this helper of the stock scripts
if {[info commands env_var_exists_and_non_empty] eq ""} {
  proc env_var_exists_and_non_empty {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
  }
}

set out $::env(CAL_OUT)
file mkdir $out

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "no global routes in $stage_input"
}
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------
# Every input pin on a clock net: tree buffers, gates, registers and macros
proc tree_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Both edges, since slew_max gives one of them on some pins
proc pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return [expr {$rise eq "" ? $fall : $rise}]
  }
  return [expr {max($rise, $fall)}]
}

proc record_tree {column} {
  global tree tree_columns
  lappend tree_columns $column
  foreach name [tree_pins] {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    dict set tree $name $column [list [pin_slew $pin] $arrival]
  }
}

set tree {}
set tree_columns {}

# ----------------------------------------------------------------------------
# Estimates and extraction
# ----------------------------------------------------------------------------
# The tree stage's setting: clock wires at M5, signal wires at the platform's
set_wire_rc -clock -layer M5
estimate_parasitics -placement
record_tree place_m5

estimate_parasitics -global_routing
record_wire_rc grt
record_tree grt

if {[info exists ::env(CAL_RC)] && $::env(CAL_RC) ne ""} {
  source $::env(CAL_RC)
  estimate_parasitics -placement
  record_tree place_cal
  estimate_parasitics -global_routing
  record_wire_rc grt
  record_tree grt_cal
  source $::env(PLATFORM_DIR)/setRC.tcl
}

read_spef -corner slow $::env(CAL_SPEF)
read_spef -corner fast $::env(CAL_SPEF)
record_wire_rc rcx
record_tree rcx

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
write_rc_csv $out/net_rc.csv

set file [open $out/tree_pins.csv w]
set header pin
foreach column $tree_columns {
  append header ",${column}_slew_ps,${column}_arrival_ps"
}
puts $file $header
dict for {name values} $tree {
  set line $name
  foreach column $tree_columns {
    lassign [dict get $values $column] slew arrival
    append line ",$slew,$arrival"
  }
  puts $file $line
}
close $file
puts "calibration: [dict size $tree] tree pins, columns $tree_columns"
