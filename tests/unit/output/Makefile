# Output unit bench: make -C tests/unit/output [run] [lint]
# The output unit has no lane count. Its gap symbols send a spectrum word every one to three
# cycles, which covers the two-lane pass 10 with its word every second cycle, so there is no LANES here.
ROOT := $(abspath ../../..)
VERILATOR ?= verilator
OUT := $(ROOT)/build/output
SEEDS ?= 1 2 3
SOURCES := $(ROOT)/rtl/inc_output.sv $(ROOT)/rtl/inc_symbol_store.sv $(ROOT)/rtl/inc_sram_256x128.sv \
           $(ROOT)/rtl/inc_clock_gate.sv
MODELS := $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tests/unit/regs/models/ICGx1_ASAP7_75t_L.sv
BENCH := $(ROOT)/tests/unit/output/inc_output_tb.sv

.PHONY: run lint

run: $(OUT)/verilator/Vinc_output_tb
	@set -e; for seed in $(SEEDS); do \
	  $(OUT)/verilator/Vinc_output_tb +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed; \
	done

$(OUT)/verilator/Vinc_output_tb: $(SOURCES) $(MODELS) $(BENCH)
	mkdir -p $(OUT)/verilator
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal \
	  --top-module inc_output_tb -Mdir $(OUT)/verilator $(BENCH) $(SOURCES) $(MODELS)

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module inc_output $(SOURCES) $(MODELS)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module inc_symbol_store $(ROOT)/rtl/inc_symbol_store.sv \
	  $(ROOT)/rtl/inc_sram_256x128.sv $(ROOT)/tb/models/fakeram_256x128.sv
