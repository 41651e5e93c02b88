#!/usr/bin/env bash
# ============================================================================
# gate_route.sh : clock and setup gate before the detailed route
# ============================================================================
# Usage: scripts/gate_route.sh BUILD
# Runs the own clock check on the macro stage's database (the global-route
# stage's, with early macros delayed) at SS, TT and FF on its global-route
# estimate, and reads that stage's setup at SS.
# Writes BUILD/route/5_1_gate.rpt on a pass; on a miss it writes
# 5_1_gate.fail.rpt instead and exits 1, and the detailed route does not
# start.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: $0 BUILD}
database=$build/route/5_1_macros.odb
summary=$build/route/5_1_macros_summary.rpt
out=$build/route/gate
pass=$build/route/5_1_gate.rpt
fail=$build/route/5_1_gate.fail.rpt

# ----------------------------------------------------------------------------
# Limits by corner
# ----------------------------------------------------------------------------
# Calibration against run R15's routed tree (global-route estimate against
# the extraction of its detailed route, the same cells): the estimate reads
# register arrivals late by 38.8 / 33.8 / 31.2 ps on average at SS / TT /
# FF, and by at least 30.3 / 26.8 / 24.9 ps at the first percentile, which
# is the offset taken off its insertion here. It read the skew 5.3 / 4.2 /
# 3.6 ps wide, and every macro offset 0.8 ps early to 13.3 ps late. A
# macro may therefore read up to +14 ps; an early one down to -20 ps is
# left to the ECO's delay cells, since routing cannot make a macro earlier.
#   corner   offset  insertion  skew  macro early  macro late  tree slew
limits="
  slow      30.3    340.0      72.0  -20.0        14.0        77.0
  typical   26.8    340.0      72.0  -20.0        14.0        77.0
  fast      24.9    340.0      72.0  -20.0        14.0        77.0
"
# Setup at SS no worse than R14's at the same point
setup_floor_ps=-46.3

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
rm -f "$pass" "$fail"
mkdir -p "$out/logs"
report=$(mktemp)
status=0
{
  echo "gate before the detailed route: $database"
  echo "global-route estimate, fitted layer RC; limits in scripts/gate_route.sh"
} > "$report"

if [ ! -f "$database" ]; then
  echo "FAIL  no database $database" >> "$report"
  status=1
fi

while read -r corner offset insertion skew early late slew; do
  [ -z "$corner" ] && continue
  [ "$status" -ne 0 ] && [ ! -f "$database" ] && break
  env CHECK_OUT="$out" CHECK_DB="$database" CHECK_PARASITICS=grt CHECK_MODE=func \
    CHECK_CORNER="$corner" CHECK_TREE_SLEW_PS="$slew" CHECK_ARRIVAL_OFFSET_PS="$offset" \
    CHECK_INSERTION_PS="$insertion" CHECK_SKEW_PS="$skew" \
    CHECK_MACRO_EARLY_PS="$early" CHECK_MACRO_LATE_PS="$late" \
    openroad -no_init -no_splash -threads 4 -exit "$root/scripts/check_clock.tcl" \
    > "$out/logs/clock_func_$corner.log" 2>&1
  code=$?
  rpt=$out/clock_func_$corner.rpt
  echo "" >> "$report"
  echo "corner $corner (insertion less $offset ps)" >> "$report"
  if [ -f "$rpt" ]; then
    grep -E '^(PASS|FAIL|CHECK)' "$rpt" | grep -v '^PASS  macro_offset' >> "$report"
  else
    echo "FAIL  clock check wrote no report (exit $code)" >> "$report"
  fi
  if [ "$code" -ne 0 ] || ! grep -q '^CHECK PASS' "$rpt" 2>/dev/null; then
    status=1
  fi
done <<< "$limits"

echo "" >> "$report"
setup=$(awk '$1 == "setup_wns_slow_ps" {print $2}' "$summary" 2>/dev/null)
if [ -z "$setup" ]; then
  echo "FAIL  setup at SS: no setup_wns_slow_ps in $summary" >> "$report"
  status=1
elif awk -v s="$setup" -v f="$setup_floor_ps" 'BEGIN {exit !(s >= f)}'; then
  echo "PASS  setup at SS $setup ps (floor $setup_floor_ps ps)" >> "$report"
else
  echo "FAIL  setup at SS $setup ps (floor $setup_floor_ps ps)" >> "$report"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "GATE PASS" >> "$report"
  mv "$report" "$pass"
  cat "$pass"
else
  echo "GATE FAIL" >> "$report"
  mv "$report" "$fail"
  cat "$fail"
fi
exit "$status"
