# ============================================================================
# final.tcl : filler, final database, netlist, DEF and SPEF
# ============================================================================

set stage_input $::env(BUILD_ROOT)/route/5_5_vt.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set final $::env(BUILD_ROOT)/final

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Every row is filled, as the DRC deck expects. Decap cells come first.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Instance names
# ----------------------------------------------------------------------------
# insert_buffer gave each scan enable buffer the name of its output net, which
# Verilog readers reject. Such buffers are renamed.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  if {![regsub {^scan_en_tree_} $name scan_en_buffer_ new_name]} {
    error "instance $name has the name of a net"
  }
  $inst rename $new_name
  incr renamed
}
puts "instances renamed: $renamed"

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $final/6_final.odb
write_def $final/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/6_final.spef

# One read per corner. Read once, the SPEF reached only the first corner,
# and fast-corner hold read 7 ps better than the sign-off's (run R08).
read_spef -corner slow $final/6_final.spef
read_spef -corner fast $final/6_final.spef

# Port budgets again, on the extracted clock tree
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}

set out [open $final/6_summary.rpt w]
puts $out "setup_wns_slow_ps [worst_slack max slow]"
puts $out "setup_tns_slow_ps [format %.1f [sta::total_negative_slack -scene slow -max]]"
puts $out "hold_wns_fast_ps  [worst_slack min fast]"
puts $out "hold_wns_slow_ps  [worst_slack min slow]"
close $out
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $final/6_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $final/6_timing.rpt
report_design_area
