# ============================================================================
# Makefile : unit test of rnc_tester against the exact golden model
# ============================================================================

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/tester
COUNT   ?= 4000
SEED    ?= 1
PYTHON  ?= python3
RTL     := $(ROOT)/rtl/rnc_pkg.sv $(wildcard $(ROOT)/rtl/rnc_fp_*.sv) $(wildcard $(ROOT)/rtl/rnc_tester*.sv)
LINT    := -Wno-fatal -Wno-DECLFILENAME

.PHONY: test clean

test: $(BUILD)/sim/Vtester_tb $(BUILD)/multiplier/Vmultiplier_tb
	$(BUILD)/multiplier/Vmultiplier_tb | tee $(BUILD)/multiplier.log
	grep -q "multiplier_tb: PASS" $(BUILD)/multiplier.log
	$(PYTHON) golden.py --count $(COUNT) --seed $(SEED) --out $(BUILD)/vectors.hex
	$(BUILD)/sim/Vtester_tb +vectors=$(BUILD)/vectors.hex | tee $(BUILD)/sim.log
	grep -q "tester_tb: PASS" $(BUILD)/sim.log

$(BUILD)/sim/Vtester_tb: $(RTL) tester_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 $(LINT) --top-module tester_tb \
	  --Mdir $(BUILD)/sim -o Vtester_tb $(RTL) tester_tb.sv

$(BUILD)/multiplier/Vmultiplier_tb: $(ROOT)/rtl/rnc_fp_mul.sv $(ROOT)/rtl/rnc_fp_adder.sv $(ROOT)/rtl/rnc_fp_carry_tree.sv multiplier_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 $(LINT) --top-module multiplier_tb \
	  --Mdir $(BUILD)/multiplier -o Vmultiplier_tb $(ROOT)/rtl/rnc_fp_mul.sv $(ROOT)/rtl/rnc_fp_adder.sv $(ROOT)/rtl/rnc_fp_carry_tree.sv multiplier_tb.sv

clean:
	rm -rf $(BUILD)/sim $(BUILD)/multiplier $(BUILD)/vectors.hex $(BUILD)/sim.log $(BUILD)/multiplier.log
