#!/bin/bash
# ============================================================================
# synth.sh : trial synthesis and timing of rnc_tester alone
# ============================================================================
# Usage: synth.sh L|R flat|hier [out_dir]
# Mirrors the flow's synthesis steps (slang, Kogge-Stone adders, no adder
# cells, ABC speed script) at the slow corner with ideal wires.
set -euo pipefail

vt=$1
mode=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${3:-$root/build/tester/synth_${mode}_${vt}VT}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
for group in AO OA SIMPLE INVBUF; do
  for lib in "$nldm"/asap7sc7p5t_${group}_${vt}VT_SS_*.lib.gz; do
    zcat "$lib" > "$out/lib/$(basename "$lib" .gz)"
  done
done
cp "$nldm"/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib "$out/lib/"

libs=$(for lib in "$out"/lib/*.lib; do printf -- '-liberty %s ' "$lib"; done)
seq=$out/lib/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
adders=$FLOW_HOME/platforms/common/lcu_kogge_stone.v
files="$root/rtl/rnc_pkg.sv $(ls "$root"/rtl/rnc_fp_*.sv "$root"/rtl/rnc_tester*.sv | tr '\n' ' ')"

printf 'set_driving_cell BUFx2_ASAP7_75t_%s\nset_load 3.898\n' "$vt" > "$out/abc.constr"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
if [ "$mode" = flat ]; then
  coarse="synth -top rnc_tester -flatten -run :fine -noabc -extra-map $adders"
else
  coarse="synth -top rnc_tester -run :fine -noabc; keep_hierarchy; synth -top rnc_tester -flatten -run coarse:fine -noabc -extra-map $adders"
fi

cat > "$out/synth.ys" <<YOSYS
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top rnc_tester $files
hierarchy -check -top rnc_tester
$coarse
synth -top rnc_tester -run fine: -noabc -extra-map $adders
opt -purge
techmap
opt -fast -purge
dfflibmap -liberty $seq $dont_use
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_speed.script $libs $dont_use -constr $out/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
tee -o $out/stat.txt stat -top rnc_tester $libs
write_verilog -noattr $out/rnc_tester.v
YOSYS
yosys -q -l "$out/yosys.log" "$out/synth.ys" > /dev/null

# ----------------------------------------------------------------------------
# Timing: core clock, 35 ps uncertainty, 5 % derate, ideal wires
# ----------------------------------------------------------------------------
cat > "$out/sta.tcl" <<STA
foreach lib [glob $out/lib/*.lib] { read_liberty \$lib }
read_verilog $out/rnc_tester.v
link_design rnc_tester
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 60 -clock core_clk \$inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_$vt -pin Y \$inputs
set_output_delay 0 -clock core_clk [all_outputs]
report_checks -path_delay max -format full -digits 0 -fields {fanout}
report_checks -path_delay max -format end -digits 0 -group_path_count 100000 > $out/endpoints.rpt
report_wns -digits 0
report_tns -digits 0
STA
sta -no_init -exit "$out/sta.tcl" > "$out/sta.rpt" 2>&1

grep -E "^ +[0-9]+ .* cells$" "$out/stat.txt" | tail -1
grep -E "^(wns|tns)" "$out/sta.rpt"
