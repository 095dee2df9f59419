# Register file, crossings and reset synchronizer unit bench: make -C tests/unit/regs [run] [lint] [LANES=2|4]
# LANES sets the iteration limit as the design does, 1 at two lanes (the default) and 3 at four.
ROOT := $(abspath ../../..)
VERILATOR ?= verilator
LANES ?= 2
$(if $(filter-out 2 4,$(LANES)),$(error LANES is $(LANES), not 2 or 4))
MAX_ITERATIONS := $(if $(filter 4,$(LANES)),3,1)
OUT := $(ROOT)/build/unit-regs/lanes$(LANES)
SOURCES := $(ROOT)/rtl/inc_regs.sv $(ROOT)/rtl/inc_cdc.sv $(ROOT)/rtl/inc_sync.sv $(ROOT)/rtl/inc_reset_sync.sv \
           $(ROOT)/rtl/inc_clock_gate.sv
BENCH := $(ROOT)/tests/unit/regs/inc_regs_tb.sv $(ROOT)/tests/unit/regs/reset_sync_check.sv
SEEDS ?= 1 2 3

# The kit's cell models are UDPs without delays, and in Verilator the second flop of a chain takes the first one's
# new output on the same edge, so the bench uses models of its own for the two cells that the wrappers instantiate.
CELLS := $(ROOT)/tests/unit/regs/models/DFFASRHQNx1_ASAP7_75t_L.sv $(ROOT)/tests/unit/regs/models/ICGx1_ASAP7_75t_L.sv

.PHONY: run lint

run: $(OUT)/verilator/Vinc_regs_tb
	@set -e; for seed in $(SEEDS); do \
	  echo "seed $$seed"; \
	  $(OUT)/verilator/Vinc_regs_tb +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed; \
	done

$(OUT)/verilator/Vinc_regs_tb: $(SOURCES) $(BENCH) $(CELLS)
	mkdir -p $(OUT)/verilator
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal \
	  -GMAX_ITERATIONS=$(MAX_ITERATIONS) --top-module inc_regs_tb -Mdir $(OUT)/verilator \
	  $(BENCH) $(SOURCES) $(CELLS)

lint:
	verilator --lint-only -Wall -GMAX_ITERATIONS=$(MAX_ITERATIONS) --top-module inc_regs $(ROOT)/rtl/inc_regs.sv
	verilator --lint-only -Wall -GMAX_ITERATIONS=$(MAX_ITERATIONS) --top-module inc_cdc $(ROOT)/rtl/inc_cdc.sv \
	  $(ROOT)/rtl/inc_sync.sv
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module inc_reset_sync $(ROOT)/rtl/inc_reset_sync.sv $(CELLS)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module inc_clock_gate $(ROOT)/rtl/inc_clock_gate.sv $(CELLS)
