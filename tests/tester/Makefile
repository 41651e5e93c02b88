# ============================================================================
# Makefile : unit test of rnc_tester against the exact golden model
# ============================================================================

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/tester
COUNT   ?= 4000
SEED    ?= 1
PYTHON  ?= python3
SOURCES := $(ROOT)/rtl/rnc_pkg.sv $(wildcard $(ROOT)/rtl/rnc_fp_*.sv) \
           $(wildcard $(ROOT)/rtl/rnc_tester*.sv) tester_tb.sv

.PHONY: test clean

test: $(BUILD)/sim/Vtester_tb
	$(PYTHON) golden.py --count $(COUNT) --seed $(SEED) --out $(BUILD)/vectors.hex
	$(BUILD)/sim/Vtester_tb +vectors=$(BUILD)/vectors.hex | tee $(BUILD)/sim.log
	grep -q "tester_tb: PASS" $(BUILD)/sim.log

$(BUILD)/sim/Vtester_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME \
	  --top-module tester_tb --Mdir $(BUILD)/sim -o Vtester_tb $(SOURCES)

clean:
	rm -rf $(BUILD)/sim $(BUILD)/vectors.hex $(BUILD)/sim.log
