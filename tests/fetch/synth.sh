#!/usr/bin/env bash
# ============================================================================
# synth.sh : trial synthesis of the fetch unit for its cell count
# ============================================================================
# Run from the repository root: tests/fetch/synth.sh [ENTRIES]. Macros and the
# clock gate stay black boxes. Maps to the ASAP7 RVT cells at the slow corner
# with the flow's don't-use list, then reports cells and the worst paths with
# ideal clocks and no wires.

set -eu

entries=${1:-24}
out=${FETCH_OUT:-build/fetch}/synth_$entries
lib=$out/lib
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$lib"

for group in AO OA SIMPLE INVBUF; do
  [ -s "$lib/$group.lib" ] || zcat "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$lib/$group.lib"
done
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib/SEQ.lib"

sed "s/localparam int WINDOW_ENTRIES = [0-9]*;/localparam int WINDOW_ENTRIES = $entries;/" \
  rtl/rnc_pkg.sv > "$out/rnc_pkg.sv"

printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$out/abc.constr"

dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7*"
cells="-liberty $lib/SIMPLE.lib -liberty $lib/AO.lib -liberty $lib/OA.lib -liberty $lib/INVBUF.lib -liberty $lib/SEQ.lib"

cat > "$out/synth.ys" <<SCRIPT
read_liberty -lib $nldm/fakeram7_64x21.lib
read_liberty -lib $nldm/fakeram7_256x256.lib
read_liberty -lib $lib/SEQ.lib
read_slang --ignore-assertions --compat=vcs --top rnc_fetch $out/rnc_pkg.sv rtl/rnc_clock_gate.sv rtl/rnc_sram_64x21.sv \
  rtl/rnc_sram_256x256.sv rtl/rnc_window.sv rtl/rnc_cache.sv rtl/rnc_fill.sv \
  rtl/rnc_miss_queue.sv rtl/rnc_fetch.sv
hierarchy -top rnc_fetch
stat
synth -top rnc_fetch -flatten
dfflibmap -liberty $lib/SEQ.lib $dont_use
abc -D 1176 -script $FLOW_HOME/scripts/abc_speed.script -constr $out/abc.constr $cells $dont_use
opt_clean
stat $cells
write_verilog -noattr $out/rnc_fetch.v
SCRIPT

yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null
sed -n '/Printing statistics/,$p' "$out/synth.log" | grep -E "cells$|Chip area|DFF|ICG|fakeram" | tail -12

# Register-to-register paths with ideal clocks and no wires, as a first look
cat > "$out/sta.tcl" <<SCRIPT
foreach file [glob $lib/*.lib] { read_liberty \$file }
read_liberty $nldm/fakeram7_64x21.lib
read_liberty $nldm/fakeram7_256x256.lib
read_verilog $out/rnc_fetch.v
link_design rnc_fetch
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty 35 [get_clocks core_clk]
report_checks -to [get_pins -hierarchical */D] -path_delay max -format end -group_path_count 5
report_checks -to [get_pins -hierarchical */D] -path_delay max -fields {fanout}
exit
SCRIPT
sta -no_splash -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || true
grep -A4 "^Endpoint" "$out/sta.log" | head -5
grep -E "slack" "$out/sta.log" | tail -1
