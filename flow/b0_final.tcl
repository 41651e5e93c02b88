# ============================================================================
# b0_final.tcl : B0 fill, final database, extraction and figures
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_7_reroute.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set eco   $::env(BUILD_ROOT)/eco
set final $::env(BUILD_ROOT)/final
file mkdir $final

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# A Verilog reader rejects an instance that has the name of a net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    error "instance [$inst getName] has the name of a net"
  }
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches. They are removed again if B0 does not close.
write_db  $final/6_final.odb
write_def $final/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/6_final.spef

read_spef -corner slow $final/6_final.spef
read_spef -corner fast $final/6_final.spef
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/b0_figures.tcl

# Shift paths are reported with the functional ones, as they were repaired
unset_case_analysis [get_ports scan_en]
set after [b0_figures]
puts "B0 routed: $after"

set start [open $eco/7_1_figures.rpt]
gets $start
set before {}
while {[gets $start line] >= 0} {
  dict set before [lindex $line 0] [lindex $line 1]
}
close $start
b0_write_figures $final/6_figures.rpt $before $after

set out [open $final/6_summary.rpt w]
foreach name {setup_slow_ps setup_tns_slow_ps hold_fast_ps hold_slow_ps} {
  puts $out [format "%-18s %s" $name [dict get $after $name]]
}
close $out
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $final/6_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $final/6_timing.rpt
report_design_area

# ----------------------------------------------------------------------------
# Convergence
# ----------------------------------------------------------------------------
# Hold and data-net transition must meet the B0 rules after one pass, and
# setup must be no worse than at the A0 start.
set misses {}
foreach name {hold_fast_ps hold_slow_ps setup_slow_ps} {
  if {![string is double -strict [dict get $after $name]]} {
    lappend misses "$name has no path"
  }
}
if {![llength $misses]} {
  foreach name {hold_fast_ps hold_slow_ps} {
    if {[dict get $after $name] < 0} {
      lappend misses "$name [dict get $after $name]"
    }
  }
  set setup_floor [expr {min(0.0, [dict get $before setup_slow_ps])}]
  if {[dict get $after setup_slow_ps] < $setup_floor} {
    lappend misses "setup_slow_ps [dict get $after setup_slow_ps] below $setup_floor"
  }
}

# The nets that the reroute stage lists as left over stay in the database for
# the sign-off and the own slew check, which fail on them. Any other net
# over the limit stops the stage.
set listed {}
set file [open $::env(BUILD_ROOT)/route/5_7_reroute.rpt]
foreach {- name} [regexp -all -inline -line {^over: (\S+)} [read $file]] {
  dict set listed $name 1
}
close $file
set unlisted 0
foreach net [lindex [b0_data_slews] 1] {
  set name [get_full_name $net]
  if {[dict exists $listed $name]} {
    puts [format "left over: %-50s %.1f ps" $name [lindex [b0_net_slew $net] 0]]
  } else {
    incr unlisted
  }
}
if {$unlisted > 0} {
  lappend misses "$unlisted data nets over $b0_data_slew_ps ps that the reroute stage did not list, worst [dict get $after worst_data_pin]"
}
if {[llength $misses]} {
  file delete $final/6_final.odb
  error "B0 did not close in one pass: [join $misses {, }]"
}
