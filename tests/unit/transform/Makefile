# Transform engine unit bench: make -C tests/unit/transform [vectors] [run]
ROOT := $(abspath ../../..)
OUT := $(ROOT)/build/transform/verilator
CASES := $(ROOT)/tests/cases/unit/transform
GROUPS := fit ports passes transforms
SOURCES := $(ROOT)/rtl/inc_transform.sv $(ROOT)/rtl/inc_butterfly.sv $(ROOT)/rtl/inc_twiddle.sv \
           $(ROOT)/rtl/inc_sram_256x128.sv $(ROOT)/tb/models/fakeram_256x128.sv
WRAPPERS := $(ROOT)/rtl/inc_sram_256x128.sv $(ROOT)/rtl/inc_sram_256x64.sv \
            $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram_256x64.sv
BENCH := $(ROOT)/tests/unit/transform/inc_transform_tb.sv

.PHONY: run vectors lint

run: $(OUT)/obj/Vinc_transform_tb $(OUT)/wrappers/Vinc_sram_tb
	@set -e; for group in $(GROUPS); do \
	  $(OUT)/obj/Vinc_transform_tb +commands=$(CASES)/$$group.txt +verilator+rand+reset+2 +verilator+seed+1; \
	done
	$(OUT)/wrappers/Vinc_sram_tb +verilator+rand+reset+2 +verilator+seed+1

$(OUT)/obj/Vinc_transform_tb: $(SOURCES) $(BENCH)
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal \
	  --top-module inc_transform_tb -Mdir $(OUT)/obj $(BENCH) $(SOURCES)

$(OUT)/wrappers/Vinc_sram_tb: $(WRAPPERS) $(ROOT)/tests/unit/transform/inc_sram_tb.sv
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal \
	  --top-module inc_sram_tb -Mdir $(OUT)/wrappers $(ROOT)/tests/unit/transform/inc_sram_tb.sv $(WRAPPERS)

vectors:
	cd $(ROOT) && python3 tests/unit/transform/gen_vectors.py --seed 1 --out tests/cases/unit/transform

lint:
	verilator --lint-only -Wall --top-module inc_transform $(SOURCES)
	verilator --lint-only -Wall --top-module inc_sram_256x64 $(ROOT)/rtl/inc_sram_256x64.sv \
	  $(ROOT)/tb/models/fakeram_256x64.sv
