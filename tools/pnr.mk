# Layout through placement (laypnr on the scripts in flow/, openroad for the picture)
#
# Each stage reads the DEF of the one before and writes its own. A stage reruns only when the stamp of its
# inputs changes, and a DEF that comes out the same is not rewritten, so the stages after it stay.

BUILD ?= build
LEVEL ?= inc
TOP ?= $(LEVEL)
LEVEL_BUILD ?= $(BUILD)
LEVEL_SETTINGS ?= flow/levels/$(LEVEL).tcl
PLACE_DIR = $(LEVEL_BUILD)/place
PLACE_NETLIST ?= $(LEVEL_BUILD)/synth/$(TOP).v
PLACE_SDC ?= constraints/func.sdc
PLACE_RTL_LIST ?= rtl/$(TOP).f
PLACED = $(PLACE_DIR)/$(TOP)_placed
PNR = laypnr -threads 4 -no_splash -exit
PNR_VIEWER = openroad -threads 2 -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
PNR_SETTINGS = flow/settings.tcl $(LEVEL_SETTINGS) flow/read_design.tcl
PICTURE_DIR ?= runs

.PHONY: floorplan place ci-flow picture check-floorplan FORCE
FORCE:

floorplan: $(PLACE_DIR)/3_scan.def
place: $(PLACED).def
picture: $(PICTURE_DIR)/place.png

define pnr_stamp
	@test -n "$(PNR_VERSION)" || { echo "place: laypnr is not on PATH"; exit 1; }
	@python3 tools/stamp.py $@ $(1) --setting "tool=$(PNR_VERSION)"
endef

# Run a stage script: $(1) script, $(2) log name; the DEF is written beside and kept only if it changed.
define pnr_stage
	OUTPUT_DEF=$@.new $(PNR) -log $(PLACE_DIR)/$(2).log $(1) > /dev/null 2>&1 \
	  || { tail -20 $(PLACE_DIR)/$(2).log; echo "place: $(1) failed, see $(PLACE_DIR)/$(2).log"; exit 1; }
	@grep -E '^(macros|scan_swap|scan_stitch|place):|worst slack|^tns' $(PLACE_DIR)/$(2).log || true
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi
endef

# Pins and synchronizer list
$(PLACE_DIR)/pins.stamp: FORCE | $(PLACE_NETLIST)
	$(call pnr_stamp,flow/pins.py $(PNR_SETTINGS) $(PLACE_NETLIST))
$(PLACE_DIR)/pins.tcl: $(PLACE_DIR)/pins.stamp
	python3 flow/pins.py --settings flow/settings.tcl --netlist $(PLACE_NETLIST) --top $(TOP) --output $@

# The list that scan reads comes from the RTL text, and the script fails unless it names every instance that
# elaboration makes. The elaborated list is what the CI check holds the placed design to.
$(PLACE_DIR)/synchronizers.stamp: FORCE
	$(call pnr_stamp,flow/synchronizers.py scripts/gating_check.py --list $(PLACE_RTL_LIST))
$(PLACE_DIR)/synchronizers.txt: $(PLACE_DIR)/synchronizers.stamp
	python3 flow/synchronizers.py --top $(TOP) --module inc_sync --module inc_reset_sync \
	  --list $(PLACE_RTL_LIST) --output $@ --elaborated $(PLACE_DIR)/synchronizers_elaborated.txt

# Floorplan: outline, macro band, pins, taps
$(PLACE_DIR)/1_floorplan.stamp: FORCE | $(PLACE_NETLIST) $(PLACE_DIR)/pins.tcl
	$(call pnr_stamp,flow/floorplan.tcl flow/macros.tcl $(PNR_SETTINGS) $(PLACE_NETLIST) $(PLACE_DIR)/pins.tcl)
$(PLACE_DIR)/1_floorplan.def: $(PLACE_DIR)/1_floorplan.stamp
	NETLIST=$(PLACE_NETLIST) PINS_TCL=$(PLACE_DIR)/pins.tcl $(call pnr_stage,flow/floorplan.tcl,1_floorplan)

# Power grid
$(PLACE_DIR)/2_pdn.stamp: FORCE | $(PLACE_DIR)/1_floorplan.def
	$(call pnr_stamp,flow/pdn.tcl $(PNR_SETTINGS) $(PLACE_DIR)/1_floorplan.def)
$(PLACE_DIR)/2_pdn.def: $(PLACE_DIR)/2_pdn.stamp
	STAGE_DEF=$(PLACE_DIR)/1_floorplan.def $(call pnr_stage,flow/pdn.tcl,2_pdn)

