#!/bin/bash
# ============================================================================
# reset_x.sh : four-state reset simulation of the RTL or a netlist
# ============================================================================
# usage: scripts/reset_x.sh [--work DIR] rtl|NETLIST [PLUSARGS...]

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/gatesim/reset_x
timeout=1800

fail() {
  echo "FAIL reset-x: $*"
  exit 1
}

if [ "${1:-}" = "--work" ]; then
  work=$(mkdir -p "$2" && cd "$2" && pwd)
  shift 2
fi
[ $# -ge 1 ] || fail "no design given (rtl or a netlist)"
design=$1
shift

mkdir -p "$work" || fail "cannot create $work"
cd "$root"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
macros="tests/core/fakeram7_256x256.sv tests/core/fakeram7_256x32.sv tests/core/fakeram7_64x21.sv"
for file in $macros tb/rnc_reset_x_tb.sv; do
  [ -f "$file" ] || fail "no $file"
done
start=$(date +%s)

# ----------------------------------------------------------------------------
# RTL as Yosys elaborates it
# ----------------------------------------------------------------------------
# Icarus reads neither the unpacked array assignments nor the SVA of the
# RTL, so the RTL is elaborated by Yosys (slang front end, processes to
# multiplexers and flops, no optimization) and written out as Verilog. A
# multiplexer passes an unknown select on as X where an if statement would
# take its else branch, so this run is more pessimistic than RTL simulation.
if [ "$design" = "rtl" ]; then
  [ -f "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no clock gate model in $kit"
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
    fail "cannot read design.json"
  cat > "$work/blackboxes.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
endmodule
module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in,
                         input [255:0] wd_in, input clk, input ce_in);
endmodule
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in,
                        input [31:0] wd_in, input clk, input ce_in);
endmodule
module fakeram7_64x21 (output [20:0] rd_out, input [5:0] addr_in, input we_in,
                       input [20:0] wd_in, input clk, input ce_in);
endmodule
EOF
  timeout $timeout yosys -q -l "$work/elaborate.log" -p "
    read_verilog -lib $work/blackboxes.v
    read_slang --ignore-assertions --compat=vcs --top rnc $rtl
    hierarchy -top rnc
    proc
    opt_clean
    write_verilog -noattr $work/design.v" > /dev/null 2>&1 ||
    fail "RTL elaboration failed (log $work/elaborate.log)"
  models="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# ----------------------------------------------------------------------------
# Netlist with the kit's cell models
# ----------------------------------------------------------------------------
else
  [ -f "$design" ] || fail "no netlist $design"
  python3 scripts/scan_flush.py --prepare-only --work "$work" "$design" > "$work/prepare.log" 2>&1 ||
    fail "netlist preparation failed ($(tail -1 "$work/prepare.log"))"
  cat "$work/prepare.log"
  mv "$work/netlist.v" "$work/design.v"
  models="$work/cells.v"
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
timeout $timeout iverilog -g2012 -s rnc_reset_x_tb -o "$work/rnc_reset_x_tb.vvp" \
  tb/rnc_reset_x_tb.sv "$work/design.v" $models $macros > "$work/compile.log" 2>&1 ||
  fail "compile failed (log $work/compile.log)"
compiled=$(date +%s)

timeout $timeout vvp -n "$work/rnc_reset_x_tb.vvp" "$@" > "$work/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -v "\$finish called" "$work/run.log"
timing="compile $((compiled - start)) s, run $((finished - compiled)) s"

[ $status -eq 124 ] && fail "simulation timed out after $timeout s"
if [ $status -ne 0 ] || ! grep -q "^RESET-X PASS" "$work/run.log" || grep -q "^RESET-X FAIL" "$work/run.log"; then
  fail "$design, $timing (log $work/run.log)"
fi
echo "PASS reset-x: $design, $timing"
