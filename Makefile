# Impulse noise canceller macro
BUILD ?= build
export BUILD

# Level: inc, or inc4, inc at four lanes under a wrapper. A level is named after its top module, with its settings
# in flow/levels and its sign-off configuration in signoff. inc builds in BUILD, every other level in a folder of
# its own below it. The layout scripts read LEVEL from the environment.
LEVELS = inc inc4
LEVEL ?= inc
$(if $(filter-out $(LEVELS),$(LEVEL)),$(error LEVEL is $(LEVEL), not one of $(LEVELS)))
$(if $(LEVEL),,$(error LEVEL is empty))
export LEVEL
TOP = $(LEVEL)
LEVEL_BUILD = $(BUILD)$(if $(filter-out inc,$(LEVEL)),/$(LEVEL))
LEVEL_SETTINGS = flow/levels/$(LEVEL).tcl
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
# inc's pictures are kept in runs/, those of the other levels beside their layouts
PICTURE_DIR = $(if $(filter inc,$(LEVEL)),runs,$(LEVEL_BUILD))

.PHONY: all help
all: help

help:
	@echo "make bench | model | vectors | synth | cell-count | equivalence | floorplan | place | ci-flow | check-floorplan | signoff | ci"
	@echo "[LEVEL=$(subst $() ,|,$(LEVELS))]"

