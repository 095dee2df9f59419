# Equivalence of a netlist with the RTL (gatesyn ref, eqcheck): make equivalence [NETLIST=build/place/inc_placed.v]
# The target eqcheck is the same, under the tool's name.

BUILD ?= build
LEVEL ?= inc
TOP ?= $(LEVEL)
LEVEL_BUILD ?= $(BUILD)
RTL_LIST ?= rtl/$(TOP).f
NETLIST ?= $(LEVEL_BUILD)/synth/$(TOP).v
EQCHECK_BUDGET ?= 900
EQCHECK_THREADS ?= 2
EQCHECK_DIR = $(LEVEL_BUILD)/eqcheck/$(basename $(notdir $(NETLIST)))
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

.PHONY: equivalence eqcheck FORCE
FORCE:

equivalence eqcheck: $(EQCHECK_DIR)/passed

# The synthesis stages guide the search, also for a placed netlist: without them the placed netlist's proof ran
# 9 minutes and ended with exit 2, with them it passed in 37 s.
$(EQCHECK_DIR)/inputs.stamp: FORCE | $(LEVEL_BUILD)/synth/$(TOP).v
	@test -n "$(EQCHECK_VERSION)" || { echo "eqcheck: eqcheck is not on PATH"; exit 1; }
	@test -f $(NETLIST) || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	@python3 tools/stamp.py $@ --list $(RTL_LIST) $(NETLIST) tools/eqcheck/job.yaml.in tools/eqcheck/prepare.py \
	  $(SS_TIMING_LIBS) --setting "tools=$(EQCHECK_VERSION) $(GATESYN_VERSION)" \
	  --setting budget=$(EQCHECK_BUDGET) --setting top=$(TOP)

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with in/ below.
$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.stamp
	rm -f $@
	python3 tools/eqcheck/prepare.py --netlist $(NETLIST) --top $(TOP) --rtl-list $(RTL_LIST) --work $(EQCHECK_DIR) \
	  --template tools/eqcheck/job.yaml.in $(addprefix --lib ,$(SS_TIMING_LIBS)) \
	  --hints $(LEVEL_BUILD)/synth/stages \
	  --budget $(EQCHECK_BUDGET) --threads $(EQCHECK_THREADS)
	cd "$$(realpath $(EQCHECK_DIR))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|difference|NOT' run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: $(NETLIST) ended with exit $$status, and only 0 passes"; exit 1; fi
	touch $@
