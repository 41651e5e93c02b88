# ============================================================================
# rnc_b0.limits.toml : the specification's limits under B0 rules
# ============================================================================

# The A0 limits, with 10 ps of hold uncertainty and 80 ps of data-net
# transition
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["ray_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram7_256x32 = 0.8
fakeram7_64x21 = 0.3

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_cycles_per_node_test"
max = 2.0

# Outline at RTL freeze: 52% utilization, 1.3:1 (die 62,906.5 um2 in run R09)
[[goal]]
figure = "die_area_um2"
max = 63000

# ----------------------------------------------------------------------------
# B0 change budget
# ----------------------------------------------------------------------------
# 4% of the 125,032 standard cells of the A0 final database of run R17,
# without tap, fill and decap cells
[[goal]]
figure = "b0_changed_cells"
value  = "cells_added + cells_resized + cells_moved"
max    = 5001