include $(sort $(wildcard tools/*.mk))

# Reference model and vectors
PYTHON ?= python3

.PHONY: model vectors check-vectors
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/address_order.py

vectors:
	$(PYTHON) model/gen_vectors.py

check-vectors:
	$(PYTHON) model/gen_vectors.py --check

# Cells by unit, from the synthesized netlist and from the routed one. Each table has a committed copy in
# doc/sizes, which the specification includes, and each check fails with the difference when the copy is stale.
CELL_COUNT_SETTINGS = flow/settings.tcl
CELL_COUNT_SYNTH ?= $(LEVEL_BUILD)/synth/$(TOP).v
CELL_COUNT_ROUTED ?= $(LEVEL_BUILD)/route/$(TOP)_final.v

.PHONY: cell-count cell-count-routed check-cell-count check-cell-count-routed
cell-count:
	$(PYTHON) scripts/cell_count.py $(CELL_COUNT_SYNTH) --settings $(CELL_COUNT_SETTINGS) --target $@ \
	  --out $(LEVEL_BUILD)/synth/cells_by_unit.rst

cell-count-routed:
	@mkdir -p $(LEVEL_BUILD)/route
	$(PYTHON) scripts/cell_count.py $(CELL_COUNT_ROUTED) --settings $(CELL_COUNT_SETTINGS) --target $@ \
	  --out $(LEVEL_BUILD)/route/cells_by_unit.rst

# inc's tables stand in doc/sizes, those of another level in a folder named after it
CELL_COUNT_TABLES = doc/sizes$(if $(filter-out inc,$(LEVEL)),/$(LEVEL))

check-cell-count: cell-count
	diff -u $(CELL_COUNT_TABLES)/cells_by_unit.rst $(LEVEL_BUILD)/synth/cells_by_unit.rst

check-cell-count-routed: cell-count-routed
	diff -u $(CELL_COUNT_TABLES)/cells_routed.rst $(LEVEL_BUILD)/route/cells_by_unit.rst

# The README's floorplan picture, from the routed DEF without signal wires: SRAM macros named, cells shaded by
# unit, supply straps faint and port registers marked. ImageMagick's convert writes the names and the PNG. The
# routed picture with its wires stays runs/route.png (make route-picture).
FLOORPLAN_PICTURE_DEF ?= $(LEVEL_BUILD)/route/$(TOP)_final.def

.PHONY: floorplan-picture
floorplan-picture: $(PICTURE_DIR)/floorplan.png

$(PICTURE_DIR)/floorplan.png: $(FLOORPLAN_PICTURE_DEF) scripts/floorplan_picture.py scripts/check_floorplan.py flow/settings.tcl
	rm -f $@.new
	$(PYTHON) scripts/floorplan_picture.py --settings flow/settings.tcl --def $< --output $@.new
	@test -s $@.new || { echo "floorplan-picture: no image written"; exit 1; }
	@test $$(stat -c %s $@.new) -lt 204800 || { echo "floorplan-picture: $@ would be over 200 KB"; rm -f $@.new; exit 1; }
	mv $@.new $@

# The sign-off's power check on the routed layout of the level, and its standard cells' power by unit: flops,
# clock tree and logic, and each clock gate's open share. The breakdown fails when its classes do not add up to
# the report's figures.
POWER_RUN ?= $(BUILD)/signoff/power$(if $(filter-out inc,$(LEVEL)),-$(LEVEL))

.PHONY: power power-by-unit
power:
	signoff run $(SIGNOFF_CONFIG) --only power -j $(SIGNOFF_JOBS) --out $(POWER_RUN)
	$(MAKE) --no-print-directory power-by-unit

power-by-unit:
	$(PYTHON) scripts/power_by_unit.py $(POWER_RUN) --settings flow/settings.tcl --def $(LEVEL_BUILD)/route/$(TOP)_final.def \
	  --output $(POWER_RUN)/power_by_unit.rst --gates $(POWER_RUN)/clock_gates.rst

# Proof that the registered AHB responses equal those of the register file at the RTL freeze. The same proof
# must fail on a copy whose read data misses a write on the edge before it.
FROZEN_RTL = ef699c8
FORMAL_DIR = $(BUILD)/formal/regs

.PHONY: prove-regs
prove-regs:
	@git cat-file -e $(FROZEN_RTL)^{commit} 2>/dev/null \
	  || { echo "prove-regs: commit $(FROZEN_RTL) is not in this checkout's history, so the frozen register file cannot be read"; exit 1; }
	rm -rf $(FORMAL_DIR) && mkdir -p $(FORMAL_DIR)/good $(FORMAL_DIR)/bad
	git show $(FROZEN_RTL):rtl/inc_regs.sv | sed 's/^module inc_regs /module inc_regs_frozen /' \
	  > $(FORMAL_DIR)/inc_regs_frozen.sv
	grep -q '^module inc_regs_frozen ' $(FORMAL_DIR)/inc_regs_frozen.sv
	cp tests/formal/regs_ports.sv tests/formal/regs_ports.sby rtl/inc_regs.sv $(FORMAL_DIR)/inc_regs_frozen.sv \
	  $(FORMAL_DIR)/good/
	cp tests/formal/regs_ports.sv tests/formal/regs_ports.sby $(FORMAL_DIR)/inc_regs_frozen.sv $(FORMAL_DIR)/bad/
	sed 's/hrdata <= {30.d0, max_iter_next};/hrdata <= {30'"'"'d0, max_iter};/' rtl/inc_regs.sv \
	  > $(FORMAL_DIR)/bad/inc_regs.sv
	! cmp -s rtl/inc_regs.sv $(FORMAL_DIR)/bad/inc_regs.sv
	cd $(FORMAL_DIR)/good && sby -f regs_ports.sby > sby.log 2>&1; \
	  grep -q 'DONE (PASS' sby.log || { tail -5 sby.log; echo "prove-regs: FAIL, see $(FORMAL_DIR)/good/sby.log"; exit 1; }
	cd $(FORMAL_DIR)/bad && sby -f regs_ports.sby > sby.log 2>&1; \
	  grep -q 'DONE (FAIL' sby.log || { tail -5 sby.log; echo "prove-regs: the broken copy was not refused"; exit 1; }
	@echo "prove-regs: responses equal to $(FROZEN_RTL) from the first edge; the broken copy fails"

# Continuous integration: every step runs, and the summary line counts them
SIGNOFF_JOBS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS = ci-model ci-units ci-prove ci-function ci-lanes4 ci-reset ci-gating ci-ports ci-flow ci-sizes ci-equivalence ci-early \
  ci-levels ci-inc4-flow ci-inc4-early

.PHONY: ci $(CI_STEPS)
ci:
	@test "$(LEVEL)" = inc || { echo "ci: runs every level itself, so LEVEL must be inc, not $(LEVEL)"; exit 1; }
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$step"; fi; \
	done; \
	test -z "$$failed" || echo "ci: failed:$$failed"; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-model: model check-vectors

ci-units: units

ci-prove: prove-regs

ci-function:
	signoff run signoff/inc.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-function

# The block is built with two lanes; the bench also runs on the four-lane variant in the simulator
ci-lanes4:
	$(MAKE) --no-print-directory bench LANES=4

ci-reset: xcheck-rtl

# Every clock gate must be transparent to the registers, and the check must still find a gate that is not, at both
# lane counts
ci-gating:
	$(MAKE) --no-print-directory gating-check
	$(MAKE) --no-print-directory gating-check-negative
	$(MAKE) --no-print-directory gating-check LANES=4
	$(MAKE) --no-print-directory gating-check-negative LANES=4

# Every port of inc must match release 1.0 in every cycle of every bench run, at both lane counts, and the check
# must still find a change that the bench misses
ci-ports:
	$(MAKE) --no-print-directory port-check
	$(MAKE) --no-print-directory port-check-negative
	$(MAKE) --no-print-directory port-check LANES=4
	$(MAKE) --no-print-directory port-check-negative LANES=4

# The specification's table of cells by unit must be that of the netlist just synthesized
ci-sizes: ci-flow
	$(MAKE) --no-print-directory check-cell-count

ci-equivalence: ci-flow
	$(MAKE) --no-print-directory equivalence NETLIST=$(BUILD)/place/inc_placed.v

ci-early: ci-flow
	signoff run signoff/inc.toml --early $(BUILD)/place/inc_placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-early

# Each level's sign-off configuration must agree with the level's settings, and its synchronizer list with the RTL
ci-levels: check-levels synchronizers-check

# The four-lane level through placement, with the constraint, floorplan and SDC checks of both modes, then
# sign-off's early run on the placed DEF
ci-inc4-flow:
	$(MAKE) --no-print-directory ci-flow sdc-check LEVEL=inc4

ci-inc4-early:
	$(MAKE) --no-print-directory place LEVEL=inc4
	signoff run signoff/inc4.toml --early $(BUILD)/inc4/place/inc4_placed.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/inc4-early

# The synchronizer list must name every instance that elaboration makes. The negative copy names one crossing's
# module through a macro, which the RTL reader does not expand, and the list must then be refused.
SYNC_DIR = $(BUILD)/synchronizers
SYNC_LIST = $(PYTHON) flow/synchronizers.py --module inc_sync --module inc_reset_sync

.PHONY: synchronizers-check
synchronizers-check:
	rm -rf $(SYNC_DIR) && mkdir -p $(SYNC_DIR)/negative
	for level in $(LEVELS); do \
	  $(SYNC_LIST) --top $$level --list rtl/$$level.f --output $(SYNC_DIR)/$$level.txt || exit 1; \
	  test $$(wc -l < $(SYNC_DIR)/$$level.txt) -eq 7 || { echo "synchronizers: $$level lists $$(wc -l < $(SYNC_DIR)/$$level.txt), not 7"; exit 1; }; \
	done
	sed -e '1i `define CROSSING_SYNC inc_sync' -e 's/^  inc_sync u_ack_sync (/  `CROSSING_SYNC u_ack_sync (/' \
	  rtl/inc_cdc.sv > $(SYNC_DIR)/negative/inc_cdc.sv
	! cmp -s rtl/inc_cdc.sv $(SYNC_DIR)/negative/inc_cdc.sv
	sed 's|^rtl/inc_cdc.sv$$|$(SYNC_DIR)/negative/inc_cdc.sv|' rtl/inc.f > $(SYNC_DIR)/negative/inc.f
	! cmp -s rtl/inc.f $(SYNC_DIR)/negative/inc.f
	@if $(SYNC_LIST) --top inc --list $(SYNC_DIR)/negative/inc.f --output $(SYNC_DIR)/negative/inc.txt; then \
	  echo "synchronizers: the copy with a hidden instance was not refused"; exit 1; fi
	@echo "synchronizers: 7 instances at every level, and the copy with a hidden instance is refused"

# Levels
.PHONY: check-levels
check-levels:
	$(PYTHON) scripts/check_levels.py

# Everything to GDS, the views, the whole sign-off and the project's own checks, for every level, or for the
# one that LEVEL names on the command line. The levels go one after the other, since one whole sign-off takes
# most of the machine. SIGNOFF_FLAGS reaches the sign-off command (SIGNOFF_FLAGS=--release).
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS = $(if $(filter file,$(origin LEVEL)),$(LEVELS),$(LEVEL))
SIGNOFF_OUT ?= $(BUILD)/signoff/$(LEVEL)

.PHONY: signoff signoff-level
signoff:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== signoff $$level"; \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }; \
	echo "signoff: $(SIGNOFF_LEVELS) passed"

# The sign-off command stands on a line of its own. make -n still runs every line that holds $(MAKE), and a
# sign-off on such a line would start in a dry run. Each step that fails is noted in SIGNOFF_FAILED, so that
# the steps after it still run.
SIGNOFF_FAILED = $(LEVEL_BUILD)/signoff-failed.txt

signoff-level:
	$(MAKE) --no-print-directory layout
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || echo sign-off >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory views check-views || echo views >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory checks || echo checks >> $(SIGNOFF_FAILED)
	@test ! -s $(SIGNOFF_FAILED) || { echo "signoff $(LEVEL): failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; }

# Hold buffers of the routed layout by endpoint class and by the corners that need them. The routed netlist and a
# copy with every hold buffer bypassed are timed at SS, TT and FF in both modes on the routed parasitics; a run that
# fails leaves its report missing, and the table then fails.
HOLD_NETLIST ?= $(LEVEL_BUILD)/route/$(TOP)_final.v
HOLD_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
HOLD_DIR ?= $(LEVEL_BUILD)/hold_buffers
HOLD_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
HOLD_THREADS ?= 4

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/routed_*.tsv $(HOLD_DIR)/bypassed_*.tsv
	$(PYTHON) scripts/hold_buffers.py prepare --netlist $(HOLD_NETLIST) --spef $(HOLD_SPEF) --work $(HOLD_DIR)
	@for copy in routed bypassed; do \
	  if [ $$copy = routed ]; then netlist=$(HOLD_NETLIST); spef=$(HOLD_SPEF); \
	  else netlist=$(HOLD_DIR)/bypassed.v; spef=$(HOLD_DIR)/bypassed.spef; fi; \
	  for corner in SS TT FF; do for mode in func shift; do \
	    echo "hold_buffers: $$copy $$corner $$mode"; \
	    COPY=$$copy CORNER=$$corner MODE=$$mode NETLIST=$$netlist SPEF=$$spef SDC=constraints/$$mode.sdc \
	      BUFFERS=$(HOLD_DIR)/buffers.tsv LIBERTY_DIR=$(HOLD_DIR)/liberty \
	      REPORT=$(HOLD_DIR)/$${copy}_$${corner}_$$mode.tsv \
	      openroad -threads $(HOLD_THREADS) -no_splash -exit scripts/hold_buffers.tcl \
	      > $(HOLD_DIR)/$${copy}_$${corner}_$$mode.log 2>&1 \
	      || grep -E 'FAIL|Error' $(HOLD_DIR)/$${copy}_$${corner}_$$mode.log | head -3; \
	  done; done; \
	done
	$(PYTHON) scripts/hold_buffers.py table --work $(HOLD_DIR) --power $(HOLD_POWER) --output $(HOLD_DIR)/hold_buffers.rst
