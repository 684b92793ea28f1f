SHELL := /bin/bash
.DEFAULT_GOAL := place-lane

TOOL_THREADS := 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON := python3

include tools/tools.mk
include tools/equiv_lane.mk

RTL_DIR ?= rtl
LANE_DIR ?= build/rast_lane
LANE_SDC := constraints/rast_lane.func.sdc
LANE_RTL ?= $(RTL_DIR)/common/rast_pkg.sv \
	$(sort $(filter-out %/rast_pkg.sv %/rast_sram_256x128.sv %/rast_regfile_128x64.sv,$(wildcard $(RTL_DIR)/common/*.sv))) \
	$(sort $(wildcard $(RTL_DIR)/lane/*.sv))

export TOOL_THREADS PLATFORM_DIR LANE_DIR LANE_SDC LANE_RTL

# stage keys
# a stage is redone when the content of its inputs changes, whatever the file dates say
hash = $(firstword $(shell { cat $(1); echo '$(2)'; } | sha256sum))
SYNTH_KEY := $(call hash,$(LANE_RTL) tools/synth_lane.tcl $(LANE_SDC),$(TOOL_VERSIONS))
FLOORPLAN_KEY := $(call hash,tools/tools.mk tools/pnr_stage.tcl flow/common/libraries.tcl flow/lane/settings.tcl flow/lane/floorplan.tcl flow/lane/pins.tcl flow/lane/pdn.tcl,$(SYNTH_KEY))
SCAN_KEY := $(call hash,flow/common/scan_swap.tcl,$(FLOORPLAN_KEY))
SLICES_KEY := $(call hash,flow/lane/slices.tcl,$(SCAN_KEY))
GLOBAL_KEY := $(call hash,flow/lane/global_place.tcl,$(SLICES_KEY))
STITCH_KEY := $(call hash,flow/common/scan_stitch.tcl,$(GLOBAL_KEY))
PLACE_KEY := $(call hash,flow/lane/place.tcl,$(STITCH_KEY))
ABSTRACT_KEY := $(call hash,flow/lane/abstract.tcl,$(PLACE_KEY))
NETLIST_KEY := $(call hash,flow/lane/netlist.tcl,$(PLACE_KEY))

# the scripts in flow/common serve both levels
LANE_COMMON := DESIGN_SDC=$(LANE_SDC) DESIGN_SETTINGS=flow/lane/settings.tcl DESIGN_LIBRARIES=flow/common/libraries.tcl \
	DESIGN_REPORTS=$(LANE_DIR)/reports

define run_stage
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@rm -f $(LANE_DIR)/.$(1).*
	@echo "$(1): running, log in $(LANE_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LANE_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(LANE_DIR)/logs/$(1).log; echo "$(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LANE_DIR)/reports/$(1).time; \
	cat $(LANE_DIR)/reports/$(1).time
	@touch $@
endef

$(LANE_DIR)/.synth.$(SYNTH_KEY):
	$(call run_stage,synth,$(lane_synth))

$(LANE_DIR)/.floorplan.$(FLOORPLAN_KEY): $(LANE_DIR)/.synth.$(SYNTH_KEY)
	$(call run_stage,floorplan,$(call pnr_stage,floorplan,flow/lane/floorplan.tcl))

$(LANE_DIR)/.scan.$(SCAN_KEY): $(LANE_DIR)/.floorplan.$(FLOORPLAN_KEY)
	$(call run_stage,scan,$(LANE_COMMON) DESIGN_IN=$(LANE_DIR)/2_floorplan.odb DESIGN_OUT=$(LANE_DIR)/3_scan.odb $(call pnr_stage,scan,flow/common/scan_swap.tcl))

$(LANE_DIR)/.slices.$(SLICES_KEY): $(LANE_DIR)/.scan.$(SCAN_KEY)
	$(call run_stage,slices,$(call pnr_stage,slices,flow/lane/slices.tcl))

$(LANE_DIR)/.global.$(GLOBAL_KEY): $(LANE_DIR)/.slices.$(SLICES_KEY)
	$(call run_stage,global,$(call pnr_stage,global,flow/lane/global_place.tcl))

$(LANE_DIR)/.stitch.$(STITCH_KEY): $(LANE_DIR)/.global.$(GLOBAL_KEY)
	$(call run_stage,stitch,$(LANE_COMMON) DESIGN_IN=$(LANE_DIR)/5_global.odb DESIGN_OUT=$(LANE_DIR)/6_stitch.odb $(call pnr_stage,stitch,flow/common/scan_stitch.tcl))

$(LANE_DIR)/.place.$(PLACE_KEY): $(LANE_DIR)/.stitch.$(STITCH_KEY)
	$(call run_stage,place,$(call pnr_stage,place,flow/lane/place.tcl))

$(LANE_DIR)/.abstract.$(ABSTRACT_KEY): $(LANE_DIR)/.place.$(PLACE_KEY)
	$(call run_stage,abstract,$(call pnr_stage,abstract,flow/lane/abstract.tcl))

$(LANE_DIR)/.netlist.$(NETLIST_KEY): $(LANE_DIR)/.place.$(PLACE_KEY)
	$(call run_stage,netlist,$(call pnr_stage,netlist,flow/lane/netlist.tcl))

.PHONY: ci synth-lane floorplan-lane place-lane check-lane picture-lane abstract-lane equiv-lane clean

# the landing check
ci:
	scripts/ci.sh

synth-lane: $(LANE_DIR)/.synth.$(SYNTH_KEY)
	$(PYTHON) scripts/lane_cells.py $(LANE_DIR)/1_synth.v

floorplan-lane: $(LANE_DIR)/.scan.$(SCAN_KEY)

place-lane: $(LANE_DIR)/.place.$(PLACE_KEY)
	@cat $(LANE_DIR)/reports/place_timing.txt

check-lane: place-lane
	$(PYTHON) scripts/lane_cells.py $(LANE_DIR)/7_place.def
	$(PYTHON) scripts/check_slices.py $(LANE_DIR)/reports/slice_sites.tsv $(LANE_DIR)/7_place.def
	$(PYTHON) scripts/check_floorplan.py $(LANE_DIR)/7_place.def --floorplan $(LANE_DIR)/reports/floorplan.txt

picture-lane: place-lane
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit flow/lane/picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1
	@ls $(LANE_DIR)/reports/lane_placed.png $(LANE_DIR)/reports/lane_registers.png

abstract-lane: $(LANE_DIR)/.abstract.$(ABSTRACT_KEY)
	@ls $(LANE_DIR)/rast_lane.lef

# the placed netlist against the RTL
equiv-lane: $(LANE_DIR)/.netlist.$(NETLIST_KEY)
	$(lane_equiv)

clean:
	rm -rf $(LANE_DIR)

# the top, which uses the keys and folders above
include flow/top/top.mk
