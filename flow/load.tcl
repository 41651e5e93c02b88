# ============================================================================
# load.tcl : libraries, stage database and constraints
# ============================================================================

set_thread_count 8
source $::env(PLATFORM_TCL)

# The kit's newer RVT fast view has arcs that its slow view lacks
suppress_message STA 1111

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set build $::env(BUILD_ROOT)
read_db $stage_input
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Scan flops may be resized once they replace the plain flops. The delay
# cells in HOLD_CELLS stay barred until hold repair, or buffering takes them.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use SDFH*
