# ============================================================================
# rnc.toml : sign-off configuration of the rnc block
# ============================================================================

include = "signoff/rnc.limits.toml"
design  = "design.json"

[files]
synth = "build/rnc/synth/1_2_yosys.v"
odb   = "build/rnc/final/6_final.odb"
gds   = "build/rnc/final/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

# ----------------------------------------------------------------------------
# Bench runs beyond the twelve of design.json
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "rnc_tb"
files    = ["tb/rnc_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=held", "+test=ratio", "+test=replay", "+test=occupancy +seed=7"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rnc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rnc_shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers and loads (as set in both SDC files)
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["ray_*", "res_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = ["miss_*", "fill_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = ["reg_*", "scan_*", "core_rst_n", "cfg_rst_n"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = ["core_clk", "cfg_clk"]
driver  = "BUFx8_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Scan port budgets in func mode (chain 7 is timed on cfg_clk at 5 ns)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ----------------------------------------------------------------------------
# Port budgets in shift mode (the functional budgets, scan at 5 ns)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["ray_*", "res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["miss_*", "fill_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis and are stitched in the layout"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["bridge.request", "bridge.served"]
reason = "register port request into core_clk and served flag back into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["bridge.held_write", "bridge.held_address", "bridge.held_wdata", "bridge.result"]
reason = "held data: the fields are taken in cfg_clk at the edge that sets the request flop and change only at the next request, and the core copy is clocked through a gate opened by the synchronized request; the read data is held from the served flag on, and its cfg copy is enabled by the synchronized served flag"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "raw resets enter only through two-flop reset synchronizers, cfg_rst_n into one on each clock"

# Shift mode has no entry: sign-off searches only the functional mode, since
# shift only moves the scan chains.
