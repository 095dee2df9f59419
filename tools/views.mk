# Hand-off views of the routed macro (laypnr on flow/abstract.tcl, flow/views.tcl and flow/views_sdc.tcl),
# their check against flat timing (laypnr on scripts/port_timing.tcl, then scripts/compare_views.py), and the
# integration notes' tables of pins, models and clocks (scripts/views_summary.py)
#
# Each corner's Liberty comes from a session of its own, with that corner's libraries alone and the constraints
# without set_driving_cell. check-views times every port of the routed netlist flat and through each Liberty view,
# in the same context, and fails on any arc more than VIEW_LIMIT_PS apart, on an arc without a figure, on a flat
# path without an arc, and when any of its steps cannot run.

LEVEL ?= inc
VIEWS_DIR = $(BUILD)/views
VIEWS_DEF ?= $(BUILD)/route/inc_final.def
VIEWS_GDS ?= $(BUILD)/route/inc_final.gds
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_LIMIT_PS ?= 10
VIEW_PNR = laypnr -threads 4 -no_splash -exit
VIEW_SCRIPTS = flow/settings.tcl constraints/func.sdc /opt/signoff/sdc.tcl

VIEW_FILES = $(VIEWS_DIR)/inc.gds $(VIEWS_DIR)/inc.lef $(VIEWS_DIR)/inc.v $(VIEWS_DIR)/inc.spef \
  $(VIEWS_DIR)/inc_pins.csv $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/inc_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/inc_$(mode).sdc)

# The notes include committed copies of the tables from doc/views, and check-view-summary holds them to the
# tables built here.
VIEW_TABLES = pins models clocks
VIEW_SUMMARIES = $(foreach table,$(VIEW_TABLES),$(VIEWS_DIR)/$(table).rst)
VIEW_TABLE_COPIES = doc/views

.PHONY: views check-views check-view-pins check-view-summary views-level

# The views are inc's hand-off to the top level, so no other level builds them.
views-level:
	@test "$(LEVEL)" = inc || { echo "views: the hand-off views are inc's, and LEVEL is $(LEVEL)"; exit 1; }

# Stamps and figures that pattern rules make are kept, so that a view reruns only when its inputs change.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing_$(corner).stamp $(VIEWS_DIR)/inc_$(corner)_clock.tsv \
  $(VIEWS_DIR)/port_flat_$(corner).tsv $(VIEWS_DIR)/port_model_$(corner).tsv $(VIEWS_DIR)/compare_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc_$(mode).stamp)

views: views-level $(VIEW_FILES) $(VIEW_SUMMARIES)
	@head -1 $(VIEWS_DIR)/inc_$(firstword $(VIEW_CORNERS))_clock.tsv
	@tail -q -n +2 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/inc_$(corner)_clock.tsv) | sort -k1,1 -s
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
$(VIEWS_DIR)/inc.gds: FORCE
	@test -s $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS), run make layout"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@cmp -s $(VIEWS_GDS) $@ || { cp $(VIEWS_GDS) $@.new && mv $@.new $@ && echo "views: $@ copied from $(VIEWS_GDS)"; }

# LEF abstract, netlist, parasitics and pin plan
$(VIEWS_DIR)/abstract.stamp: FORCE
	$(call view_stamp,flow/abstract.tcl flow/settings.tcl $(VIEWS_DEF))
$(VIEWS_DIR)/inc.lef $(VIEWS_DIR)/inc.v $(VIEWS_DIR)/inc.spef $(VIEWS_DIR)/inc_pins.csv &: $(VIEWS_DIR)/abstract.stamp
	$(call view_session,flow/abstract.tcl,abstract,OUTPUT_LEF=$(VIEWS_DIR)/inc.lef OUTPUT_NETLIST=$(VIEWS_DIR)/inc.v \
	  OUTPUT_SPEF=$(VIEWS_DIR)/inc.spef OUTPUT_PINS=$(VIEWS_DIR)/inc_pins.csv)

# Liberty and clock arrival, one corner a session, from the constraints without set_driving_cell
$(VIEWS_DIR)/timing_%.stamp: FORCE | $(VIEWS_DIR)/inc.spef
	$(call view_stamp,flow/views.tcl $(VIEW_SCRIPTS) $(VIEWS_DEF) $(VIEWS_DIR)/inc.spef --setting corner=$*)
$(VIEWS_DIR)/inc_%.lib $(VIEWS_DIR)/inc_%_clock.tsv: $(VIEWS_DIR)/timing_%.stamp
	$(call view_session,flow/views.tcl,timing_$*,\
	  CORNER=$* SDC=constraints/func.sdc SDC_NO_DRIVING_CELL=1 SPEF=$(VIEWS_DIR)/inc.spef \
	  OUTPUT_LIB=$(VIEWS_DIR)/inc_$*.lib OUTPUT_CLOCKS=$(VIEWS_DIR)/inc_$*_clock.tsv)

