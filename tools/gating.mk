# Clock-gating check in the simulator (poppy sim): make gating-check [GATING_RTL=DIR], make gating-check-negative

BUILD ?= build
GATING_RTL ?= rtl
GATING_DESIGN ?= $(GATING_RTL)/../design.json
GATING_ALLOWED ?= tests/gating/allowed.txt
GATING_DIR ?= $(BUILD)/gating/check
GATING_NEGATIVE_DIR ?= $(BUILD)/gating/negative
GATING_RUNS ?= core_reset fabric_reset overlap config backpressure framing latency workload
GATING_NEGATIVE_RUNS ?= workload
GATING_THREADS ?= 2
GATING_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(GATING_DESIGN) 2>/dev/null)
GATING_SIM_VERSION := $(shell poppy --version 2>/dev/null)
GATING_SIM = poppy sim --threads $(GATING_THREADS) --build-threads $(GATING_THREADS) --seed 1 --timescale 1ns/1ps \
  --top inc_tb --top gating_probe
GATING_PREPARE = python3 scripts/gating_check.py prepare --rtl $(GATING_RTL) --design $(GATING_DESIGN) \
  --allowed $(GATING_ALLOWED) $(addprefix --model ,$(BENCH_CELL_MODELS))

# Both builds of every run, each run judged before the next is simulated so that its VCDs can go
define gating_runs
for run in $(2); do \
  rm -rf $(1)/$$run && mkdir -p $(1)/$$run; \
  for build in real transparent; do \
    $(GATING_SIM) --cache $(1)/cache -f $(1)/$$build.f +test=$$run +period_ns=$(GATING_PERIOD) \
      +gating_vcd=$(1)/$$run/$$build.vcd > $(1)/$$run/$$build.log 2>&1; \
    echo $$? > $(1)/$$run/$$build.status; \
  done; \
  python3 scripts/gating_check.py judge --work $(1) --run $$run || exit 1; \
done
endef

.PHONY: gating-check gating-check-negative gating-inputs

gating-inputs:
	@test -n "$(GATING_SIM_VERSION)" || { echo "gating-check: FAIL poppy is not on PATH"; exit 1; }
	@command -v yosys > /dev/null || { echo "gating-check: FAIL yosys is not on PATH"; exit 1; }
	@test -n "$(GATING_PERIOD)" || { echo "gating-check: FAIL no clock period in $(GATING_DESIGN)"; exit 1; }

gating-check: gating-inputs
	$(GATING_PREPARE) --work $(GATING_DIR)
	@$(call gating_runs,$(GATING_DIR),$(GATING_RUNS))
	python3 scripts/gating_check.py summary --work $(GATING_DIR) --runs $(GATING_RUNS)

# A new gate on a copy of the RTL must pass when it is enabled with its register's load, and be found when it is
# enabled a cycle late
gating-check-negative: gating-inputs
	$(GATING_PREPARE) --work $(GATING_NEGATIVE_DIR)/good --variant good
	@$(call gating_runs,$(GATING_NEGATIVE_DIR)/good,$(GATING_NEGATIVE_RUNS))
	python3 scripts/gating_check.py summary --work $(GATING_NEGATIVE_DIR)/good --runs $(GATING_NEGATIVE_RUNS)
	$(GATING_PREPARE) --work $(GATING_NEGATIVE_DIR)/broken --variant broken
	@$(call gating_runs,$(GATING_NEGATIVE_DIR)/broken,$(GATING_NEGATIVE_RUNS))
	python3 scripts/gating_check.py summary --work $(GATING_NEGATIVE_DIR)/broken --runs $(GATING_NEGATIVE_RUNS) \
	  --expect-difference
