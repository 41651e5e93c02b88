#!/usr/bin/env bash
# ============================================================================
# run.sh : full-occupancy rate runs with the park checks bound
# ============================================================================
# usage: tests/occupancy/run.sh [seed ...]

set -u
cd "$(dirname "$0")/../.."

out=${OCCUPANCY_OUT:-build/occupancy}
seeds=${*:-1 2 3 4 5 6 7 8 9 10 11 12}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="tests/core/fakeram7_256x256.sv tests/core/fakeram7_256x32.sv tests/core/fakeram7_64x21.sv tests/core/ICGx1_ASAP7_75t_R.sv"

# Build
mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
     --output-groups 4 --output-split-cfuncs 1000 \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" --top-module rnc_tb -Itb --Mdir "$out/obj" -o rnc_tb \
     $rtl $models tests/checks/rnc_park_checks.sv tb/rnc_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL: build, see $out/build.log"
  exit 1
fi

# Runs, four at a time
for seed in $seeds; do
  echo "$seed"
done | xargs -P 4 -I{} sh -c \
  "timeout 600 '$out/obj/rnc_tb' +test=occupancy +seed={} +period_ns=1.176 > '$out/occupancy_{}.log' 2>&1"

# Verdicts
failed=0
passed=0
for seed in $seeds; do
  log="$out/occupancy_$seed.log"
  tests=$(sed -n 's/^FIGURE occupancy_node_tests //p' "$log")
  holds=$(sed -n 's/^PARK HOLDS //p' "$log")
  if [ "$(grep -v '^- \|^PARK HOLDS' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
    echo "PASS seed $seed: ${tests:-?} node tests in 100000 slots, park holds ${holds:-?}"
    passed=$((passed + 1))
  else
    echo "FAIL seed $seed: ${tests:-no figure} node tests, see $log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
