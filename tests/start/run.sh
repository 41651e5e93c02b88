#!/usr/bin/env bash
# ============================================================================
# run.sh : top-level bench resets from random start states
# ============================================================================
# usage: tests/start/run.sh [seed ...]
# Run from anywhere. The resets run takes each seed's power-up order (seed
# modulo 3), and every flip-flop, latch and memory starts random.

set -u
cd "$(dirname "$0")/../.."

out=${START_OUT:-build/start}
seeds=${*:-1 2 3 4 5 6}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="tests/core/fakeram7_256x256.sv tests/core/fakeram7_256x32.sv tests/core/fakeram7_64x21.sv tests/core/ICGx1_ASAP7_75t_R.sv"

mkdir -p "$out"
# The bench's test sequences make one C++ file of 14 MB, which takes about
# ten minutes to compile with optimization, and the runs are short, so the
# build is not optimized.
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --x-assign unique --x-initial unique --output-groups 4 --output-split-cfuncs 1000 \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" --top-module rnc_tb -Itb --Mdir "$out/obj" -o rnc_tb \
     $rtl $models tb/rnc_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL: build, see $out/build.log"
  exit 1
fi

failed=0
passed=0
for seed in $seeds; do
  log="$out/resets_$seed.log"
  timeout 300 "$out/obj/rnc_tb" +verilator+seed+$seed +verilator+rand+reset+2 \
    +test=resets +seed=$seed +period_ns=1.176 > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
    echo "PASS seed $seed: $(grep -m1 'start-up:' "$log" | sed 's/^NOTE *cycle 0: //')"
    passed=$((passed + 1))
  else
    echo "FAIL seed $seed: see $log"
    grep -m 3 "^ERROR\|Assertion failed\|%Error" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
