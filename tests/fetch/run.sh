#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the fetch unit testbench
# ============================================================================
# Run from the repository root. Builds the unit at the package's window size
# and, with a copy of the package, at 16 and 40 entries.

set -u

out=${FETCH_OUT:-build/fetch}
mkdir -p "$out"

rtl="rtl/rnc_clock_gate.sv rtl/rnc_sram_64x21.sv rtl/rnc_sram_256x256.sv
     rtl/rnc_window.sv rtl/rnc_cache.sv rtl/rnc_fill.sv rtl/rnc_miss_queue.sv rtl/rnc_fetch.sv"
models="tests/fetch/fakeram7_64x21.sv tests/fetch/fakeram7_256x256.sv tests/fetch/ICGx1_ASAP7_75t_R.sv"
checks="tests/checks/rnc_window_checks.sv tests/checks/rnc_line_checks.sv"

failed=0
passed=0

for entries in ${FETCH_SIZES:-24 16 40}; do
  build="$out/entries_$entries"
  mkdir -p "$build"
  sed "s/localparam int WINDOW_ENTRIES = [0-9]*;/localparam int WINDOW_ENTRIES = $entries;/" \
    rtl/rnc_pkg.sv > "$build/rnc_pkg.sv"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique \
       --top-module fetch_tb --Mdir "$build/obj" -o fetch_tb \
       "$build/rnc_pkg.sv" $rtl $models $checks tests/fetch/fetch_tb.sv > "$build/build.log" 2>&1; then
    echo "FAIL entries=$entries: build failed, see $build/build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 120 "$build/obj/fetch_tb" +verilator+seed+${FETCH_SEED:-1} +verilator+rand+reset+2 > "$build/run.log" 2>&1
  if grep -qx "BENCH PASS" "$build/run.log" \
     && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$build/run.log"; then
    echo "PASS entries=$entries: $(grep -c '^test' "$build/run.log") tests, $(grep 'FIGURE rays_tested' "$build/run.log")"
    passed=$((passed + 1))
  else
    echo "FAIL entries=$entries: see $build/run.log"
    grep -m 5 "BENCH FAIL\|Assertion failed\|%Error" "$build/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
