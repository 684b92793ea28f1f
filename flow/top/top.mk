TOP_DIR ?= build/rast_top
TOP_SDC := constraints/rast_top.func.sdc
TOP_RTL ?= $(RTL_DIR)/common/rast_pkg.sv \
	$(sort $(filter-out %/rast_pkg.sv,$(wildcard $(RTL_DIR)/common/*.sv))) \
	$(sort $(wildcard $(RTL_DIR)/lane/*.sv)) \
	$(sort $(wildcard $(RTL_DIR)/top/*.sv))
LANE_LEF ?= $(LANE_DIR)/rast_lane.lef
LANE_LIB ?= $(LANE_DIR)/rast_lane_ss.lib

export TOP_DIR TOP_SDC TOP_RTL LANE_LEF LANE_LIB

# stage keys
TOP_SYNTH_KEY := $(call hash,$(TOP_RTL) tools/synth_top.tcl $(TOP_SDC) $(wildcard $(LANE_LIB)),$(TOOL_VERSIONS))
TOP_FLOORPLAN_KEY := $(call hash,tools/tools.mk tools/pnr_stage.tcl flow/common/libraries.tcl flow/top/libraries.tcl \
	flow/top/settings.tcl flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/power.tcl,$(TOP_SYNTH_KEY) $(ABSTRACT_KEY))
TOP_SCAN_KEY := $(call hash,flow/common/scan_swap.tcl,$(TOP_FLOORPLAN_KEY))
TOP_GLOBAL_KEY := $(call hash,flow/top/layers.tcl flow/top/queries.tcl flow/top/global_place.tcl,$(TOP_SCAN_KEY))
TOP_STITCH_KEY := $(call hash,flow/common/scan_stitch.tcl,$(TOP_GLOBAL_KEY))
TOP_PLACE_KEY := $(call hash,flow/top/place.tcl,$(TOP_STITCH_KEY))

# the scripts in flow/common serve both levels
TOP_COMMON := DESIGN_SDC=$(TOP_SDC) DESIGN_SETTINGS=flow/top/settings.tcl DESIGN_LIBRARIES=flow/top/libraries.tcl \
	DESIGN_REPORTS=$(TOP_DIR)/reports

# a stage without a key or a command stops, since it would otherwise pass having done nothing
define run_top_stage
	$(if $(TOP_PLACE_KEY),,$(error the top's stage keys are empty: include flow/top/top.mk after the Makefile defines hash))
	$(if $(strip $(2)),,$(error tools/tools.mk gives no command for the top's $(1) stage))
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@rm -f $(TOP_DIR)/.$(1).*
	@echo "top $(1): running, log in $(TOP_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/$(1).log; echo "top $(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(TOP_DIR)/reports/$(1).time; \
	cat $(TOP_DIR)/reports/$(1).time
	@touch $@
endef

$(TOP_DIR)/.synth.$(TOP_SYNTH_KEY):
	$(call run_top_stage,synth,$(top_synth))

$(TOP_DIR)/.floorplan.$(TOP_FLOORPLAN_KEY): $(TOP_DIR)/.synth.$(TOP_SYNTH_KEY) $(LANE_DIR)/.abstract.$(ABSTRACT_KEY)
	$(call run_top_stage,floorplan,$(call top_pnr_stage,floorplan,flow/top/floorplan.tcl))

$(TOP_DIR)/.scan.$(TOP_SCAN_KEY): $(TOP_DIR)/.floorplan.$(TOP_FLOORPLAN_KEY)
	$(call run_top_stage,scan,$(TOP_COMMON) DESIGN_IN=$(TOP_DIR)/2_floorplan.odb DESIGN_OUT=$(TOP_DIR)/3_scan.odb \
		$(call top_pnr_stage,scan,flow/common/scan_swap.tcl))

$(TOP_DIR)/.global.$(TOP_GLOBAL_KEY): $(TOP_DIR)/.scan.$(TOP_SCAN_KEY)
	$(call run_top_stage,global,$(call top_pnr_stage,global,flow/top/global_place.tcl))

$(TOP_DIR)/.stitch.$(TOP_STITCH_KEY): $(TOP_DIR)/.global.$(TOP_GLOBAL_KEY)
	$(call run_top_stage,stitch,$(TOP_COMMON) DESIGN_IN=$(TOP_DIR)/4_global.odb DESIGN_OUT=$(TOP_DIR)/5_stitch.odb \
		$(call top_pnr_stage,stitch,flow/common/scan_stitch.tcl))

$(TOP_DIR)/.place.$(TOP_PLACE_KEY): $(TOP_DIR)/.stitch.$(TOP_STITCH_KEY)
	$(call run_top_stage,place,$(call top_pnr_stage,place,flow/top/place.tcl))

$(TOP_DIR)/placed.def: $(TOP_DIR)/.place.$(TOP_PLACE_KEY)

.PHONY: synth-top floorplan-top place-top picture-top check-top clean-top

synth-top: $(TOP_DIR)/.synth.$(TOP_SYNTH_KEY)

floorplan-top: $(TOP_DIR)/.scan.$(TOP_SCAN_KEY)

place-top: $(TOP_DIR)/.place.$(TOP_PLACE_KEY)

# pictures come from the placed DEF in the open tool, which draws offscreen
picture-top: $(TOP_DIR)/.place.$(TOP_PLACE_KEY)
	@mkdir -p $(TOP_DIR)/pictures
	PICTURE_DEF=$(TOP_DIR)/placed.def PICTURE_DIR=$(TOP_DIR)/pictures QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(TOOL_THREADS) -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 30 $(TOP_DIR)/logs/picture.log; exit 1; }
	@ls $(TOP_DIR)/pictures/*.png

check-top: $(TOP_DIR)/.place.$(TOP_PLACE_KEY)
	$(call top_pnr_stage,place,flow/top/check.tcl) > $(TOP_DIR)/logs/check.log 2>&1 \
		|| { tail -n 30 $(TOP_DIR)/logs/check.log; exit 1; }
	@cat $(TOP_DIR)/reports/floorplan_check.txt

clean-top:
	rm -rf $(TOP_DIR)
