# Clock-gating check in the simulator (poppy sim): make gating-check [GATING_RTL=DIR] [LANES=4],
# make gating-check-negative [LANES=4]
#
# Both builds of a run simulate side by side at GATING_THREADS each. LANES builds inc and the bench at that lane
# count, as make bench does, and each lane count has folders of its own.

BUILD ?= build
GATING_RTL ?= rtl
GATING_DESIGN ?= $(GATING_RTL)/../design.json
GATING_ALLOWED ?= tests/gating/allowed.txt
GATING_DIR ?= $(BUILD)/gating/check$(if $(LANES),-lanes$(LANES))
GATING_NEGATIVE_DIR ?= $(BUILD)/gating/negative$(if $(LANES),-lanes$(LANES))
GATING_RUNS ?=
GATING_NEGATIVE_RUNS ?= test=workload
GATING_THREADS ?= 2
GATING_SIM_VERSION := $(shell poppy --version 2>/dev/null)
GATING_SIM = poppy sim --threads $(GATING_THREADS) --build-threads $(GATING_THREADS) --seed 1 --timescale 1ns/1ps \
  --top inc_tb --top gating_probe
GATING_PREPARE = python3 scripts/gating_check.py prepare --rtl $(GATING_RTL) --design $(GATING_DESIGN) \
  --allowed $(GATING_ALLOWED) $(addprefix --model ,$(BENCH_CELL_MODELS)) $(if $(LANES),--lanes $(LANES))

# Both builds of every run, each run judged before the next is simulated so that its VCDs can go
define gating_runs
while read -r run plusargs; do \
  rm -rf $(1)/$$run && mkdir -p $(1)/$$run; \
  for build in real transparent; do \
    ( $(GATING_SIM) --cache $(1)/cache/$$build -f $(1)/$$build.f $$plusargs +gating_vcd=$(1)/$$run/$$build.vcd \
        > $(1)/$$run/$$build.log 2>&1; echo $$? > $(1)/$$run/$$build.status ) & \
  done; \
  wait; \
  python3 scripts/gating_check.py judge --work $(1) --run $$run || exit 1; \
done < $(1)/runs.txt
endef

.PHONY: gating-check gating-check-negative gating-inputs

gating-inputs:
	@test -n "$(GATING_SIM_VERSION)" || { echo "gating-check: FAIL poppy is not on PATH"; exit 1; }
	@command -v yosys > /dev/null || { echo "gating-check: FAIL yosys is not on PATH"; exit 1; }

gating-check: gating-inputs
	$(GATING_PREPARE) --work $(GATING_DIR) $(if $(GATING_RUNS),--runs $(GATING_RUNS))
	@$(call gating_runs,$(GATING_DIR))
	python3 scripts/gating_check.py summary --work $(GATING_DIR)

# A new gate on a copy of the RTL must pass when it is enabled with its register's load, and be found when it is
# enabled a cycle late
gating-check-negative: gating-inputs
	$(GATING_PREPARE) --work $(GATING_NEGATIVE_DIR)/good --variant good --runs $(GATING_NEGATIVE_RUNS)
	@$(call gating_runs,$(GATING_NEGATIVE_DIR)/good)
	python3 scripts/gating_check.py summary --work $(GATING_NEGATIVE_DIR)/good
	$(GATING_PREPARE) --work $(GATING_NEGATIVE_DIR)/broken --variant broken --runs $(GATING_NEGATIVE_RUNS)
	@$(call gating_runs,$(GATING_NEGATIVE_DIR)/broken)
	python3 scripts/gating_check.py summary --work $(GATING_NEGATIVE_DIR)/broken --expect-difference

# Port check in the simulator (poppy sim): make port-check [LANES=4], make port-check-negative [LANES=4]
#
# Release 1.0's RTL comes from the git history. Both builds of a run simulate side by side at PORT_THREADS each,
# and LANES builds both at that lane count.
PORT_RELEASE ?= 214a216
PORT_DIR ?= $(BUILD)/ports/check$(if $(LANES),-lanes$(LANES))
PORT_NEGATIVE_DIR ?= $(BUILD)/ports/negative$(if $(LANES),-lanes$(LANES))
PORT_RUNS ?=
PORT_NEGATIVE_RUNS ?= test=workload
PORT_THREADS ?= 2
PORT_SIM = poppy sim --threads $(PORT_THREADS) --build-threads $(PORT_THREADS) --seed 1 --timescale 1ns/1ps \
  --top inc_tb --top port_probe

define port_release
rm -rf $(1) && mkdir -p $(1)/release; \
git cat-file -e $(PORT_RELEASE)^{commit} 2>/dev/null \
  || { echo "port-check: FAIL commit $(PORT_RELEASE) is not in this checkout's history,"\
       "so release 1.0's RTL cannot be read"; exit 1; }; \
git archive $(PORT_RELEASE) rtl design.json | tar -x -C $(1)/release \
  || { echo "port-check: FAIL the RTL of $(PORT_RELEASE) could not be extracted"; exit 1; }
endef

define port_prepare
python3 scripts/port_check.py prepare --work $(1) --release-rtl $(1)/release/rtl \
  --release-design $(1)/release/design.json --release-name $(PORT_RELEASE) $(addprefix --model ,$(BENCH_CELL_MODELS)) \
  $(if $(LANES),--lanes $(LANES)) $(if $(2),--runs $(2))
endef

define port_runs
while read -r run plusargs; do \
  mkdir -p $(1)/$$run && rm -f $(1)/$$run/*; \
  for build in release current; do \
    ( $(PORT_SIM) --cache $(1)/cache/$$build -f $(1)/$$build.f $$plusargs +port_vcd=$(1)/$$run/$$build.vcd \
        > $(1)/$$run/$$build.log 2>&1; echo $$? > $(1)/$$run/$$build.status ) & \
  done; \
  wait; \
  python3 scripts/port_check.py judge --work $(1) --run $$run || exit 1; \
done < $(1)/runs.txt
endef

.PHONY: port-check port-check-negative port-inputs

port-inputs:
	@test -n "$(GATING_SIM_VERSION)" || { echo "port-check: FAIL poppy is not on PATH"; exit 1; }
	@command -v yosys > /dev/null || { echo "port-check: FAIL yosys is not on PATH"; exit 1; }
	@command -v git > /dev/null || { echo "port-check: FAIL git is not on PATH"; exit 1; }

port-check: port-inputs
	@$(call port_release,$(PORT_DIR))
	$(call port_prepare,$(PORT_DIR),$(PORT_RUNS))
	@$(call port_runs,$(PORT_DIR))
	python3 scripts/port_check.py summary --work $(PORT_DIR)

# A copy of the current RTL that drives m_axis_tdata differently while m_axis_tvalid is low must be found
port-check-negative: port-inputs
	@$(call port_release,$(PORT_NEGATIVE_DIR))
	$(call port_prepare,$(PORT_NEGATIVE_DIR),$(PORT_NEGATIVE_RUNS)) --broken
	@$(call port_runs,$(PORT_NEGATIVE_DIR))
	python3 scripts/port_check.py summary --work $(PORT_NEGATIVE_DIR) --expect-difference