# Constraints of each mode, resolved on the routed macro
$(VIEWS_DIR)/sdc_%.stamp: FORCE | $(VIEWS_DIR)/inc.spef
	$(call view_stamp,flow/views_sdc.tcl constraints/$*.sdc flow/settings.tcl /opt/signoff/sdc.tcl $(VIEWS_DEF) \
	  $(VIEWS_DIR)/inc.spef)
$(VIEWS_DIR)/inc_%.sdc: $(VIEWS_DIR)/sdc_%.stamp
	$(call view_session,flow/views_sdc.tcl,sdc_$*,SDC=constraints/$*.sdc SPEF=$(VIEWS_DIR)/inc.spef OUTPUT_SDC=$@)

# Check of the views: every corner, the pin plan and the tables run, even after a failure
check-views: views-level
	@pass=0; fail=0; failed=""; \
	for check in $(foreach corner,$(VIEW_CORNERS),check-view-$(corner)) check-view-pins check-view-summary; do \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$check"; fi; \
	done; \
	test -z "$$failed" || echo "check-views: failed:$$failed"; \
	echo "check-views: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

check-view-pins: $(VIEWS_DIR)/inc_pins.csv scripts/compare_views.py
	python3 scripts/compare_views.py pins --pins $<

$(VIEWS_DIR)/inc_context.v: $(VIEWS_DIR)/inc.v scripts/compare_views.py
	python3 scripts/compare_views.py context --netlist $< --output $@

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

$(VIEWS_DIR)/port_flat_%.tsv: $(VIEWS_DIR)/inc.v $(VIEWS_DIR)/inc.spef scripts/port_timing.tcl $(VIEW_SCRIPTS)
	$(call port_timing,flat,$*,NETLIST=$(VIEWS_DIR)/inc.v SPEF=$(VIEWS_DIR)/inc.spef)

$(VIEWS_DIR)/port_model_%.tsv: $(VIEWS_DIR)/inc_%.lib $(VIEWS_DIR)/inc.lef $(VIEWS_DIR)/inc_context.v \
  scripts/port_timing.tcl $(VIEW_SCRIPTS)
	$(call port_timing,model,$*,\
	  LIBERTY=$(VIEWS_DIR)/inc_$*.lib ABSTRACT=$(VIEWS_DIR)/inc.lef CONTEXT=$(VIEWS_DIR)/inc_context.v)

check-view-%: $(VIEWS_DIR)/port_flat_%.tsv $(VIEWS_DIR)/port_model_%.tsv $(VIEWS_DIR)/inc_%.lib \
  scripts/compare_views.py
	python3 scripts/compare_views.py compare --corner $* --liberty $(VIEWS_DIR)/inc_$*.lib \
	  --model $(VIEWS_DIR)/port_model_$*.tsv --flat $(VIEWS_DIR)/port_flat_$*.tsv --limit $(VIEW_LIMIT_PS) \
	  --report $(VIEWS_DIR)/compare_$*.txt

# The comparison's report, kept for the tables. A comparison that fails still leaves its report, which
# check-view-CORNER then fails on; a comparison that cannot run leaves none.
$(VIEWS_DIR)/compare_%.txt: $(VIEWS_DIR)/port_flat_%.tsv $(VIEWS_DIR)/port_model_%.tsv $(VIEWS_DIR)/inc_%.lib \
  scripts/compare_views.py
	rm -f $@
	python3 scripts/compare_views.py compare --corner $* --liberty $(VIEWS_DIR)/inc_$*.lib \
	  --model $(VIEWS_DIR)/port_model_$*.tsv --flat $(VIEWS_DIR)/port_flat_$*.tsv --limit $(VIEW_LIMIT_PS) \
	  --report $@ > /dev/null || grep -q '^compare_views $*: FAIL' $@

# Tables of the integration notes
VIEW_SUMMARY = python3 scripts/views_summary.py --views $(VIEWS_DIR) --layout $(VIEWS_DEF)

$(VIEWS_DIR)/pins.rst: $(VIEWS_DIR)/inc_pins.csv $(VIEWS_DIR)/abstract.stamp scripts/views_summary.py
	$(VIEW_SUMMARY) pins --output $@

$(VIEWS_DIR)/models.rst: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/compare_$(corner).txt \
  $(VIEWS_DIR)/port_flat_$(corner).tsv $(VIEWS_DIR)/port_model_$(corner).tsv $(VIEWS_DIR)/inc_$(corner).lib) \
  $(VIEWS_DIR)/abstract.stamp scripts/views_summary.py scripts/compare_views.py
	$(VIEW_SUMMARY) models --output $@

$(VIEWS_DIR)/clocks.rst: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/inc_$(corner)_clock.tsv \
  $(VIEWS_DIR)/port_flat_$(corner).tsv $(VIEWS_DIR)/inc_$(corner).lib) \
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
