# Transform engine unit bench: make -C tests/unit/transform [vectors] [run] [lint] [LANES=2|4]
# LANES picks the engine's lane count, 2 by default as in the design.
ROOT := $(abspath ../../..)
VERILATOR ?= verilator
LANES ?= 2
$(if $(filter-out 2 4,$(LANES)),$(error LANES is $(LANES), not 2 or 4))
OUT := $(ROOT)/build/unit-transform/lanes$(LANES)
WRAPPERS_OUT := $(ROOT)/build/unit-transform/wrappers
CASES := $(ROOT)/tests/cases/unit/transform
GROUPS := fit ports passes transforms
SOURCES := $(ROOT)/rtl/inc_transform.sv $(ROOT)/rtl/inc_butterfly.sv $(ROOT)/rtl/inc_twiddle.sv \
           $(ROOT)/rtl/inc_sram_256x128.sv $(ROOT)/tb/models/fakeram_256x128.sv \
           $(ROOT)/rtl/inc_clock_gate.sv $(ROOT)/tests/unit/regs/models/ICGx1_ASAP7_75t_L.sv
WRAPPERS := $(ROOT)/rtl/inc_sram_256x128.sv $(ROOT)/rtl/inc_sram_256x64.sv \
            $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram_256x64.sv \
            $(ROOT)/rtl/inc_clock_gate.sv $(ROOT)/tests/unit/regs/models/ICGx1_ASAP7_75t_L.sv
BENCH := $(ROOT)/tests/unit/transform/inc_transform_tb.sv

.PHONY: run vectors lint

run: $(OUT)/obj/Vinc_transform_tb $(WRAPPERS_OUT)/Vinc_sram_tb
	@set -e; for group in $(GROUPS); do \
	  $(OUT)/obj/Vinc_transform_tb +commands=$(CASES)/$$group.txt +verilator+rand+reset+2 +verilator+seed+1; \
	done
	$(WRAPPERS_OUT)/Vinc_sram_tb +verilator+rand+reset+2 +verilator+seed+1

$(OUT)/obj/Vinc_transform_tb: $(SOURCES) $(BENCH)
	mkdir -p $(OUT)
	$(VERILATOR) --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal -GLANES=$(LANES) \
	  --top-module inc_transform_tb -Mdir $(OUT)/obj $(BENCH) $(SOURCES)

$(WRAPPERS_OUT)/Vinc_sram_tb: $(WRAPPERS) $(ROOT)/tests/unit/transform/inc_sram_tb.sv
	mkdir -p $(WRAPPERS_OUT)
	$(VERILATOR) --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal \
	  --top-module inc_sram_tb -Mdir $(WRAPPERS_OUT) $(ROOT)/tests/unit/transform/inc_sram_tb.sv $(WRAPPERS)

vectors:
	cd $(ROOT) && python3 tests/unit/transform/gen_vectors.py --seed 1 --out tests/cases/unit/transform

lint:
	verilator --lint-only -Wall -GLANES=$(LANES) --top-module inc_transform $(SOURCES)
	verilator --lint-only -Wall --top-module inc_sram_256x64 $(ROOT)/rtl/inc_sram_256x64.sv \
	  $(ROOT)/tb/models/fakeram_256x64.sv
