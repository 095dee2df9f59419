# Testbench runs: the simulator (poppy sim) and Verilator (poppy verilate), on the bench that design.json names

BUILD ?= build
SIM_DIR = $(BUILD)/sim
SIM_THREADS ?= 2
SIM_SEED ?= 1

bench_field = $(shell python3 -c 'import json, sys; print(" ".join(map(str, json.load(open("design.json"))["bench"]["$(1)"])))')
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(call bench_field,files)
BENCH_INCLUDES = $(addprefix -I,$(call bench_field,inc))
BENCH_PLUSARGS = $(call bench_field,plusargs)
POPPY_VERSION := $(shell poppy --version 2>/dev/null)

.PHONY: bench bench-verilator

bench:
	@test -n "$(POPPY_VERSION)" || { echo "bench: poppy is not on PATH"; exit 1; }
	@test -n "$(strip $(BENCH_FILES))" || { echo "bench: design.json names no bench files"; exit 1; }
	@mkdir -p $(SIM_DIR)
	poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(BENCH_TOP) \
	  $(BENCH_INCLUDES) $(BENCH_FILES) $(BENCH_PLUSARGS)

# The build folder holds Verilator's own files and stays out of the repository.
bench-verilator:
	@test -n "$(POPPY_VERSION)" || { echo "bench-verilator: poppy is not on PATH"; exit 1; }
	@test -n "$(strip $(BENCH_FILES))" || { echo "bench-verilator: design.json names no bench files"; exit 1; }
	@mkdir -p $(SIM_DIR)/verilator
	poppy verilate --binary --timing -j $(SIM_THREADS) --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/verilator \
	  -o $(BENCH_TOP) $(BENCH_INCLUDES) $(BENCH_FILES)
	$(SIM_DIR)/verilator/$(BENCH_TOP) +verilator+seed+$(SIM_SEED) $(BENCH_PLUSARGS)
