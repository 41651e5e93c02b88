#!/bin/bash
# ============================================================================
# run.sh : build and run the core integration test with Verilator
# ============================================================================
# usage: tests/core/run.sh [plusargs...]

set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="tests/core/fakeram7_256x256.sv tests/core/fakeram7_256x32.sv tests/core/fakeram7_64x21.sv tests/core/ICGx1_ASAP7_75t_R.sv"
checks="tests/checks/rnc_window_checks.sv tests/checks/rnc_line_checks.sv tests/checks/rnc_park_checks.sv"
obj=build/core/test

mkdir -p "$obj"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module core_tb -Mdir "$obj" -o core_tb \
  $rtl $models $checks tests/core/core_tb.sv > "$obj/build.log" 2>&1 || { tail -40 "$obj/build.log"; exit 1; }

# Flops and memories start at random values
"$obj/core_tb" +verilator+rand+reset+2 "$@" | tee "$obj/run.log"
grep -q "core test: [0-9]* passed, 0 failed" "$obj/run.log"
