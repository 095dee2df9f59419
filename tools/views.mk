# Hand-off views of the routed macro (laypnr on flow/abstract.tcl, flow/views.tcl and flow/views_sdc.tcl),
# their check against flat timing (laypnr on scripts/port_timing.tcl, then scripts/compare_views.py), and the
# integration notes' tables of pins, models and clocks (scripts/views_summary.py)
#
# Each corner's Liberty comes from a session of its own, with that corner's libraries alone and the constraints
# without set_driving_cell. check-views times every port of the routed netlist flat and through each Liberty view,
# in the same context, and fails on any arc more than VIEW_LIMIT_PS apart, on an arc without a figure, on a flat
# path without an arc, and when any of its steps cannot run.

LEVEL ?= inc
TOP ?= $(LEVEL)
LEVEL_BUILD ?= $(BUILD)
VIEWS_DIR = $(LEVEL_BUILD)/views
VIEWS_DEF ?= $(LEVEL_BUILD)/route/$(TOP)_final.def
VIEWS_GDS ?= $(LEVEL_BUILD)/route/$(TOP)_final.gds
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_LIMIT_PS ?= 10
VIEW_PNR = laypnr -threads 4 -no_splash -exit
VIEW_SCRIPTS = flow/settings.tcl constraints/func.sdc /opt/signoff/sdc.tcl

# Every view is named after the level's top: inc.lef and inc_SS.lib, or inc4.lef and inc4_SS.lib
VIEW = $(VIEWS_DIR)/$(TOP)
VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW).spef $(VIEW)_pins.csv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc)

# The notes include committed copies of the tables from doc/views (inc's, and each other level's in a folder
# of its own), and check-view-summary holds them to the tables built here. make view-tables copies them in.
VIEW_TABLES = pins models clocks
VIEW_SUMMARIES = $(foreach table,$(VIEW_TABLES),$(VIEWS_DIR)/$(table).rst)
VIEW_TABLE_COPIES = doc/views$(if $(filter-out inc,$(LEVEL)),/$(LEVEL))

.PHONY: views check-views check-view-pins check-view-summary view-tables

# Stamps and figures that pattern rules make are kept, so that a view reruns only when its inputs change.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing_$(corner).stamp $(VIEW)_$(corner)_clock.tsv \
  $(VIEWS_DIR)/port_flat_$(corner).tsv $(VIEWS_DIR)/port_model_$(corner).tsv $(VIEWS_DIR)/compare_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc_$(mode).stamp)

views: $(VIEW_FILES) $(VIEW_SUMMARIES)
	@head -1 $(VIEW)_$(firstword $(VIEW_CORNERS))_clock.tsv
	@tail -q -n +2 $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner)_clock.tsv) | sort -k1,1 -s
	@echo "views: $(words $(VIEW_FILES)) files and $(words $(VIEW_SUMMARIES)) tables in $(VIEWS_DIR)"

# The views take the layout as it stands and never start its stages: make layout builds it.
define view_stamp
	@test -n "$(PNR_VERSION)" || { echo "views: laypnr is not on PATH"; exit 1; }
	@test -s $(VIEWS_DEF) || { echo "views: no routed layout $(VIEWS_DEF), run make layout"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@python3 tools/stamp.py $@ $(1) --setting "tool=$(PNR_VERSION)"
endef

# Run a view script: $(1) script, $(2) log name, $(3) its own variables
define view_session
	$(3) STAGE_DEF=$(VIEWS_DEF) $(VIEW_PNR) -log $(VIEWS_DIR)/$(2).log $(1) > /dev/null 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/$(2).log; echo "views: $(1) failed, see $(VIEWS_DIR)/$(2).log"; exit 1; }
	@grep -E '^(views|abstract):' $(VIEWS_DIR)/$(2).log
endef