# Scan flops
$(PLACE_DIR)/3_scan.stamp: FORCE | $(PLACE_DIR)/2_pdn.def $(PLACE_DIR)/synchronizers.txt
	$(call pnr_stamp,flow/scan_swap.tcl $(PNR_SETTINGS) $(PLACE_DIR)/2_pdn.def $(PLACE_DIR)/synchronizers.txt)
$(PLACE_DIR)/3_scan.def: $(PLACE_DIR)/3_scan.stamp
	STAGE_DEF=$(PLACE_DIR)/2_pdn.def SYNCHRONIZERS=$(PLACE_DIR)/synchronizers.txt \
	  $(call pnr_stage,flow/scan_swap.tcl,3_scan)

# Global placement
$(PLACE_DIR)/4_global.stamp: FORCE | $(PLACE_DIR)/3_scan.def
	$(call pnr_stamp,flow/place.tcl flow/port_registers.tcl $(PNR_SETTINGS) $(PLACE_DIR)/3_scan.def $(PLACE_SDC))
$(PLACE_DIR)/4_global.def: $(PLACE_DIR)/4_global.stamp
	STAGE_DEF=$(PLACE_DIR)/3_scan.def SDC=$(PLACE_SDC) $(call pnr_stage,flow/place.tcl,4_global)

# Scan chains
$(PLACE_DIR)/5_stitch.stamp: FORCE | $(PLACE_DIR)/4_global.def
	$(call pnr_stamp,flow/scan_stitch.tcl flow/port_registers.tcl $(PNR_SETTINGS) $(PLACE_DIR)/4_global.def)
$(PLACE_DIR)/5_stitch.def: $(PLACE_DIR)/5_stitch.stamp
	STAGE_DEF=$(PLACE_DIR)/4_global.def CHAINS=$(PLACE_DIR)/scan_chains.txt \
	  $(call pnr_stage,flow/scan_stitch.tcl,5_stitch)

# Repair, detailed placement, netlist and timing report
$(PLACE_DIR)/6_detail.stamp: FORCE | $(PLACE_DIR)/5_stitch.def
	$(call pnr_stamp,flow/detail_place.tcl flow/port_registers.tcl $(PNR_SETTINGS) $(PLACE_DIR)/5_stitch.def $(PLACE_SDC))
$(PLACED).def: $(PLACE_DIR)/6_detail.stamp
	STAGE_DEF=$(PLACE_DIR)/5_stitch.def SDC=$(PLACE_SDC) REPORTS=$(PLACE_DIR) \
	  OUTPUT_NETLIST=$(PLACED).v $(call pnr_stage,flow/detail_place.tcl,6_detail)

# CI: the placed design must have no unconstrained endpoint, no constraint that matches nothing, only legal
# macros and every supply pin connected; then the floorplan and scan targets.
ci-flow: $(PLACED).def $(PLACE_DIR)/synchronizers.txt
	@STAGE_DEF=$< SDC=$(PLACE_SDC) REPORTS=$(PLACE_DIR) $(PNR) -log $(PLACE_DIR)/ci_checks.log flow/ci_checks.tcl \
	  > /dev/null 2>&1; status=$$?; \
	  grep -E '^(ci_checks|Error)' $(PLACE_DIR)/ci_checks.log; \
	  if grep -E 'STA-[0-9]+.* not found' $(PLACE_DIR)/ci_checks.log; then \
	    echo "ci-flow: FAIL the constraints name objects that do not exist"; status=1; fi; \
	  python3 scripts/check_floorplan.py --settings flow/settings.tcl --def $< \
	    --synchronizers $(PLACE_DIR)/synchronizers_elaborated.txt || status=1; \
	  if [ $$status -ne 0 ]; then echo "ci-flow: failed"; fi; exit $$status

check-floorplan: $(PLACED).def $(PLACE_DIR)/synchronizers.txt
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --def $< \
	  --synchronizers $(PLACE_DIR)/synchronizers_elaborated.txt

# The placed picture is reduced to 48 colours, which takes it from about 830 KB to under 200 KB.
$(PICTURE_DIR)/place.png: $(PLACED).def flow/picture.tcl
	@command -v convert > /dev/null || { echo "picture: ImageMagick's convert is not on PATH"; exit 1; }
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$< IMAGE=$(PLACE_DIR)/place_full.png $(PNR_VIEWER) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -5 $(PLACE_DIR)/picture.log; exit 1; }
	@test -s $(PLACE_DIR)/place_full.png || { echo "picture: no image written"; exit 1; }
	convert $(PLACE_DIR)/place_full.png -colors 48 PNG8:$@
