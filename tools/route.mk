# Layout from the placed design to the GDS (laypnr on the scripts in flow/, KLayout for the merge, openroad for
# the picture)
#
# Each stage reads the DEF of the one before and writes its own, and reruns only when the stamp of its inputs
# changes. A stage that fails leaves no DEF behind, so the stages after it cannot run on a stale one.

ROUTE_DIR = $(LEVEL_BUILD)/route
FINAL = $(ROUTE_DIR)/$(TOP)_final
ROUTE_SDC ?= constraints/func.sdc
ROUTE_SHIFT_SDC ?= constraints/shift.sdc
ROUTE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ROUTE_SCRIPTS = flow/settings.tcl $(LEVEL_SETTINGS) flow/read_corners.tcl flow/clock_figures.tcl \
  flow/stage_report.tcl flow/extract.tcl flow/port_buffers.tcl flow/port_registers.tcl $(ROUTE_SDC) $(ROUTE_SHIFT_SDC) /opt/signoff/sdc.tcl

.PHONY: cts route global-route eco finish gds layout route-picture

cts: $(ROUTE_DIR)/1_cts.def
route: $(ROUTE_DIR)/2_route.def
eco: $(ROUTE_DIR)/3_eco.def
finish: $(FINAL).def
gds: $(FINAL).gds
layout: gds
route-picture: $(PICTURE_DIR)/route.png

define route_stamp
	@test -n "$(PNR_VERSION)" || { echo "route: laypnr is not on PATH"; exit 1; }
	@mkdir -p $(ROUTE_DIR)
	@python3 tools/stamp.py $@ $(1) --setting "tool=$(PNR_VERSION)"
endef

# Run a stage script: $(1) script, $(2) log name, $(3) its own variables. The DEF is written beside and moved
# in only on success.
define route_stage
	rm -f $@ $@.new
	$(3) OUTPUT_DEF=$@.new REPORTS=$(ROUTE_DIR) SDC=$(ROUTE_SDC) SHIFT_SDC=$(ROUTE_SHIFT_SDC) $(PNR) -log $(ROUTE_DIR)/$(2).log $(1) > /dev/null 2>&1 \
	  || { grep -E '^(sram_lead|port_buffers|clock|cts|groute|route|eco|final|finish)' $(ROUTE_DIR)/$(2).log; tail -5 $(ROUTE_DIR)/$(2).log; \
	       echo "route: $(1) failed, see $(ROUTE_DIR)/$(2).log"; exit 1; }
	@grep -E '^(sram_lead|port_buffers|clock|cts|groute|route|eco|final|finish)|GRT-9010|GRT-0096|DRT-9910|Violations left' \
	  $(ROUTE_DIR)/$(2).log || true
	mv $@.new $@
endef

# Clock trees and repair at both corners
$(ROUTE_DIR)/1_cts.stamp: FORCE | $(PLACED).def
	$(call route_stamp,flow/cts.tcl $(ROUTE_SCRIPTS) $(PLACED).def)
$(ROUTE_DIR)/1_cts.def: $(ROUTE_DIR)/1_cts.stamp
	$(call route_stage,flow/cts.tcl,1_cts,STAGE_DEF=$(PLACED).def)

# Global route, repair on its wires and detailed route. A global route with overflow stops the stage.
$(ROUTE_DIR)/2_route.stamp: FORCE | $(ROUTE_DIR)/1_cts.def
	$(call route_stamp,flow/route.tcl $(ROUTE_SCRIPTS) $(ROUTE_DIR)/1_cts.def)
$(ROUTE_DIR)/2_route.def: $(ROUTE_DIR)/2_route.stamp
	$(call route_stage,flow/route.tcl,2_route,CLOCK_TREE_BUILT=1 STAGE_DEF=$(ROUTE_DIR)/1_cts.def)

# Global route alone, to judge a change before detailed routing
global-route: $(ROUTE_DIR)/1_cts.def
	CLOCK_TREE_BUILT=1 GLOBAL_ONLY=1 STAGE_DEF=$< OUTPUT_DEF=$(ROUTE_DIR)/2_global.def REPORTS=$(ROUTE_DIR) \
	  SDC=$(ROUTE_SDC) SHIFT_SDC=$(ROUTE_SHIFT_SDC) $(PNR) -log $(ROUTE_DIR)/2_global.log flow/route.tcl > /dev/null 2>&1; status=$$?; \
	  grep -E '^(clock|groute|route)|GRT-9010|GRT-9011' $(ROUTE_DIR)/2_global.log; exit $$status

# Timing ECO on extracted wires, and the router's last markers
$(ROUTE_DIR)/3_eco.stamp: FORCE | $(ROUTE_DIR)/2_route.def
	$(call route_stamp,flow/eco.tcl flow/hold_trim.tcl $(ROUTE_SCRIPTS) $(ROUTE_DIR)/2_route.def)
$(ROUTE_DIR)/3_eco.def: $(ROUTE_DIR)/3_eco.stamp
	$(call route_stage,flow/eco.tcl,3_eco,CLOCK_TREE_BUILT=1 STAGE_DEF=$(ROUTE_DIR)/2_route.def)

# Fill, final checks, the DEF and netlist that sign-off reads, and timing at the three corners
$(ROUTE_DIR)/4_finish.stamp: FORCE | $(ROUTE_DIR)/3_eco.def
	$(call route_stamp,flow/finish.tcl $(ROUTE_SCRIPTS) $(ROUTE_DIR)/3_eco.def)
$(FINAL).def: $(ROUTE_DIR)/4_finish.stamp
	rm -f $(FINAL).v
	$(call route_stage,flow/finish.tcl,4_finish,\
	  CLOCK_TREE_BUILT=1 STAGE_DEF=$(ROUTE_DIR)/3_eco.def OUTPUT_NETLIST=$(FINAL).v)

# GDS: the final DEF merged with the kit's cell layouts
$(FINAL).gds: $(FINAL).def flow/gds.py flow/settings.tcl
	rm -f $@
	$(ROUTE_PYTHON) flow/gds.py --settings flow/settings.tcl --def $< --top $(TOP) --output $@.new \
	  > $(ROUTE_DIR)/gds.log 2>&1 || { cat $(ROUTE_DIR)/gds.log; exit 1; }
	@grep '^gds:' $(ROUTE_DIR)/gds.log
	mv $@.new $@

$(PICTURE_DIR)/route.png: $(FINAL).def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$< IMAGE=$@ $(PNR_VIEWER) flow/route_picture.tcl > $(ROUTE_DIR)/picture.log 2>&1 \
	  || { tail -5 $(ROUTE_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image written"; exit 1; }
	@test $$(stat -c %s $@) -lt 204800 || { echo "picture: $@ is over 200 KB"; exit 1; }
