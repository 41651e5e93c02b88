# ============================================================================
# rnc_func.sdc : functional mode constraints, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode. Every clock gate's test enable and every
# scan flop's select are held low, so shift paths are timed only in shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views exist for the typical corner only, so their delays and
# setup checks carry twice the margin of the characterized cells.
set sram_cells [get_lib_cells */fakeram7_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------
set_max_transition 120 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set reset_ports [get_ports {core_rst_n cfg_rst_n}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {ray_* res_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {miss_* fill_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" reg_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_ports

set_load 4  [get_ports -filter "direction == output" {ray_* res_*}]
set_load 10 [get_ports -filter "direction == output" {miss_* fill_*}]
set_load 4  [get_ports -filter "direction == output" reg_*]
set_load 4  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# Ray launch and result, west edge
set_input_delay  {*}$core_outside -max 470 [get_ports -filter "direction == input" {ray_* res_*}]
set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input" {ray_* res_*}]
set_output_delay {*}$core_outside -max 470 [get_ports -filter "direction == output" {ray_* res_*}]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" {ray_* res_*}]

# Miss request and fill, east edge
set_input_delay  {*}$core_outside -max 650 [get_ports -filter "direction == input" {miss_* fill_*}]
set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input" {miss_* fill_*}]
set_output_delay {*}$core_outside -max 650 [get_ports -filter "direction == output" {miss_* fill_*}]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" {miss_* fill_*}]

# Scan data carries no function here. Chains 0 to 6 shift on core_clk and
# get the west edge budget, so that their ends stay timed and near the pins.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 470 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# cfg_clk interfaces
# ----------------------------------------------------------------------------
set cfg_outside [at_mean_arrival cfg_clk]

# Register port, north edge
set_input_delay  {*}$cfg_outside -max 5000 [get_ports -filter "direction == input" reg_*]
set_input_delay  {*}$cfg_outside -min 0    [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$cfg_outside -max 5000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$cfg_outside -min 0    [get_ports -filter "direction == output" reg_*]

# Scan chain 7 shifts on cfg_clk
set_input_delay  {*}$cfg_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Register bridge crossings
# ----------------------------------------------------------------------------
# The request crosses to core_clk and the served flag back to cfg_clk through
# two-flop synchronizers. The held address, write data and write flag leave
# cfg_clk flops at the edge that sets the request flop, and the core copies
# open only after the request has passed the two-flop core synchronizer. The
# read data is held from the served flag on and sampled in cfg_clk only after
# the synchronized flag. Each of these paths is bounded to one core_clk period
# of data delay, so the qualified data settles before the synchronizer cycles
# that qualify it have passed, and each synchronizer sees its input change
# within one sampling cycle.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Hold is not checked between the unrelated clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------
# core_rst_n and cfg_rst_n are asynchronous to both clocks and enter only
# through reset synchronizers (cfg_rst_n into one on each clock). The bound of
# one core_clk period keeps both copies of cfg_rst_n within a cycle of each
# other. Hold is meaningless for an asynchronous input.
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
