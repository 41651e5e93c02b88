#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh : the own B0 checks fail on damaged inputs
# ============================================================================
# Usage: tests/b0/bad_inputs.sh BUILD WORK
# BUILD is an A0 build folder with synth/, floorplan/ and final/.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?A0 build folder}
work=${2:?work folder}
mkdir -p "$work"

failed=0
expect_fail() {
  local name=$1 report=$2 pattern=$3
  if grep -q "^CHECK FAIL" "$report" && grep -Eq "$pattern" "$report"; then
    echo "PASS  $name fails as expected"
  else
    echo "FAIL  $name did not fail, see $report"
    failed=$((failed + 1))
  fi
}

# Macros and power grid: one macro moved, one strap removed
BAD_KIND=frozen BAD_INPUT=$build/final/6_final.odb BAD_OUTPUT=$work/frozen.odb \
  openroad -no_init -no_splash -exit "$root/tests/b0/bad_database.tcl" > "$work/frozen_make.log" 2>&1
CHECK_OUT=$work/frozen CHECK_START_DB=$build/final/6_final.odb CHECK_DB=$work/frozen.odb \
  openroad -no_init -no_splash -exit "$root/scripts/check_b0_frozen.tcl" > "$work/frozen.log" 2>&1
expect_fail "macro check"      "$work/frozen/b0_frozen.rpt" "^FAIL  macros"
expect_fail "power-grid check" "$work/frozen/b0_frozen.rpt" "^FAIL  power_grid"

# SLVT share and hold-buffer area: half the cells in SLVT, buffers as delay cells
BAD_KIND=cells BAD_INPUT=$build/final/6_final.odb BAD_OUTPUT=$work/cells.odb \
  openroad -no_init -no_splash -exit "$root/tests/b0/bad_database.tcl" > "$work/cells_make.log" 2>&1
CHECK_OUT=$work/cells CHECK_DB=$work/cells.odb \
  CHECK_SYNTH_DB=$build/synth/1_synth.odb CHECK_FLOORPLAN_DB=$build/floorplan/2_1_floorplan.odb \
  openroad -no_init -no_splash -exit "$root/scripts/check_cells.tcl" > "$work/cells.log" 2>&1
expect_fail "SLVT share"       "$work/cells/cells.rpt" "^FAIL  slvt_share"
expect_fail "hold-buffer area" "$work/cells/cells.rpt" "^FAIL  hold_buffer_area"

# Data-net transition: the A0 database, repaired to 120 ps only
CHECK_OUT=$work/slew CHECK_DB=$build/final/6_final.odb CHECK_SPEF=$build/final/6_final.spef \
  CHECK_CORNER=slow openroad -no_init -no_splash -exit "$root/scripts/check_b0_slew.tcl" > "$work/slew.log" 2>&1
expect_fail "data-net transition" "$work/slew/b0_slew_slow.rpt" "^FAIL  data_slew/slow"

echo "bad inputs: $((5 - failed)) of 5 checks failed as expected"
[ "$failed" -eq 0 ]
