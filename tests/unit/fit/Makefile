# Fit unit bench: make -C tests/unit/fit [vectors] [check-vectors] [run] [lint]
ROOT := $(abspath ../../..)
OUT := $(ROOT)/build/fit/verilator
CASES := $(ROOT)/tests/cases/unit/fit/cases.txt
SYSTEMS := $(ROOT)/tests/cases/unit/fit/systems.txt
SOURCES := $(ROOT)/rtl/inc_fit.sv $(ROOT)/rtl/inc_fit_solver.sv $(ROOT)/rtl/inc_fit_multiplier.sv \
           $(ROOT)/rtl/inc_fit_divider.sv
SOLVER_SOURCES := $(filter-out %/inc_fit.sv,$(SOURCES))
BENCH := $(ROOT)/tests/unit/fit/inc_fit_tb.sv
SOLVER_BENCH := $(ROOT)/tests/unit/fit/inc_fit_solver_tb.sv
VERILATE := verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal

# Table latency, engine latency and jitter of each run
TIMINGS := 2,4,0 1,1,0 3,7,3 6,2,5

.PHONY: run vectors check-vectors lint

run: $(OUT)/fit/Vinc_fit_tb $(OUT)/solver/Vinc_fit_solver_tb
	$(OUT)/solver/Vinc_fit_solver_tb +cases=$(SYSTEMS) +verilator+rand+reset+2 +verilator+seed+1
	@set -e; for timing in $(TIMINGS); do \
	  set -- $$(echo $$timing | tr , ' '); \
	  $(OUT)/fit/Vinc_fit_tb +cases=$(CASES) +table_latency=$$1 +engine_latency=$$2 +jitter=$$3 \
	    +verilator+rand+reset+2 +verilator+seed+1; \
	done

$(OUT)/fit/Vinc_fit_tb: $(SOURCES) $(BENCH)
	mkdir -p $(OUT)
	$(VERILATE) --top-module inc_fit_tb -Mdir $(OUT)/fit $(BENCH) $(SOURCES)

$(OUT)/solver/Vinc_fit_solver_tb: $(SOLVER_SOURCES) $(SOLVER_BENCH)
	mkdir -p $(OUT)
	$(VERILATE) --top-module inc_fit_solver_tb -Mdir $(OUT)/solver $(SOLVER_BENCH) $(SOLVER_SOURCES)

vectors:
	cd $(ROOT) && python3 tests/unit/fit/gen_vectors.py --seed 1

check-vectors:
	cd $(ROOT) && python3 tests/unit/fit/gen_vectors.py --seed 1 --check

lint:
	verilator --lint-only -Wall --top-module inc_fit $(SOURCES)
