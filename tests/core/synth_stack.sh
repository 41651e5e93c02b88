#!/bin/bash
# ============================================================================
# synth_stack.sh : trial synthesis and timing of rnc_stack_unit alone
# ============================================================================
# Usage: synth_stack.sh speed|area [out_dir]
# Flat LVT mapping at the slow corner with ideal wires, as in the flow's
# synthesis steps (Kogge-Stone adders, ABC speed script with the clock period
# as delay target). The area script stands in for the flat design, where ABC
# relaxes every path that is shorter than the worst one and may turn
# comparators back into ripple chains. The clock gates keep their RVT cell.
set -euo pipefail

script=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${2:-$root/build/stackfix/synth_$script}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
for group in AO OA SIMPLE INVBUF; do
  for lib in "$nldm"/asap7sc7p5t_${group}_LVT_SS_*.lib.gz; do
    zcat "$lib" > "$out/lib/$(basename "$lib" .gz)"
  done
done
cp "$nldm"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$out/lib/"
cp "$nldm"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/gate.lib"

libs=$(for lib in "$out"/lib/*.lib; do printf -- '-liberty %s ' "$lib"; done)
seq=$out/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
adders=$FLOW_HOME/platforms/common/lcu_kogge_stone.v
files="$root/rtl/rnc_pkg.sv $root/rtl/rnc_clock_gate.sv $root/rtl/rnc_stack_unit.sv"

printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$out/abc.constr"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
cat > "$out/synth.ys" <<YOSYS
read_liberty -lib $out/gate.lib
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top rnc_stack_unit $files
hierarchy -check -top rnc_stack_unit
synth -top rnc_stack_unit -flatten -run :fine -noabc -extra-map $adders
synth -top rnc_stack_unit -run fine: -noabc -extra-map $adders
rename -wire
opt -purge
techmap
opt -fast -purge
dfflibmap -liberty $seq $dont_use
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_$script.script $libs $dont_use -constr $out/abc.constr -D 1176
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out/stat.txt stat -top rnc_stack_unit $libs
write_verilog -noattr $out/rnc_stack_unit.v
YOSYS
yosys -q -l "$out/yosys.log" "$out/synth.ys" > /dev/null

# ----------------------------------------------------------------------------
# Timing: core clock, 35 ps uncertainty, 5 % derate, ideal wires
# ----------------------------------------------------------------------------
cat > "$out/sta.tcl" <<STA
foreach lib [glob $out/lib/*.lib] { read_liberty \$lib }
read_liberty $out/gate.lib
read_verilog $out/rnc_stack_unit.v
link_design rnc_stack_unit
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_case_analysis 0 [get_ports scan_en]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 60 -clock core_clk \$inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \$inputs
set_output_delay 0 -clock core_clk [all_outputs]
report_checks -path_delay max -format full -digits 0 -fields {fanout}
report_checks -path_delay max -format end -digits 0 -group_path_count 100000 > $out/endpoints.rpt
report_wns -digits 0
report_tns -digits 0
STA
sta -no_init -exit "$out/sta.tcl" > "$out/sta.rpt" 2>&1

grep -E "^ +[0-9]+ .* cells$" "$out/stat.txt" | tail -1
grep -E "^(wns|tns)" "$out/sta.rpt"
