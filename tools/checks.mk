# The project's own checks beside sign-off (the simulator poppy, laypnr): make checks
#
# checks runs every one of them, even after a failure, and fails if any failed or could not run.

BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
CHECK_DEF ?= $(BUILD)/route/inc_final.def
CHECK_NETLIST ?= $(BUILD)/route/inc_final.v
CHECK_CHAINS ?= $(BUILD)/place/scan_chains.txt
CHECK_THREADS ?= 2
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit
CHECK_SIM_VERSION := $(shell poppy --version 2>/dev/null)
CHECK_PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

CHECKS = check-vt-share check-floorplan scan-shift xcheck-rtl xcheck-netlist clock-tree

.PHONY: checks check-vt-share scan-shift xcheck xcheck-rtl xcheck-netlist clock-tree check-tools

checks:
	@pass=0; fail=0; failed=""; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$check"; fi; \
	done; \
	test -z "$$failed" || echo "checks: failed:$$failed"; \
	echo "checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

check-tools:
	@test -n "$(CHECK_SIM_VERSION)" || { echo "checks: poppy is not on PATH"; exit 1; }
	@test -n "$(CHECK_PNR_VERSION)" || { echo "checks: laypnr is not on PATH"; exit 1; }

# Vt share of the routed netlist, which timing repair may have moved since synthesis
check-vt-share: $(CHECK_NETLIST)
	python3 scripts/vt_share.py $<

# check-floorplan (pnr.mk) judges the placed DEF, before the tree and hold buffers add their area.

# Parasitics, extracted once for every corner
CHECK_SPEF = $(CHECKS_DIR)/parasitics/inc_final.spef

$(CHECK_SPEF): $(CHECK_DEF) scripts/extract_parasitics.tcl | check-tools
	@mkdir -p $(@D)
	STAGE_DEF=$< SPEF=$@.new $(CHECK_PNR) -log $(@D)/extract.log scripts/extract_parasitics.tcl > /dev/null 2>&1 \
	  || { grep -E 'FAIL|ERROR|Error' $(@D)/extract.log | head -5; echo "checks: extraction of $< failed, see $(@D)/extract.log"; exit 1; }
	@mv $@.new $@

# Scan shift: every chain traced, then shifted with zero delay and with the layout's delays at SS and FF
# (late and early). The simulator judges no timing check; the number it reports is printed for reference.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_SDF_RUNS = SS:max FF:min

$(SCAN_DIR)/inc_final_%.sdf: $(CHECK_DEF) $(CHECK_SPEF) scripts/read_corner.tcl scripts/write_sdf.tcl | check-tools
	@mkdir -p $(@D)
	CORNER=$* STAGE_DEF=$(CHECK_DEF) SDC=constraints/shift.sdc SPEF=$(CHECK_SPEF) SDF=$@.new \
	  $(CHECK_PNR) -log $(@D)/sdf_$*.log scripts/write_sdf.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(@D)/sdf_$*.log | head -5; echo "checks: no $* delays, see $(@D)/sdf_$*.log"; exit 1; }
	@mv $@.new $@

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS) $(foreach run,$(SCAN_SDF_RUNS),$(SCAN_DIR)/inc_final_$(firstword $(subst :, ,$(run))).sdf) | check-tools
	python3 scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --work $(SCAN_DIR)
	@status=0; \
	$(CHECK_SIM) -nospecify -f $(SCAN_DIR)/files.f --top scan_shift_tb > $(SCAN_DIR)/zero.log 2>&1; \
	python3 scripts/scan_shift.py judge --work $(SCAN_DIR) --log $(SCAN_DIR)/zero.log --status $$? --run "zero delay" || status=1; \
	for run in $(SCAN_SDF_RUNS); do \
	  corner=$${run%%:*}; delays=$${run##*:}; \
	  $(CHECK_SIM) +neg_tchk -sdf $$delays:scan_shift_tb.dut=$(abspath $(SCAN_DIR))/inc_final_$$corner.sdf \
	    -tchk_report $(SCAN_DIR)/timing_checks_$$corner.tsv -f $(SCAN_DIR)/files.f --top scan_shift_tb > $(SCAN_DIR)/$$corner.log 2>&1; \
	  result=$$?; \
	  grep -E '^\[(sdf|tchk)\]' $(SCAN_DIR)/$$corner.log | cut -c1-160; \
	  python3 scripts/scan_shift.py judge --work $(SCAN_DIR) --log $(SCAN_DIR)/$$corner.log --status $$result \
	    --run "$$corner delays" || status=1; \
	done; \
	exit $$status

# Four-state reset check of the RTL and of the routed netlist
XCHECK_DIR = $(CHECKS_DIR)/xcheck

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: | check-tools
	python3 scripts/xcheck.py prepare --rtl --work $(XCHECK_DIR)/rtl
	@$(CHECK_SIM) -f $(XCHECK_DIR)/rtl/files.f --top xcheck_tb > $(XCHECK_DIR)/rtl/sim.log 2>&1; \
	python3 scripts/xcheck.py judge --work $(XCHECK_DIR)/rtl --log $(XCHECK_DIR)/rtl/sim.log --status $$?

xcheck-netlist: $(CHECK_NETLIST) | check-tools
	python3 scripts/xcheck.py prepare --netlist $(CHECK_NETLIST) --work $(XCHECK_DIR)/netlist
	@$(CHECK_SIM) -nospecify -f $(XCHECK_DIR)/netlist/files.f --top xcheck_tb > $(XCHECK_DIR)/netlist/sim.log 2>&1; \
	python3 scripts/xcheck.py judge --work $(XCHECK_DIR)/netlist --log $(XCHECK_DIR)/netlist/sim.log --status $$?

# Clock tree at each corner, one session a corner
CLOCK_DIR = $(CHECKS_DIR)/clock_tree
CLOCK_CORNERS = SS TT FF

clock-tree: $(CHECK_DEF) $(CHECK_SPEF) | check-tools
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CORNER=$$corner STAGE_DEF=$(CHECK_DEF) SDC=constraints/func.sdc SPEF=$(CHECK_SPEF) REPORT=$(CLOCK_DIR)/$$corner.tsv \
	    $(CHECK_PNR) -log $(CLOCK_DIR)/$$corner.log scripts/clock_tree.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^clock_tree:|ERROR|^Error' $(CLOCK_DIR)/$$corner.log || { echo "clock_tree: FAIL $$corner printed nothing"; status=1; }; \
	done; \
	exit $$status
