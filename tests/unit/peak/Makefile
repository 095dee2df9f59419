# Peak locator unit bench: make -C tests/unit/peak [vectors] [check] [run] [lint] [synth]
# The locator has no lane count. Its gap cases send a word every one to three cycles, which
# covers the two-lane pass 10 with its word every second cycle, so there is no LANES here.
ROOT := $(abspath ../../..)
VERILATOR ?= verilator
OUT := $(ROOT)/build/peak
SOURCES := $(ROOT)/rtl/inc_peak.sv $(ROOT)/rtl/inc_peak_group.sv $(ROOT)/rtl/inc_peak_list.sv \
           $(ROOT)/rtl/inc_clock_gate.sv $(ROOT)/tests/unit/regs/models/ICGx1_ASAP7_75t_L.sv
BENCH := $(ROOT)/tests/unit/peak/inc_peak_tb.sv
CASES := $(ROOT)/tests/cases/unit/peak/cases.txt
SEED ?= 1

.PHONY: run vectors check lint synth

run: $(OUT)/verilator/Vinc_peak_tb
	cd $(ROOT) && $(OUT)/verilator/Vinc_peak_tb +cases=$(CASES) +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(OUT)/verilator/Vinc_peak_tb: $(SOURCES) $(BENCH)
	mkdir -p $(OUT)/verilator
	$(VERILATOR) --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal \
	  --top-module inc_peak_tb -Mdir $(OUT)/verilator $(BENCH) $(SOURCES)

vectors:
	cd $(ROOT) && python3 tests/unit/peak/gen_vectors.py

check:
	cd $(ROOT) && python3 tests/unit/peak/gen_vectors.py --check

lint:
	verilator --lint-only -Wall --top-module inc_peak $(SOURCES)

# A quick synthesis for the cell count, mapped to the LVT cells at SS
synth:
	mkdir -p $(OUT)/synth
	cd $(OUT)/synth && TMPDIR=/tmp yosys -q -l synth.log -c $(ROOT)/tests/unit/peak/synth.tcl
	grep -E 'cells$$|Chip area' $(OUT)/synth/cells.rpt
