# The column of eight copies of the level's top, timed as the top would from the hand-off views (laypnr on
# scripts/column_timing.tcl): make column [LEVEL=inc4]
#
# Slow and outside CI. Each session has one corner loaded: the block alone (SS, FF), the flat column with each
# copy's parasitics (SS, FF) and the column through the Liberty models (SS, TT, FF) in function mode, and the block
# alone and the flat column (SS, FF) in scan shift. column_compare.py then fails on a copy that differs from the
# block alone in either mode, an unmatched exception, or a model arc or reset bound more than COLUMN_LIMIT_PS from
# flat timing.

COLUMN_DIR = $(LEVEL_BUILD)/column
COLUMN_VIEWS = $(VIEWS_DIR)
COLUMN_BLOCK = $(COLUMN_VIEWS)/$(TOP)
COLUMN_COPIES ?= 8
COLUMN_LIMIT_PS ?= 10
COLUMN_PNR = laypnr -threads 4 -no_splash -exit
COLUMN_PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
COLUMN_INDEXES = $(shell seq 0 $$(($(COLUMN_COPIES) - 1)))
COLUMN_SPEFS = $(foreach index,$(COLUMN_INDEXES),$(COLUMN_DIR)/$(TOP)_copy$(index).spef)
COLUMN_TIMING_INPUTS = scripts/column_timing.tcl flow/settings.tcl $(COLUMN_DIR)/views.md5
COLUMN_RUNS = block_SS block_FF flat_SS flat_FF model_SS model_TT model_FF shift_block_SS shift_block_FF \
  shift_flat_SS shift_flat_FF
COLUMN_VIEW_FILES = $(addprefix $(COLUMN_BLOCK),.v .spef .lef _pins.csv _func.sdc _shift.sdc \
  $(foreach corner,SS TT FF,_$(corner).lib _$(corner)_clock.tsv))

.PHONY: column column-signoff

column: column-signoff $(COLUMN_DIR)/column_report.txt

column-signoff:
	@test -s $(COLUMN_SIGNOFF) || { echo "column: no sign-off record $(COLUMN_SIGNOFF) of the layout, run make signoff or give COLUMN_SIGNOFF"; exit 1; }

# The views are taken as they stand, and never rebuilt from here: a stamp of their sums stands in for them.
$(COLUMN_DIR)/views.md5: FORCE
	@for file in $(COLUMN_VIEW_FILES); do test -s $$file || { echo "column: no $$file, run make views"; exit 1; }; done
	@mkdir -p $(COLUMN_DIR)
	@md5sum $(COLUMN_VIEW_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COLUMN_DIR)/column.v $(COLUMN_DIR)/placement.csv &: $(COLUMN_DIR)/views.md5 scripts/column_netlist.py
	@mkdir -p $(COLUMN_DIR)
	python3 scripts/column_netlist.py --top $(TOP) --netlist $(COLUMN_BLOCK).v --kind flat --copies $(COLUMN_COPIES) \
	  --output $(COLUMN_DIR)/column.v --lef $(COLUMN_BLOCK).lef --pins $(COLUMN_BLOCK)_pins.csv \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --placement $(COLUMN_DIR)/placement.csv

$(COLUMN_DIR)/column_model.v: $(COLUMN_DIR)/views.md5 scripts/column_netlist.py
	python3 scripts/column_netlist.py --top $(TOP) --netlist $(COLUMN_BLOCK).v --kind model --copies $(COLUMN_COPIES) \
	  --output $@

$(COLUMN_DIR)/$(TOP)_copy%.spef: $(COLUMN_DIR)/views.md5 scripts/column_spef.py
	python3 scripts/column_spef.py --top $(TOP) --spef $(COLUMN_BLOCK).spef --copy $* --output $@.new
	mv $@.new $@

