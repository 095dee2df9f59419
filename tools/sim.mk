# Testbench runs: the simulator (poppy sim) and Verilator (poppy verilate), on the bench that design.json names,
# and the unit benches in tests/unit, built by poppy verilate

BUILD ?= build
SIM_THREADS ?= 2
SIM_SEED ?= 1

# LANES=2 or 4 builds inc with that lane count (INC_LANES); empty runs the design's own default.
LANES ?=
$(if $(filter-out 2 4,$(LANES)),$(error LANES is $(LANES), not 2 or 4))
SIM_DIR = $(BUILD)/sim$(if $(LANES),-lanes$(LANES))
SIM_DEFINES = $(if $(LANES),--define INC_LANES=$(LANES))
POPPY_VERSION := $(shell poppy --version 2>/dev/null)

# Sign-off takes the kit cells of the wrappers from Liberty; here they need models of their own.
BENCH_CELL_MODELS ?= tests/unit/regs/models/DFFASRHQNx1_ASAP7_75t_L.sv tests/unit/regs/models/ICGx1_ASAP7_75t_L.sv

.PHONY: bench bench-verilator

# One run for each plusargs entry, as sign-off runs them; the closing line counts passes and failures.
bench:
	@test -n "$(POPPY_VERSION)" || { echo "bench: poppy is not on PATH"; exit 1; }
	python3 tools/bench.py sim --out $(SIM_DIR)/poppy --threads $(SIM_THREADS) --seed $(SIM_SEED) $(SIM_DEFINES) \
	  $(addprefix --model ,$(BENCH_CELL_MODELS))

# The build folder holds Verilator's own files and stays out of the repository.
bench-verilator:
	@test -n "$(POPPY_VERSION)" || { echo "bench-verilator: poppy is not on PATH"; exit 1; }
	python3 tools/bench.py verilator --out $(SIM_DIR)/verilator --threads $(SIM_THREADS) --seed $(SIM_SEED) $(SIM_DEFINES) \
	  $(addprefix --model ,$(BENCH_CELL_MODELS))

# Unit benches, each at the design's lane count. Their makefiles take Verilator's command line, which the
# simulator's verilate front end accepts.
UNIT_BENCHES = fit output peak transform regs top
UNIT_VERILATOR = poppy verilate

.PHONY: units
units:
	@test -n "$(POPPY_VERSION)" || { echo "units: poppy is not on PATH"; exit 1; }
	@pass=0; fail=0; failed=""; \
	for unit in $(UNIT_BENCHES); do \
	  if $(MAKE) --no-print-directory -C tests/unit/$$unit run VERILATOR="$(UNIT_VERILATOR)" > /dev/null 2>&1; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); failed="$$failed $$unit"; fi; \
	done; \
	test -z "$$failed" || echo "units: failed:$$failed (run make -C tests/unit/NAME)"; \
	echo "units: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