# GDS, as the layout flow merged it
$(VIEW).gds: FORCE
	@test -s $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS), run make layout"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@cmp -s $(VIEWS_GDS) $@ || { cp $(VIEWS_GDS) $@.new && mv $@.new $@ && echo "views: $@ copied from $(VIEWS_GDS)"; }

# LEF abstract, netlist, parasitics and pin plan
$(VIEWS_DIR)/abstract.stamp: FORCE
	$(call view_stamp,flow/abstract.tcl flow/settings.tcl $(VIEWS_DEF))
$(VIEW).lef $(VIEW).v $(VIEW).spef $(VIEW)_pins.csv &: $(VIEWS_DIR)/abstract.stamp
	$(call view_session,flow/abstract.tcl,abstract,OUTPUT_LEF=$(VIEW).lef OUTPUT_NETLIST=$(VIEW).v \
	  OUTPUT_SPEF=$(VIEW).spef OUTPUT_PINS=$(VIEW)_pins.csv)

# Liberty and clock arrival, one corner a session, from the constraints without set_driving_cell
$(VIEWS_DIR)/timing_%.stamp: FORCE | $(VIEW).spef
	$(call view_stamp,flow/views.tcl $(VIEW_SCRIPTS) $(VIEWS_DEF) $(VIEW).spef --setting corner=$*)
$(VIEW)_%.lib $(VIEW)_%_clock.tsv: $(VIEWS_DIR)/timing_%.stamp
	$(call view_session,flow/views.tcl,timing_$*,\
	  CORNER=$* SDC=constraints/func.sdc SDC_NO_DRIVING_CELL=1 SPEF=$(VIEW).spef \
	  OUTPUT_LIB=$(VIEW)_$*.lib OUTPUT_CLOCKS=$(VIEW)_$*_clock.tsv)

# Constraints of each mode, resolved on the routed macro
$(VIEWS_DIR)/sdc_%.stamp: FORCE | $(VIEW).spef
	$(call view_stamp,flow/views_sdc.tcl constraints/$*.sdc flow/settings.tcl /opt/signoff/sdc.tcl $(VIEWS_DEF) \
	  $(VIEW).spef)
$(VIEW)_%.sdc: $(VIEWS_DIR)/sdc_%.stamp
	$(call view_session,flow/views_sdc.tcl,sdc_$*,SDC=constraints/$*.sdc SPEF=$(VIEW).spef OUTPUT_SDC=$@)

# Check of the views: every corner, the pin plan and the tables run, even after a failure
check-views:
	@pass=0; fail=0; failed=""; \
	for check in $(foreach corner,$(VIEW_CORNERS),check-view-$(corner)) check-view-pins check-view-summary; do \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$check"; fi; \
	done; \
	test -z "$$failed" || echo "check-views: failed:$$failed"; \
	echo "check-views: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

check-view-pins: $(VIEW)_pins.csv scripts/compare_views.py
	python3 scripts/compare_views.py pins --pins $<

$(VIEW)_context.v: $(VIEW).v scripts/compare_views.py
	python3 scripts/compare_views.py context --top $(TOP) --netlist $< --output $@

# Port timing: $(1) view (flat or model), $(2) corner, $(3) its own variables. The figures are written beside
# and moved in only on success.
define port_timing
	@test -n "$(PNR_VERSION)" || { echo "check-views: laypnr is not on PATH"; exit 1; }
	rm -f $@ $@.new
	PORT_VIEW=$(1) CORNER=$(2) OUTPUT=$@.new $(3) $(VIEW_PNR) -log $(VIEWS_DIR)/port_$(1)_$(2).log \
	  scripts/port_timing.tcl > /dev/null 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/port_$(1)_$(2).log; echo "check-views: $(1) timing at $(2) failed"; exit 1; }
	mv $@.new $@
endef

$(VIEWS_DIR)/port_flat_%.tsv: $(VIEW).v $(VIEW).spef scripts/port_timing.tcl $(VIEW_SCRIPTS)
	$(call port_timing,flat,$*,NETLIST=$(VIEW).v SPEF=$(VIEW).spef)