# One session: $(1) run name, $(2) its variables, $(3) mode (func unless given). /usr/bin/time keeps the run time
# and peak memory in the log.
define column_session
	@test -n "$(COLUMN_PNR_VERSION)" || { echo "column: laypnr is not on PATH"; exit 1; }
	rm -rf $(COLUMN_DIR)/$(1)
	$(2) MODE=$(or $(3),func) OUTPUT_DIR=$(COLUMN_DIR)/$(1) BLOCK_NETLIST=$(COLUMN_BLOCK).v \
	  BLOCK_SDC=$(COLUMN_BLOCK)_$(or $(3),func).sdc \
	  /usr/bin/time -v $(COLUMN_PNR) -log $(COLUMN_DIR)/$(1).log scripts/column_timing.tcl \
	  > $(COLUMN_DIR)/$(1).out 2>&1 \
	  || { tail -5 $(COLUMN_DIR)/$(1).out; echo "column: session $(1) failed, see $(COLUMN_DIR)/$(1).out"; exit 1; }
	@grep -E '^column_timing: (.* worst|.* reset|check_setup|exceptions|parasitics|done)' $(COLUMN_DIR)/$(1).log | sort -u
	@grep -E 'Maximum resident|Elapsed' $(COLUMN_DIR)/$(1).out
endef

$(COLUMN_DIR)/block_%/slack.tsv: $(COLUMN_TIMING_INPUTS)
	$(call column_session,block_$*,COLUMN_VIEW=block CORNER=$* SPEF=$(COLUMN_BLOCK).spef)

$(COLUMN_DIR)/flat_%/slack.tsv: $(COLUMN_TIMING_INPUTS) $(COLUMN_DIR)/column.v $(COLUMN_SPEFS)
	$(call column_session,flat_$*,COLUMN_VIEW=flat CORNER=$* TOP=column NETLIST=$(COLUMN_DIR)/column.v \
	  COPY_SPEF_DIR=$(COLUMN_DIR) PORT_ARCS=1)

$(COLUMN_DIR)/model_%/slack.tsv: $(COLUMN_TIMING_INPUTS) $(COLUMN_DIR)/column_model.v
	$(call column_session,model_$*,COLUMN_VIEW=model CORNER=$* TOP=column_model \
	  NETLIST=$(COLUMN_DIR)/column_model.v LIBERTY=$(COLUMN_BLOCK)_$*.lib ABSTRACT=$(COLUMN_BLOCK).lef \
	  CLOCK_FILE=$(COLUMN_BLOCK)_$*_clock.tsv PORT_ARCS=1)

# Scan shift, each copy with the block's shift constraints
$(COLUMN_DIR)/shift_block_%/slack.tsv: $(COLUMN_TIMING_INPUTS)
	$(call column_session,shift_block_$*,COLUMN_VIEW=block CORNER=$* SPEF=$(COLUMN_BLOCK).spef,shift)

$(COLUMN_DIR)/shift_flat_%/slack.tsv: $(COLUMN_TIMING_INPUTS) $(COLUMN_DIR)/column.v $(COLUMN_SPEFS)
	$(call column_session,shift_flat_$*,COLUMN_VIEW=flat CORNER=$* TOP=column NETLIST=$(COLUMN_DIR)/column.v \
	  COPY_SPEF_DIR=$(COLUMN_DIR),shift)

# The sessions run one after another, so that no two hold the column at once.
.NOTPARALLEL: $(COLUMN_DIR)/column_report.txt
# The sign-off of the layout whose views the column takes: the report of the level's own sign-off run (make
# signoff), or any run with the slack check given as COLUMN_SIGNOFF
COLUMN_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)/report.json

$(COLUMN_DIR)/column_report.txt: $(foreach run,$(COLUMN_RUNS),$(COLUMN_DIR)/$(run)/slack.tsv) \
  scripts/column_compare.py $(COLUMN_SIGNOFF)
	python3 scripts/column_compare.py --run-dir $(COLUMN_DIR) --signoff $(COLUMN_SIGNOFF) \
	  --limit $(COLUMN_LIMIT_PS) --report $@.new
	mv $@.new $@
