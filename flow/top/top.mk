include tools/top_route.mk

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
TOP_SYNTH_KEY := $(call hash,$(TOP_RTL) tools/synth_top.tcl $(TOP_SDC),$(TOOL_VERSIONS) $(VIEW_KEY))
TOP_FLOORPLAN_KEY := $(call hash,tools/tools.mk tools/top_route.mk tools/pnr_stage.tcl tools/pnr_procs.tcl flow/common/libraries.tcl flow/top/libraries.tcl \
	flow/top/settings.tcl flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/power.tcl,$(TOP_SYNTH_KEY) $(ABSTRACT_KEY))
TOP_SCAN_KEY := $(call hash,flow/common/scan_swap.tcl,$(TOP_FLOORPLAN_KEY))
TOP_GLOBAL_KEY := $(call hash,flow/top/layers.tcl flow/top/queries.tcl flow/top/global_place.tcl,$(TOP_SCAN_KEY))
TOP_STITCH_KEY := $(call hash,flow/common/scan_stitch.tcl,$(TOP_GLOBAL_KEY))
TOP_PLACE_KEY := $(call hash,flow/top/place.tcl,$(TOP_STITCH_KEY))
TOP_CLOCK_KEY := $(call hash,flow/top/settings.tcl flow/top/corners.tcl flow/top/report.tcl flow/top/clock.tcl,$(TOP_PLACE_KEY))
TOP_REPAIR_KEY := $(call hash,flow/top/repair.tcl,$(TOP_CLOCK_KEY))
TOP_GROUTE_KEY := $(call hash,flow/top/global_route.tcl,$(TOP_REPAIR_KEY))
TOP_ROUTE_KEY := $(call hash,flow/top/route.tcl,$(TOP_GROUTE_KEY))
TOP_FINAL_KEY := $(call hash,flow/top/final.tcl,$(TOP_ROUTE_KEY))
TOP_GDS_KEY := $(call hash,flow/top/gds.py,$(TOP_FINAL_KEY) $(GDS_KEY))
TOP_VIEW_KEY := $(call hash,flow/top/view.tcl,$(TOP_FINAL_KEY))
TOP_ABSTRACT_KEY := $(call hash,flow/top/abstract.tcl,$(TOP_FINAL_KEY))
TOP_HANDOFF_SDC_KEY := $(call hash,flow/common/handoff_sdc.tcl constraints/rast_top.func.sdc constraints/rast_top.shift.sdc,$(TOP_FINAL_KEY))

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

# the top is synthesized and laid out on the lane's timing views and abstract, and its layout
# takes in the lane's
$(TOP_DIR)/.synth.$(TOP_SYNTH_KEY): $(foreach corner,ss tt ff,$(LANE_DIR)/.view_$(corner).$(VIEW_KEY))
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

$(TOP_DIR)/.clock.$(TOP_CLOCK_KEY): $(TOP_DIR)/.place.$(TOP_PLACE_KEY)
	$(call run_top_stage,clock,$(call top_pnr_stage,clock,flow/top/clock.tcl))

$(TOP_DIR)/.repair.$(TOP_REPAIR_KEY): $(TOP_DIR)/.clock.$(TOP_CLOCK_KEY)
	$(call run_top_stage,repair,$(call top_pnr_stage,repair,flow/top/repair.tcl))

$(TOP_DIR)/.groute.$(TOP_GROUTE_KEY): $(TOP_DIR)/.repair.$(TOP_REPAIR_KEY)
	$(call run_top_stage,groute,$(call top_pnr_stage,groute,flow/top/global_route.tcl))

$(TOP_DIR)/.route.$(TOP_ROUTE_KEY): $(TOP_DIR)/.groute.$(TOP_GROUTE_KEY)
	$(call run_top_stage,route,$(call top_pnr_stage,route,flow/top/route.tcl))

$(TOP_DIR)/.final.$(TOP_FINAL_KEY): $(TOP_DIR)/.route.$(TOP_ROUTE_KEY)
	$(call run_top_stage,final,$(call top_pnr_stage,final,flow/top/final.tcl))

