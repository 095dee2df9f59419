# Top-level smoke bench: make -C tests/unit/top [run] [lint] [LANES=2|4]
# Each case of tests/cases goes through the whole design once, with every east
# beat compared. GAP and STALL set the percentage of idle west cycles and of
# low m_axis_tready, SPACING the cycles between the starts of input symbols.
# LANES builds the block with that lane count, 2 by default as in the design,
# and two lanes are compared with the outputs in tests/cases/lanes2.
ROOT := $(abspath ../../..)
VERILATOR ?= verilator
LANES ?= 2
$(if $(filter-out 2 4,$(LANES)),$(error LANES is $(LANES), not 2 or 4))
OUT := $(ROOT)/build/unit-top/lanes$(LANES)
CASES ?= workload latency backpressure corners_obs corners_peaks corners_scale corners_loop config framing reset
GAP ?= 0
STALL ?= 0
SPACING ?= 0
SEED ?= 1
THREADS ?= 2

# Simulation views of the kit cells and macros that the wrappers instantiate
MODELS := $(ROOT)/tests/unit/regs/models/DFFASRHQNx1_ASAP7_75t_L.sv \
          $(ROOT)/tests/unit/regs/models/ICGx1_ASAP7_75t_L.sv \
          $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram_256x64.sv
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/inc.f))
BENCH := $(ROOT)/tests/unit/top/inc_smoke_tb.sv

.PHONY: run lint

run: $(OUT)/obj/Vinc_smoke_tb
	@set -e; for name in $(CASES); do \
	  $(OUT)/obj/Vinc_smoke_tb +case=$(ROOT)/tests/cases/$$name +gap=$(GAP) +stall=$(STALL) +spacing=$(SPACING) \
	    +verilator+rand+reset+2 +verilator+seed+$(SEED) | grep -E '^(PASS|FAIL|symbol)'; \
	done

$(OUT)/obj/Vinc_smoke_tb: $(BENCH) $(RTL) $(MODELS)
	mkdir -p $(OUT)
	$(VERILATOR) --binary --timing -j $(THREADS) --x-assign unique --x-initial unique -Wno-fatal -GLANES=$(LANES) \
	  --top-module inc_smoke_tb -Mdir $(OUT)/obj $(BENCH) $(RTL) $(MODELS)

lint:
	cd $(ROOT) && verilator --lint-only -Wall --timescale 1ns/1ps -GLANES=$(LANES) -f rtl/inc.f --top-module inc \
	  $(MODELS)