$(VIEWS_DIR)/port_model_%.tsv: $(VIEW)_%.lib $(VIEW).lef $(VIEW)_context.v scripts/port_timing.tcl $(VIEW_SCRIPTS)
	$(call port_timing,model,$*,LIBERTY=$(VIEW)_$*.lib ABSTRACT=$(VIEW).lef CONTEXT=$(VIEW)_context.v)

check-view-%: $(VIEWS_DIR)/port_flat_%.tsv $(VIEWS_DIR)/port_model_%.tsv $(VIEW)_%.lib scripts/compare_views.py
	python3 scripts/compare_views.py compare --corner $* --liberty $(VIEW)_$*.lib \
	  --model $(VIEWS_DIR)/port_model_$*.tsv --flat $(VIEWS_DIR)/port_flat_$*.tsv --limit $(VIEW_LIMIT_PS) \
	  --report $(VIEWS_DIR)/compare_$*.txt

# The comparison's report, kept for the tables. A comparison that fails still leaves its report, which
# check-view-CORNER then fails on; a comparison that cannot run leaves none.
$(VIEWS_DIR)/compare_%.txt: $(VIEWS_DIR)/port_flat_%.tsv $(VIEWS_DIR)/port_model_%.tsv $(VIEW)_%.lib \
  scripts/compare_views.py
	rm -f $@
	python3 scripts/compare_views.py compare --corner $* --liberty $(VIEW)_$*.lib \
	  --model $(VIEWS_DIR)/port_model_$*.tsv --flat $(VIEWS_DIR)/port_flat_$*.tsv --limit $(VIEW_LIMIT_PS) \
	  --report $@ > /dev/null || grep -q '^compare_views $*: FAIL' $@

# Tables of the integration notes
VIEW_SUMMARY = python3 scripts/views_summary.py --top $(TOP) --views $(VIEWS_DIR) --layout $(VIEWS_DEF)

$(VIEWS_DIR)/pins.rst: $(VIEW)_pins.csv $(VIEWS_DIR)/abstract.stamp scripts/views_summary.py
	$(VIEW_SUMMARY) pins --output $@

$(VIEWS_DIR)/models.rst: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/compare_$(corner).txt \
  $(VIEWS_DIR)/port_flat_$(corner).tsv $(VIEWS_DIR)/port_model_$(corner).tsv $(VIEW)_$(corner).lib) \
  $(VIEWS_DIR)/abstract.stamp scripts/views_summary.py scripts/compare_views.py
	$(VIEW_SUMMARY) models --output $@

$(VIEWS_DIR)/clocks.rst: $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner)_clock.tsv \
  $(VIEWS_DIR)/port_flat_$(corner).tsv $(VIEW)_$(corner).lib) \
  $(VIEWS_DIR)/abstract.stamp scripts/views_summary.py scripts/compare_views.py
	$(VIEW_SUMMARY) clocks --output $@

check-view-summary: $(VIEW_SUMMARIES)
	@status=0; \
	for table in $(VIEW_TABLES); do \
	  diff -u $(VIEW_TABLE_COPIES)/$$table.rst $(VIEWS_DIR)/$$table.rst \
	    || { echo "check-view-summary: $(VIEW_TABLE_COPIES)/$$table.rst differs from $(VIEWS_DIR)/$$table.rst"; status=1; }; \
	done; \
	test $$status -ne 0 || echo "check-view-summary: $(words $(VIEW_TABLES)) tables equal their copies in $(VIEW_TABLE_COPIES)"; \
	exit $$status

# Copies of the tables for the notes, after a change of the layout
view-tables: $(VIEW_SUMMARIES)
	@mkdir -p $(VIEW_TABLE_COPIES)
	cp $(VIEW_SUMMARIES) $(VIEW_TABLE_COPIES)/