# the stream takes the cells' layout from the kit, the lanes' from their own stream and the rest
# from the final DEF; the memories are abstracts without a layout
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(LANE_LEF))
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
top_stream = klayout -zz -r flow/top/gds.py -rd design=rast_top -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd def_file=$(TOP_DIR)/final.def -rd lefs='$(TOP_LEFS)' -rd cell_gds='$(TOP_CELL_GDS)' \
	-rd block_gds='rast_lane=$(LANE_DIR)/final.gds' -rd empty='fakeram_256x128 fakeregfile_128x64' -rd out_file=$(TOP_DIR)/final.gds

$(TOP_DIR)/.gds.$(TOP_GDS_KEY): $(TOP_DIR)/.final.$(TOP_FINAL_KEY) $(LANE_DIR)/.gds.$(GDS_KEY)
	$(call run_top_stage,gds,$(top_stream))

# timing views, one corner to a session
$(TOP_DIR)/.view_%.$(TOP_VIEW_KEY): $(TOP_DIR)/.final.$(TOP_FINAL_KEY)
	$(call run_top_stage,view_$*,VIEW_CORNER=$* $(call top_pnr_stage,view_$*,flow/top/view.tcl))

$(TOP_DIR)/.abstract.$(TOP_ABSTRACT_KEY): $(TOP_DIR)/.final.$(TOP_FINAL_KEY)
	$(call run_top_stage,abstract,$(call top_pnr_stage,abstract,flow/top/abstract.tcl))

# constraints of each mode as integration reads them, with the port budgets written out
$(TOP_DIR)/.sdc_%.$(TOP_HANDOFF_SDC_KEY): $(TOP_DIR)/.final.$(TOP_FINAL_KEY)
	$(call run_top_stage,sdc_$*,$(TOP_COMMON) DESIGN_SDC=constraints/rast_top.$*.sdc DESIGN_IN=$(TOP_DIR)/11_final.odb \
		DESIGN_SPEF=$(TOP_DIR)/final.spef HANDOFF_MODE=$* DESIGN_OUT=$(TOP_DIR)/views/rast_top.$*.sdc \
		$(call top_pnr_stage,sdc_$*,flow/common/handoff_sdc.tcl))

.PHONY: synth-top floorplan-top place-top picture-top picture-final-top check-top views-top buffers-top handoff clock-top repair-top groute-top route-top final-top gds-top clean-top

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

clock-top: $(TOP_DIR)/.clock.$(TOP_CLOCK_KEY)
	@cat $(TOP_DIR)/reports/clock_timing.txt

repair-top: $(TOP_DIR)/.repair.$(TOP_REPAIR_KEY)
	@cat $(TOP_DIR)/reports/repair_timing.txt

groute-top: $(TOP_DIR)/.groute.$(TOP_GROUTE_KEY)
	@cat $(TOP_DIR)/reports/groute_timing.txt

route-top: $(TOP_DIR)/.route.$(TOP_ROUTE_KEY)
	@cat $(TOP_DIR)/reports/route_timing.txt

final-top: $(TOP_DIR)/.final.$(TOP_FINAL_KEY)
	@cat $(TOP_DIR)/reports/final_timing.txt

gds-top: $(TOP_DIR)/.gds.$(TOP_GDS_KEY)
	@ls -l $(TOP_DIR)/final.gds

check-top: $(TOP_DIR)/.place.$(TOP_PLACE_KEY)
	$(call top_pnr_stage,place,flow/top/check.tcl) > $(TOP_DIR)/logs/check.log 2>&1 \
		|| { tail -n 30 $(TOP_DIR)/logs/check.log; exit 1; }
	@cat $(TOP_DIR)/reports/floorplan_check.txt
	@# sign-off feeds the grid at the points that the floorplan's power script writes
	@cmp -s signoff/rast_top.power.toml $(TOP_DIR)/power_sources.toml \
		|| { echo "FAIL: signoff/rast_top.power.toml is not the floorplan's $(TOP_DIR)/power_sources.toml"; exit 1; }
	@echo "sign-off's feed points are the floorplan's"

