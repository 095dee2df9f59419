# The project's own checks beside sign-off (the simulator poppy, laypnr): make checks
#
# checks runs every one of them, even after a failure, and fails if any failed or could not run. Like
# sign-off they judge what the flow has built and build none of it, so a missing layout fails them. The
# benches of scan shift and the reset check take the level's top, with the defines of its design file.

BUILD ?= build
LEVEL ?= inc
TOP ?= $(LEVEL)
LEVEL_BUILD ?= $(BUILD)
CHECKS_DIR ?= $(LEVEL_BUILD)/checks
CHECK_DEF ?= $(LEVEL_BUILD)/route/$(TOP)_final.def
CHECK_NETLIST ?= $(LEVEL_BUILD)/route/$(TOP)_final.v
CHECK_CHAINS ?= $(LEVEL_BUILD)/place/scan_chains.txt
CHECK_PLACED_DEF ?= $(LEVEL_BUILD)/place/$(TOP)_placed.def
# The level's design file, as its sign-off configuration names it, gives the benches their top and defines
CHECK_DESIGN ?= $(shell sed -n 's/^design *= *"\(.*\)"$$/\1/p' signoff/$(LEVEL).toml)
CHECK_THREADS ?= 2
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit
CHECK_SIM_VERSION := $(shell poppy --version 2>/dev/null)
CHECK_PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

CHECKS = check-vt-share check-floorplan-placed check-ports-routed scan-shift xcheck-rtl xcheck-netlist clock-tree

.PHONY: checks check-design check-inputs check-vt-share check-floorplan-placed check-ports-routed check-parasitics scan-shift xcheck xcheck-rtl \
  xcheck-netlist clock-tree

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

# Tools and the routed layout
check-design:
	@test -s "$(CHECK_DESIGN)" || { echo "checks: signoff/$(LEVEL).toml names no design file for $(LEVEL)"; exit 1; }

check-inputs: check-design
	@test -n "$(CHECK_SIM_VERSION)" || { echo "checks: poppy is not on PATH"; exit 1; }
	@test -n "$(CHECK_PNR_VERSION)" || { echo "checks: laypnr is not on PATH"; exit 1; }
	@for file in $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_CHAINS); do \
	  test -s $$file || { echo "checks: no $$file, so the layout cannot be judged"; exit 1; }; \
	done

# Vt share of the routed netlist, which timing repair may have moved since synthesis
check-vt-share: check-inputs
	python3 scripts/vt_share.py $(CHECK_NETLIST)

# The floorplan check on the placed DEF, before the tree and hold buffers add their area
check-floorplan-placed:
	@test -s $(CHECK_PLACED_DEF) || { echo "checks: no $(CHECK_PLACED_DEF)"; exit 1; }
	@test -s $(PLACE_DIR)/synchronizers_elaborated.txt || { echo "checks: no $(PLACE_DIR)/synchronizers_elaborated.txt"; exit 1; }
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --def $(CHECK_PLACED_DEF) \
	  --synchronizers $(PLACE_DIR)/synchronizers_elaborated.txt

# Port registers on the routed layout, since the tree, routing and ECO stages could move them
check-ports-routed:
	@test -s $(CHECK_DEF) || { echo "checks: no $(CHECK_DEF)"; exit 1; }
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --def $(CHECK_DEF) --checks ports

# Parasitics, extracted once for every corner and again only when the layout's content changes
CHECK_SPEF = $(CHECKS_DIR)/parasitics/$(TOP)_final.spef

check-parasitics: check-inputs
	@mkdir -p $(dir $(CHECK_SPEF))
	@python3 tools/stamp.py $(CHECK_SPEF).stamp $(CHECK_DEF) scripts/extract_parasitics.tcl flow/settings.tcl \
	  --setting "tool=$(CHECK_PNR_VERSION)"
	@if [ ! -s $(CHECK_SPEF) ] || [ $(CHECK_SPEF).stamp -nt $(CHECK_SPEF) ]; then \
	  echo "extracting $(CHECK_DEF)"; \
	  STAGE_DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF).new $(CHECK_PNR) -log $(dir $(CHECK_SPEF))extract.log \
	    scripts/extract_parasitics.tcl > /dev/null 2>&1 \
	    || { grep -E 'FAIL|ERROR|Error' $(dir $(CHECK_SPEF))extract.log | head -5; \
	         echo "checks: extraction of $(CHECK_DEF) failed, see $(dir $(CHECK_SPEF))extract.log"; exit 1; }; \
	  mv $(CHECK_SPEF).new $(CHECK_SPEF); \
	fi

