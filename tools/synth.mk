# Synthesis (gatesyn), the Vt share and the SDC check (laypnr), of the level that LEVEL names

BUILD ?= build
LEVEL ?= inc
TOP ?= $(LEVEL)
LEVEL_BUILD ?= $(BUILD)
LEVEL_SETTINGS ?= flow/levels/$(LEVEL).tcl
RTL_LIST ?= rtl/$(TOP).f
SYNTH_DIR = $(LEVEL_BUILD)/synth
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/func.sdc
SDC_MODES ?= func shift

# Slow-corner views, as tools/synth.tcl reads them
ASAP7_DIR ?= /opt/orfs/flow/platforms/asap7
ASAP7_LIBS = $(ASAP7_DIR)/lib/NLDM
SS_STD_LIBS = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SS_DRIVER_LIB = $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
MACRO_LIBS = $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram_256x64.lib
SS_TIMING_LIBS = $(SS_STD_LIBS) $(SS_DRIVER_LIB) $(MACRO_LIBS)
SYNTH_LEFS = $(addprefix $(ASAP7_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

GATESYN_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYPNR_VERSION := $(shell laypnr --version 2>/dev/null)

.PHONY: synth sdc-check FORCE
FORCE:

synth: $(SYNTH_DIR)/$(TOP).v
	python3 scripts/vt_share.py $< > $(SYNTH_DIR)/vt_share.txt; status=$$?; cat $(SYNTH_DIR)/vt_share.txt; exit $$status

# The stamp changes only when an input's content or the tool's version does.
$(SYNTH_DIR)/inputs.stamp: FORCE
	@test -n "$(GATESYN_VERSION)" || { echo "synth: gatesyn is not on PATH"; exit 1; }
	@python3 tools/stamp.py $@ --list $(RTL_LIST) tools/synth.tcl $(SYNTH_SDC) $(LEVEL_SETTINGS) /opt/signoff/sdc.tcl \
	  $(SS_TIMING_LIBS) $(SYNTH_LEFS) $(ASAP7_DIR)/setRC.tcl --setting "tool=$(GATESYN_VERSION)" --setting top=$(TOP)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.stamp
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(RTL_LIST) $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTH_THREADS) \
	  $(TOP) $(LEVEL_SETTINGS) > $(SYNTH_DIR)/synth.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|Warning)|FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log; exit $$status

# SDC check: each mode read on the synthesized netlist, or on SDC_NETLIST, with the level's settings. A name
# that matches nothing, an exception that does nothing, a crossing between the unrelated clocks that no exception
# covers (STA-1010), an unconstrained endpoint, an unclocked register or a loop fails it. Inputs without a delay
# must be the asynchronous ones that the SDC bounds.
SDC_OPEN_INPUTS_func = rst_n hresetn
SDC_OPEN_INPUTS_shift =

SDC_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SDC_CHECK_DIR = $(BUILD)/sdc-check/$(basename $(notdir $(SDC_NETLIST)))

sdc-check: $(addprefix $(SDC_CHECK_DIR)/,$(addsuffix .log,$(SDC_MODES)))

$(SDC_CHECK_DIR)/%.log: constraints/%.sdc $(SDC_NETLIST) scripts/sdc_check.tcl $(LEVEL_SETTINGS) FORCE
	@test -n "$(LAYPNR_VERSION)" || { echo "sdc-check: laypnr is not on PATH"; exit 1; }
	@mkdir -p $(@D)
	SDC_CHECK_LIBS="$(SS_TIMING_LIBS)" SDC_CHECK_NETLIST=$(SDC_NETLIST) SDC_CHECK_SDC=$< \
	  laypnr -exit -no_splash scripts/sdc_check.tcl > $@.new 2>&1
	@if grep -E 'not found|does nothing|no common period|ERROR|Error|unconstrained|unclocked|loop|missing set_output_delay' $@.new; then \
	  echo "sdc-check: $* fails, see $@.new"; exit 1; fi
	@awk '/missing set_input_delay/ { open = 1; next } open && /^  / { print $$1; next } { open = 0 }' $@.new \
	  | grep -v -x -E '$(or $(subst $() ,|,$(strip $(SDC_OPEN_INPUTS_$*))),^$$)' > $@.open || true
	@if [ -s $@.open ]; then echo "sdc-check: $* leaves inputs without a delay:"; cat $@.open; exit 1; fi
	@mv $@.new $@
	@grep -E '^(wns|tns)' $@ | sed 's/^/$*: /'
