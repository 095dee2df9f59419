# Fit unit bench: make -C tests/unit/fit [vectors] [check-vectors] [run] [lint] [LANES=2|4]
# LANES picks the engine's lane count that the fit is built for, 2 by default as in the design.
ROOT := $(abspath ../../..)
VERILATOR ?= verilator
LANES ?= 2
$(if $(filter-out 2 4,$(LANES)),$(error LANES is $(LANES), not 2 or 4))
OUT := $(ROOT)/build/unit-fit/lanes$(LANES)
SOLVER_OUT := $(ROOT)/build/unit-fit/solver
CASES := $(ROOT)/tests/cases/unit/fit/cases.txt
SYSTEMS := $(ROOT)/tests/cases/unit/fit/systems.txt
SOURCES := $(ROOT)/rtl/inc_fit.sv $(ROOT)/rtl/inc_fit_solver.sv $(ROOT)/rtl/inc_fit_multiplier.sv \
           $(ROOT)/rtl/inc_fit_divider.sv $(ROOT)/rtl/inc_clock_gate.sv \
           $(ROOT)/tests/unit/regs/models/ICGx1_ASAP7_75t_L.sv
SOLVER_SOURCES := $(filter-out %/inc_fit.sv,$(SOURCES))
BENCH := $(ROOT)/tests/unit/fit/inc_fit_tb.sv
SOLVER_BENCH := $(ROOT)/tests/unit/fit/inc_fit_solver_tb.sv
VERILATE := $(VERILATOR) --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal

# Table latency, engine latency and jitter of each run
TIMINGS := 2,4,0 1,1,0 3,7,3 6,2,5

.PHONY: run vectors check-vectors lint

run: $(OUT)/fit/Vinc_fit_tb $(SOLVER_OUT)/Vinc_fit_solver_tb
	$(SOLVER_OUT)/Vinc_fit_solver_tb +cases=$(SYSTEMS) +verilator+rand+reset+2 +verilator+seed+1
	@set -e; for timing in $(TIMINGS); do \
	  set -- $$(echo $$timing | tr , ' '); \
	  $(OUT)/fit/Vinc_fit_tb +cases=$(CASES) +table_latency=$$1 +engine_latency=$$2 +jitter=$$3 \
	    +verilator+rand+reset+2 +verilator+seed+1; \
	done

$(OUT)/fit/Vinc_fit_tb: $(SOURCES) $(BENCH)
	mkdir -p $(OUT)
	$(VERILATE) -GLANES=$(LANES) --top-module inc_fit_tb -Mdir $(OUT)/fit $(BENCH) $(SOURCES)

$(SOLVER_OUT)/Vinc_fit_solver_tb: $(SOLVER_SOURCES) $(SOLVER_BENCH)
	mkdir -p $(SOLVER_OUT)
	$(VERILATE) --top-module inc_fit_solver_tb -Mdir $(SOLVER_OUT) $(SOLVER_BENCH) $(SOLVER_SOURCES)

vectors:
	cd $(ROOT) && python3 tests/unit/fit/gen_vectors.py --seed 1

check-vectors:
	cd $(ROOT) && python3 tests/unit/fit/gen_vectors.py --seed 1 --check

lint:
	verilator --lint-only -Wall -GLANES=$(LANES) --top-module inc_fit $(SOURCES)