clean-top:
	rm -rf $(TOP_DIR)

picture-final-top: $(TOP_DIR)/.final.$(TOP_FINAL_KEY)
	@mkdir -p $(TOP_DIR)/pictures
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_DIR=$(TOP_DIR)/pictures QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(TOOL_THREADS) -exit flow/top/picture_final.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1 \
		|| { tail -n 30 $(TOP_DIR)/logs/picture_final.log; exit 1; }
	@ls $(TOP_DIR)/pictures/routed.png $(TOP_DIR)/pictures/clock.png

views-top: $(foreach corner,ss tt ff,$(TOP_DIR)/.view_$(corner).$(TOP_VIEW_KEY)) $(TOP_DIR)/.abstract.$(TOP_ABSTRACT_KEY) \
	$(foreach mode,func shift,$(TOP_DIR)/.sdc_$(mode).$(TOP_HANDOFF_SDC_KEY))
	@ls $(TOP_DIR)/views/rast_top.func.sdc $(TOP_DIR)/views/rast_top.shift.sdc $(TOP_DIR)/rast_top.lef $(foreach corner,ss tt ff,$(TOP_DIR)/rast_top_$(corner).lib)

# the buffers and inverters that the layout added, by stage of origin, kind and net class
buffers-top: $(TOP_DIR)/.final.$(TOP_FINAL_KEY)
	@mkdir -p $(TOP_DIR)/buffers
	BUFFERS_DB=$(TOP_DIR)/10_route.odb BUFFERS_NETLIST=$(TOP_DIR)/synth.v BUFFERS_OUT=$(TOP_DIR)/buffers/routed \
		$(PNR) -threads $(TOOL_THREADS) -no_init -no_splash -exit flow/checks/buffers.tcl > $(TOP_DIR)/logs/buffers.log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/logs/buffers.log; exit 1; }
	$(PYTHON) scripts/buffer_classes.py routed=$(TOP_DIR)/buffers/routed --out $(TOP_DIR)/buffers/tables.txt

# what chip integration takes, for both levels: layout, abstract, netlist, parasitics, a timing
# view a corner and the constraints of both modes
HANDOFF_DIR := build/handoff
# the later releases' views lie in folders below this one and stay
handoff: gds-lane views-lane gds-top views-top
	@rm -rf $(HANDOFF_DIR)/rast_lane $(HANDOFF_DIR)/rast_top $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(HANDOFF_DIR)/rast_lane $(HANDOFF_DIR)/rast_top
	cp $(LANE_DIR)/final.gds $(HANDOFF_DIR)/rast_lane/rast_lane.gds
	cp $(LANE_DIR)/rast_lane.lef $(LANE_DIR)/rast_lane.v $(LANE_DIR)/rast_lane.spef $(HANDOFF_DIR)/rast_lane
	cp $(foreach corner,ss tt ff,$(LANE_DIR)/rast_lane_$(corner).lib) $(HANDOFF_DIR)/rast_lane
	cp $(LANE_DIR)/views/rast_lane.func.sdc $(LANE_DIR)/views/rast_lane.shift.sdc $(HANDOFF_DIR)/rast_lane
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/rast_top/rast_top.gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/rast_top/rast_top.v
	cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/rast_top/rast_top.spef
	cp $(TOP_DIR)/rast_top.lef $(foreach corner,ss tt ff,$(TOP_DIR)/rast_top_$(corner).lib) $(HANDOFF_DIR)/rast_top
	cp $(TOP_DIR)/views/rast_top.func.sdc $(TOP_DIR)/views/rast_top.shift.sdc $(HANDOFF_DIR)/rast_top
	cd $(HANDOFF_DIR) && sha256sum rast_lane/* rast_top/* > SHA256SUMS
	@ls -l $(HANDOFF_DIR)/rast_lane $(HANDOFF_DIR)/rast_top
