#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : own post-layout checks of the rnc block
# ============================================================================
# Usage: scripts/run_checks.sh [-o OUT] [DATABASE [SPEF]]
# CHECK_SYNTH_DB and CHECK_FLOORPLAN_DB override the synthesis and floorplan
# databases of the build.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/rnc
out=$root/build/checks

while getopts o: option; do
  case $option in
    o) out=$OPTARG ;;
    *) echo "usage: $0 [-o OUT] [DATABASE [SPEF]]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

database=${1:-${CHECK_DB:-$build/final/6_final.odb}}
spef=${2:-${CHECK_SPEF:-}}
if [ -z "$spef" ] && [ -f "${database%.odb}.spef" ]; then
  spef=${database%.odb}.spef
fi
synth=${CHECK_SYNTH_DB:-$build/synth/1_synth.odb}
floorplan=${CHECK_FLOORPLAN_DB:-$build/floorplan/2_1_floorplan.odb}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
mkdir -p "$out/logs"
reports="cells clock_func_slow clock_func_fast clock_func_typical clock_shift_slow clock_shift_fast clock_shift_typical b0_slew b0_hold_func b0_hold_shift b0"
for report in $reports; do
  rm -f "$out/$report.rpt" "$out/logs/$report.log" "$out/logs/$report.rc"
done
rm -f "$out"/b0_slew_nets.txt "$out"/b0_hold_*.txt "$out/summary.txt"

# Sessions run side by side, CHECK_JOBS at a time (4 threads and about
# 4 GB each); each leaves its exit status in logs/NAME.rc.
jobs_max=${CHECK_JOBS:-4}
session() {
  local name=$1 script=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
  echo "running $name"
  (
    env "$@" CHECK_OUT="$out" CHECK_DB="$database" CHECK_SPEF="$spef" \
      openroad -no_init -no_splash -threads 4 -exit "$root/scripts/$script" \
      > "$out/logs/$name.log" 2>&1
    echo $? > "$out/logs/$name.rc"
  ) &
}

session cells check_cells.tcl CHECK_SYNTH_DB="$synth" CHECK_FLOORPLAN_DB="$floorplan"
# Tree slew is a target at TT too
for mode in func shift; do
  for corner in slow fast typical; do
    session clock_${mode}_${corner} check_clock.tcl CHECK_MODE=$mode CHECK_CORNER=$corner \
      CHECK_TREE_SLEW_PS="${CHECK_TREE_SLEW_PS-80}"
  done
done
session b0_slew check_b0.tcl CHECK_STEP=slew CHECK_MODE=func
session b0_hold_func check_b0.tcl CHECK_STEP=hold CHECK_MODE=func
session b0_hold_shift check_b0.tcl CHECK_STEP=hold CHECK_MODE=shift
wait
# The total reads the three B0 reports above
session b0 check_b0.tcl CHECK_STEP=total
wait

declare -A status
for report in $reports; do
  status[$report]=$(cat "$out/logs/$report.rc" 2>/dev/null || echo none)
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# A session whose report has no verdict, or whose exit disagrees with it,
# counts as one failed item of its own.
passed=0
failed=0
{
  echo "database   $database"
  echo "parasitics ${spef:-estimated from placement}"
  for report in $reports; do
    file=$out/$report.rpt
    verdict=$(grep -E '^CHECK (PASS|FAIL)' "$file" 2>/dev/null)
    if [ -z "$verdict" ] || { [ "${verdict#CHECK PASS}" != "$verdict" ] && [ "${status[$report]}" != 0 ]; }; then
      printf '%-17s FAIL  session ended without a verdict (exit %s), see %s\n' \
        "$report" "${status[$report]}" "$out/logs/$report.log"
      failed=$((failed + 1))
      continue
    fi
    while read -r line; do
      printf '%-17s %s\n' "$report" "$line"
      case $line in
        PASS*) passed=$((passed + 1)) ;;
        FAIL*) failed=$((failed + 1)) ;;
      esac
    done < <(grep -E '^(PASS|FAIL|NOTE) ' "$file")
  done
  echo "checks: $passed passed, $failed failed"
} > "$out/summary.txt"

cat "$out/summary.txt"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