# Scan shift: every chain traced, then shifted with zero delay and with the layout's delays at SS and FF
# (late and early). The simulator judges no timing check; the number it reports is printed for reference.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_SDF_RUNS = SS:max FF:min

scan-shift: check-parasitics
	python3 scripts/scan_shift.py prepare --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --work $(SCAN_DIR)
	@status=0; \
	$(CHECK_SIM) -nospecify -f $(SCAN_DIR)/files.f --top scan_shift_tb > $(SCAN_DIR)/zero.log 2>&1; \
	python3 scripts/scan_shift.py judge --work $(SCAN_DIR) --log $(SCAN_DIR)/zero.log --status $$? --run "zero delay" || status=1; \
	for run in $(SCAN_SDF_RUNS); do \
	  corner=$${run%%:*}; delays=$${run##*:}; sdf=$(abspath $(SCAN_DIR))/$(TOP)_final_$$corner.sdf; \
	  python3 tools/stamp.py $$sdf.stamp $(CHECK_SPEF) scripts/read_corner.tcl scripts/write_sdf.tcl constraints/shift.sdc \
	    --setting corner=$$corner --setting "tool=$(CHECK_PNR_VERSION)" || status=1; \
	  if [ ! -s $$sdf ] || [ $$sdf.stamp -nt $$sdf ]; then \
	    CORNER=$$corner STAGE_DEF=$(CHECK_DEF) SDC=constraints/shift.sdc SPEF=$(CHECK_SPEF) SDF=$$sdf.new \
	      $(CHECK_PNR) -log $(SCAN_DIR)/sdf_$$corner.log scripts/write_sdf.tcl > /dev/null 2>&1 && mv $$sdf.new $$sdf \
	      || { echo "scan_shift: FAIL no $$corner delays, see $(SCAN_DIR)/sdf_$$corner.log"; status=1; continue; }; \
	  fi; \
	  $(CHECK_SIM) +neg_tchk -sdf $$delays:scan_shift_tb.dut=$$sdf -tchk_report $(SCAN_DIR)/timing_checks_$$corner.tsv \
	    -f $(SCAN_DIR)/files.f --top scan_shift_tb > $(SCAN_DIR)/$$corner.log 2>&1; \
	  result=$$?; \
	  grep -E '^\[(sdf|tchk)\]' $(SCAN_DIR)/$$corner.log | cut -c1-160; \
	  python3 scripts/scan_shift.py judge --work $(SCAN_DIR) --log $(SCAN_DIR)/$$corner.log --status $$result \
	    --run "$$corner delays" || status=1; \
	done; \
	exit $$status

# Four-state reset check of the RTL and of the routed netlist
XCHECK_DIR = $(CHECKS_DIR)/xcheck

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: check-design
	@test -n "$(CHECK_SIM_VERSION)" || { echo "checks: poppy is not on PATH"; exit 1; }
	python3 scripts/xcheck.py prepare --design $(CHECK_DESIGN) --rtl --work $(XCHECK_DIR)/rtl
	@$(CHECK_SIM) -f $(XCHECK_DIR)/rtl/files.f --top xcheck_tb > $(XCHECK_DIR)/rtl/sim.log 2>&1; \
	python3 scripts/xcheck.py judge --work $(XCHECK_DIR)/rtl --log $(XCHECK_DIR)/rtl/sim.log --status $$?

xcheck-netlist: check-inputs
	python3 scripts/xcheck.py prepare --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) --work $(XCHECK_DIR)/netlist
	@$(CHECK_SIM) -nospecify -f $(XCHECK_DIR)/netlist/files.f --top xcheck_tb > $(XCHECK_DIR)/netlist/sim.log 2>&1; \
	python3 scripts/xcheck.py judge --work $(XCHECK_DIR)/netlist --log $(XCHECK_DIR)/netlist/sim.log --status $$?

# Clock tree at each corner, one session a corner
CLOCK_DIR = $(CHECKS_DIR)/clock_tree
CLOCK_CORNERS = SS TT FF

clock-tree: check-parasitics
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CORNER=$$corner STAGE_DEF=$(CHECK_DEF) SDC=constraints/func.sdc SPEF=$(CHECK_SPEF) REPORT=$(CLOCK_DIR)/$$corner.tsv \
	    $(CHECK_PNR) -log $(CLOCK_DIR)/$$corner.log scripts/clock_tree.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^clock_tree:|ERROR|^Error' $(CLOCK_DIR)/$$corner.log || { echo "clock_tree: FAIL $$corner printed nothing"; status=1; }; \
	done; \
	exit $$status
