# ECO 3 on release 1.2: a lane write that the ring has taken is written across a core reset, and at
# power-up the core's side of the ring stays idle until the ring reset has acted
# rtl/, tb/ and ECO 1's patches stay as they are; ECO 3's patches apply to a copy after ECO 1's, and
# each level starts from release 1.2's routed database.

ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_LANE := $(ECO3_DIR)/lane
ECO3_TOP := $(ECO3_DIR)/top
ECO3_PATCHES := $(ECO1_PATCHES) eco/eco3/rtl.patch $(wildcard eco/eco3/tb.patch)
ECO3_LANE_RTL := $(patsubst $(RTL_DIR)/%,$(ECO3_SRC)/rtl/%,$(LANE_RTL))
# the patch adds the synchronizer with a clear that the top's hold takes
ECO3_TOP_RTL := $(patsubst $(RTL_DIR)/%,$(ECO3_SRC)/rtl/%,$(TOP_RTL)) $(ECO3_SRC)/rtl/common/rast_sync_clear.sv

ECO3_SOURCES_KEY := $(call hash,$(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.v)) $(ECO3_PATCHES),)
# the layouts follow the RTL and its patches alone, so a bench change redoes no stage
ECO3_RTL_KEY := $(call hash,$(sort $(wildcard rtl/*/*.sv)) eco/eco1/rtl.patch eco/eco3/rtl.patch,)

# patched copy of rtl/ and tb/
$(ECO3_DIR)/.sources.$(ECO3_SOURCES_KEY):
	@rm -rf $(ECO3_SRC) $(ECO3_DIR)/.sources.* && mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; done
	@touch $@

.PHONY: eco3-sources

eco3-sources: $(ECO3_DIR)/.sources.$(ECO3_SOURCES_KEY)

# $(1) folder, $(2) stage, $(3) command
define run_eco3_stage
	@mkdir -p $(1)/logs $(1)/reports
	@rm -f $(1)/.$(2).*
	@echo "eco3 $(notdir $(1)) $(2): running, log in $(1)/logs/$(2).log"
	@start=$$(date +%s); \
	$(3) > $(1)/logs/$(2).log 2>&1 || { tail -n 30 $(1)/logs/$(2).log; echo "eco3 $(notdir $(1)) $(2): failed"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(1)/reports/$(2).time; \
	cat $(1)/reports/$(2).time
	@touch $@
endef

# lane
# the register whose next state the lane's patch changes; its new cone replaces the old one in the
# swapped lane of release 1.2
ECO3_LANE_CHANGED := u_ring.request
ECO3_LANE_SYNTH_KEY := $(call hash,tools/synth_lane.tcl $(LANE_SDC),$(ECO3_RTL_KEY) $(TOOL_VERSIONS))
ECO3_LANE_CONES_KEY := $(call hash,scripts/eco_cones.py scripts/eco_named_cones.py,$(ECO3_LANE_SYNTH_KEY) $(SYNTH_KEY) $(ECO3_LANE_CHANGED))
ECO3_LANE_LAYOUT_KEY := $(call hash,flow/eco/eco3_layout.tcl tools/eco3.mk,$(ECO3_LANE_CONES_KEY) $(ECO2_LANE_FINAL_KEY))
ECO3_LANE_FILL_KEY := $(call hash,flow/lane/fill.tcl,$(ECO3_LANE_LAYOUT_KEY))
ECO3_LANE_FINAL_KEY := $(call hash,flow/lane/final.tcl,$(ECO3_LANE_FILL_KEY))
ECO3_LANE_GDS_KEY := $(call hash,flow/lane/gds.py,$(ECO3_LANE_FINAL_KEY))
ECO3_LANE_VIEW_KEY := $(call hash,flow/lane/view.tcl,$(ECO3_LANE_FINAL_KEY))
ECO3_LANE_ABSTRACT_KEY := $(call hash,flow/lane/abstract.tcl,$(ECO3_LANE_FINAL_KEY))
ECO3_LANE_SDC_KEY := $(call hash,flow/common/handoff_sdc.tcl constraints/rast_lane.func.sdc constraints/rast_lane.shift.sdc,$(ECO3_LANE_FINAL_KEY))
ECO3_LANE_ENV := LANE_DIR=$(ECO3_LANE)

# the patched RTL synthesized as the released lane was; this netlist is the reference of the ECO
# the copy is order-only, since a bench change makes it anew and must not redo the layout
$(ECO3_LANE)/.synth.$(ECO3_LANE_SYNTH_KEY): | $(ECO3_DIR)/.sources.$(ECO3_SOURCES_KEY)
	$(call run_eco3_stage,$(ECO3_LANE),synth,$(ECO3_LANE_ENV) LANE_RTL='$(ECO3_LANE_RTL)' $(lane_synth))

$(ECO3_LANE)/.cones.$(ECO3_LANE_CONES_KEY): $(ECO3_LANE)/.synth.$(ECO3_LANE_SYNTH_KEY) $(LANE_DIR)/.synth.$(SYNTH_KEY)
	$(call run_eco3_stage,$(ECO3_LANE),cones,$(PYTHON) scripts/eco_named_cones.py $(LANE_DIR)/1_synth.v $(ECO3_LANE)/1_synth.v \
		$(foreach register,$(ECO3_LANE_CHANGED),--changed $(register)) --tcl $(ECO3_LANE)/edits.tcl \
		--report $(ECO3_LANE)/reports/eco_registers.tsv --prefix eco3)

# the edits on release 1.2's lane: new cells placed with every released cell held, repaired, and
# routed where their nets changed; the fill and final stages are the lane's own
$(ECO3_LANE)/.layout.$(ECO3_LANE_LAYOUT_KEY): $(ECO3_LANE)/.cones.$(ECO3_LANE_CONES_KEY) $(ECO2_LANE)/.final.$(ECO2_LANE_FINAL_KEY)
	@# the floorplan, slice sites and scan chains stay as released, and the own checks read them here
	@mkdir -p $(ECO3_LANE)/reports && cp $(LANE_DIR)/reports/floorplan.txt $(LANE_DIR)/reports/slice_sites.tsv \
		$(LANE_DIR)/reports/scan_chains.tsv $(ECO3_LANE)/reports/
	$(call run_eco3_stage,$(ECO3_LANE),layout,$(ECO3_LANE_ENV) ECO_LEVEL=lane ECO_START_DB=$(ECO2_LANE)/final.odb \
		ECO_EDITS=$(ECO3_LANE)/edits.tcl ECO_OUT_DB=11_antenna.odb $(call pnr_stage,eco3_layout,flow/eco/eco3_layout.tcl))

$(ECO3_LANE)/.fill.$(ECO3_LANE_FILL_KEY): $(ECO3_LANE)/.layout.$(ECO3_LANE_LAYOUT_KEY)
	$(call run_eco3_stage,$(ECO3_LANE),fill,$(ECO3_LANE_ENV) $(call pnr_stage,fill,flow/lane/fill.tcl))

$(ECO3_LANE)/.final.$(ECO3_LANE_FINAL_KEY): $(ECO3_LANE)/.fill.$(ECO3_LANE_FILL_KEY)
	$(call run_eco3_stage,$(ECO3_LANE),final,$(ECO3_LANE_ENV) $(call pnr_stage,final,flow/lane/final.tcl))

eco3_lane_stream = klayout -zz -r flow/lane/gds.py -rd design=rast_lane -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd def_file=$(ECO3_LANE)/final.def -rd lefs='$(LANE_LEFS)' -rd gds_files='$(LANE_GDS)' -rd out_file=$(ECO3_LANE)/final.gds

$(ECO3_LANE)/.gds.$(ECO3_LANE_GDS_KEY): $(ECO3_LANE)/.final.$(ECO3_LANE_FINAL_KEY)
	$(call run_eco3_stage,$(ECO3_LANE),gds,$(eco3_lane_stream))

# views of the lane, one corner to a session
$(ECO3_LANE)/.view_%.$(ECO3_LANE_VIEW_KEY): $(ECO3_LANE)/.final.$(ECO3_LANE_FINAL_KEY)
	$(call run_eco3_stage,$(ECO3_LANE),view_$*,$(ECO3_LANE_ENV) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call pnr_stage,view_$*,flow/lane/view.tcl))

$(ECO3_LANE)/.abstract.$(ECO3_LANE_ABSTRACT_KEY): $(ECO3_LANE)/.final.$(ECO3_LANE_FINAL_KEY)
	$(call run_eco3_stage,$(ECO3_LANE),abstract,$(ECO3_LANE_ENV) $(call pnr_stage,abstract,flow/lane/abstract.tcl))

$(ECO3_LANE)/.sdc_%.$(ECO3_LANE_SDC_KEY): $(ECO3_LANE)/.final.$(ECO3_LANE_FINAL_KEY)
	$(call run_eco3_stage,$(ECO3_LANE),sdc_$*,$(LANE_COMMON) DESIGN_REPORTS=$(ECO3_LANE)/reports DESIGN_SDC=constraints/rast_lane.$*.sdc \
		DESIGN_IN=$(ECO3_LANE)/final.odb DESIGN_SPEF=$(ECO3_LANE)/rast_lane.spef HANDOFF_MODE=$* \
		DESIGN_OUT=$(ECO3_LANE)/views/rast_lane.$*.sdc $(call pnr_stage,sdc_$*,flow/common/handoff_sdc.tcl))

ECO3_LANE_VIEWS := $(foreach corner,ss tt ff,$(ECO3_LANE)/.view_$(corner).$(ECO3_LANE_VIEW_KEY))

.PHONY: eco3-lane-synth eco3-lane-cones eco3-lane eco3-lane-gds eco3-lane-views

eco3-lane-synth: $(ECO3_LANE)/.synth.$(ECO3_LANE_SYNTH_KEY)

eco3-lane-cones: $(ECO3_LANE)/.cones.$(ECO3_LANE_CONES_KEY)
	@cat $(ECO3_LANE)/reports/eco_registers.tsv

eco3-lane: $(ECO3_LANE)/.final.$(ECO3_LANE_FINAL_KEY)
	@cat $(ECO3_LANE)/reports/eco_changes.txt $(ECO3_LANE)/reports/final_timing.txt

eco3-lane-gds: $(ECO3_LANE)/.gds.$(ECO3_LANE_GDS_KEY)

eco3-lane-views: $(ECO3_LANE_VIEWS) $(ECO3_LANE)/.abstract.$(ECO3_LANE_ABSTRACT_KEY) \
	$(foreach mode,func shift,$(ECO3_LANE)/.sdc_$(mode).$(ECO3_LANE_SDC_KEY)) $(ECO2_LANE)/.abstract.$(ECO2_LANE_ABSTRACT_KEY)
	@# the top keeps its routed database only if the lane's abstract is release 1.2's
	@if cmp -s $(ECO2_LANE)/rast_lane.lef $(ECO3_LANE)/rast_lane.lef; then echo "rast_lane.lef of 1.3 equals 1.2's"; \
		else diff $(ECO2_LANE)/rast_lane.lef $(ECO3_LANE)/rast_lane.lef | head -n 20; echo "FAIL: rast_lane.lef of 1.3 differs from 1.2's"; exit 1; fi

# top
# the registers whose next state the top's patch changes: the core's copy of the ring reset now
# comes from the ring synchronizer's output, and the last stage of the hold's synchronizer is
# cleared by it
ECO3_TOP_CHANGED := u_reset.u_ring_to_core.metastable u_ring.u_hold_sync.q
ECO3_TOP_SYNTH_KEY := $(call hash,tools/synth_top.tcl $(TOP_SDC),$(ECO3_RTL_KEY) $(TOOL_VERSIONS) $(ECO3_LANE_VIEW_KEY))
ECO3_TOP_CONES_KEY := $(call hash,scripts/eco_cones.py scripts/eco_named_cones.py,$(ECO3_TOP_SYNTH_KEY) $(ECO1_SYNTH_KEY) $(ECO3_TOP_CHANGED))
ECO3_TOP_LAYOUT_KEY := $(call hash,flow/eco/eco3_layout.tcl tools/eco3.mk,$(ECO3_TOP_CONES_KEY) $(ECO2_TOP_FINAL_KEY) $(ECO3_LANE_VIEW_KEY) $(ECO3_LANE_ABSTRACT_KEY))
ECO3_TOP_FINAL_KEY := $(call hash,flow/top/final.tcl,$(ECO3_TOP_LAYOUT_KEY))
ECO3_TOP_GDS_KEY := $(call hash,flow/top/gds.py,$(ECO3_TOP_FINAL_KEY) $(ECO3_LANE_GDS_KEY))
ECO3_TOP_VIEW_KEY := $(call hash,flow/top/view.tcl,$(ECO3_TOP_FINAL_KEY))
ECO3_TOP_ABSTRACT_KEY := $(call hash,flow/top/abstract.tcl,$(ECO3_TOP_FINAL_KEY))
ECO3_TOP_SDC_KEY := $(call hash,flow/common/handoff_sdc.tcl constraints/rast_top.func.sdc constraints/rast_top.shift.sdc,$(ECO3_TOP_FINAL_KEY))
ECO3_TOP_ENV := TOP_DIR=$(ECO3_TOP) LANE_LIB=$(ECO3_LANE)/rast_lane_ss.lib LANE_LEF=$(ECO3_LANE)/rast_lane.lef

# the patched RTL synthesized as release 1.1's top was, with the ECO's lane views
$(ECO3_TOP)/.synth.$(ECO3_TOP_SYNTH_KEY): $(ECO3_LANE_VIEWS) | $(ECO3_DIR)/.sources.$(ECO3_SOURCES_KEY)
	$(call run_eco3_stage,$(ECO3_TOP),synth,$(ECO3_TOP_ENV) TOP_RTL='$(ECO3_TOP_RTL)' $(top_synth))

# the cones against release 1.1's synthesis, whose register names release 1.2's routed top keeps
$(ECO3_TOP)/.cones.$(ECO3_TOP_CONES_KEY): $(ECO3_TOP)/.synth.$(ECO3_TOP_SYNTH_KEY) $(ECO1_DIR)/.synth.$(ECO1_SYNTH_KEY)
	$(call run_eco3_stage,$(ECO3_TOP),cones,$(PYTHON) scripts/eco_named_cones.py $(ECO1_DIR)/synth.v $(ECO3_TOP)/synth.v \
		$(foreach register,$(ECO3_TOP_CHANGED),--changed $(register)) --tcl $(ECO3_TOP)/edits.tcl \
		--report $(ECO3_TOP)/reports/eco_registers.tsv --prefix eco3)

$(ECO3_TOP)/.layout.$(ECO3_TOP_LAYOUT_KEY): $(ECO3_TOP)/.cones.$(ECO3_TOP_CONES_KEY) $(ECO2_TOP)/.final.$(ECO2_TOP_FINAL_KEY) \
	$(ECO3_LANE_VIEWS) $(ECO3_LANE)/.abstract.$(ECO3_LANE_ABSTRACT_KEY)
	@mkdir -p $(ECO3_TOP)/reports && cp $(TOP_DIR)/reports/floorplan.txt $(TOP_DIR)/reports/scan_chains.tsv $(ECO3_TOP)/reports/
	$(call run_eco3_stage,$(ECO3_TOP),layout,$(ECO3_TOP_ENV) ECO_LEVEL=top ECO_START_DB=$(ECO2_TOP)/11_final.odb \
		ECO_EDITS=$(ECO3_TOP)/edits.tcl ECO_OUT_DB=10_route.odb $(call eco3_top_stage,eco_layout,flow/eco/eco3_layout.tcl))

$(ECO3_TOP)/.final.$(ECO3_TOP_FINAL_KEY): $(ECO3_TOP)/.layout.$(ECO3_TOP_LAYOUT_KEY)
	$(call run_eco3_stage,$(ECO3_TOP),final,$(ECO3_TOP_ENV) $(call eco3_top_stage,final,flow/top/final.tcl))

eco3_top_stream = klayout -zz -r flow/top/gds.py -rd design=rast_top -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd def_file=$(ECO3_TOP)/final.def -rd lefs='$(subst $(abspath $(LANE_LEF)),$(abspath $(ECO3_LANE)/rast_lane.lef),$(TOP_LEFS))' \
	-rd cell_gds='$(TOP_CELL_GDS)' -rd block_gds='rast_lane=$(ECO3_LANE)/final.gds' -rd empty='fakeram_256x128 fakeregfile_128x64' \
	-rd out_file=$(ECO3_TOP)/final.gds

$(ECO3_TOP)/.gds.$(ECO3_TOP_GDS_KEY): $(ECO3_TOP)/.final.$(ECO3_TOP_FINAL_KEY) $(ECO3_LANE)/.gds.$(ECO3_LANE_GDS_KEY)
	$(call run_eco3_stage,$(ECO3_TOP),gds,$(eco3_top_stream))

$(ECO3_TOP)/.view_%.$(ECO3_TOP_VIEW_KEY): $(ECO3_TOP)/.final.$(ECO3_TOP_FINAL_KEY)
	$(call run_eco3_stage,$(ECO3_TOP),view_$*,$(ECO3_TOP_ENV) VIEW_CORNER=$* $(call eco3_top_stage,view_$*,flow/top/view.tcl))

$(ECO3_TOP)/.abstract.$(ECO3_TOP_ABSTRACT_KEY): $(ECO3_TOP)/.final.$(ECO3_TOP_FINAL_KEY)
	$(call run_eco3_stage,$(ECO3_TOP),abstract,$(ECO3_TOP_ENV) $(call eco3_top_stage,abstract,flow/top/abstract.tcl))

$(ECO3_TOP)/.sdc_%.$(ECO3_TOP_SDC_KEY): $(ECO3_TOP)/.final.$(ECO3_TOP_FINAL_KEY)
	$(call run_eco3_stage,$(ECO3_TOP),sdc_$*,$(ECO3_TOP_ENV) $(TOP_COMMON) DESIGN_REPORTS=$(ECO3_TOP)/reports \
		DESIGN_SDC=constraints/rast_top.$*.sdc DESIGN_IN=$(ECO3_TOP)/11_final.odb DESIGN_SPEF=$(ECO3_TOP)/final.spef HANDOFF_MODE=$* \
		DESIGN_OUT=$(ECO3_TOP)/views/rast_top.$*.sdc $(call eco3_top_stage,sdc_$*,flow/common/handoff_sdc.tcl))

.PHONY: eco3-top-synth eco3-top-cones eco3-top eco3-top-gds eco3-top-views

eco3-top-synth: $(ECO3_TOP)/.synth.$(ECO3_TOP_SYNTH_KEY)

eco3-top-cones: $(ECO3_TOP)/.cones.$(ECO3_TOP_CONES_KEY)
	@cat $(ECO3_TOP)/reports/eco_registers.tsv

eco3-top: $(ECO3_TOP)/.final.$(ECO3_TOP_FINAL_KEY)
	@cat $(ECO3_TOP)/reports/eco_changes.txt $(ECO3_TOP)/reports/final_timing.txt

eco3-top-gds: $(ECO3_TOP)/.gds.$(ECO3_TOP_GDS_KEY)

eco3-top-views: $(foreach corner,ss tt ff,$(ECO3_TOP)/.view_$(corner).$(ECO3_TOP_VIEW_KEY)) $(ECO3_TOP)/.abstract.$(ECO3_TOP_ABSTRACT_KEY) \
	$(foreach mode,func shift,$(ECO3_TOP)/.sdc_$(mode).$(ECO3_TOP_SDC_KEY)) $(ECO2_TOP)/.abstract.$(ECO2_TOP_ABSTRACT_KEY)
	@if cmp -s $(ECO2_TOP)/rast_top.lef $(ECO3_TOP)/rast_top.lef; then echo "rast_top.lef of 1.3 equals 1.2's"; \
		else diff $(ECO2_TOP)/rast_top.lef $(ECO3_TOP)/rast_top.lef | head -n 20; echo "FAIL: rast_top.lef of 1.3 differs from 1.2's"; exit 1; fi

# own checks on both ECO 3 layouts and sign-off's parasitics of them, with the patched RTL; the
# four-state runs read the patched syntheses
ECO3_LANE_SIGNOFF := build/signoff/rast_lane_eco3
ECO3_TOP_SIGNOFF := build/signoff/rast_top_eco3
ECO3_OWN_DIR := build/own_checks/eco3
ECO3_LEVELS := LANE_DIR=$(ECO3_LANE) LANE_LEF=$(ECO3_LANE)/rast_lane.lef LANE_LIB=$(ECO3_LANE)/rast_lane_ss.lib TOP_DIR=$(ECO3_TOP) \
	LANE_RTL='$(ECO3_LANE_RTL)' TOP_RTL='$(ECO3_TOP_RTL)' HANDOFF_LANE_DESIGN=designs/rast_lane_eco3.json \
	UTILIZATION_SYNTH=$(LANE_DIR)/1_synth.v

.PHONY: eco3-own-checks eco3-handoff eco3-handoff-checks

eco3-own-checks: $(ECO3_DIR)/.sources.$(ECO3_SOURCES_KEY)
	$(MAKE) --no-print-directory signoff-own $(ECO3_LEVELS) LANE_SIGNOFF=$(ECO3_LANE_SIGNOFF) TOP_SIGNOFF=$(ECO3_TOP_SIGNOFF) \
		OWN_DIR=$(ECO3_OWN_DIR)

# release 1.3's views, both levels from ECO 3
ECO3_HANDOFF_DIR := build/handoff/1.3

eco3-handoff: eco3-lane-gds eco3-lane-views eco3-top-gds eco3-top-views
	@rm -rf $(ECO3_HANDOFF_DIR) && mkdir -p $(ECO3_HANDOFF_DIR)/rast_lane $(ECO3_HANDOFF_DIR)/rast_top
	cp $(ECO3_LANE)/final.gds $(ECO3_HANDOFF_DIR)/rast_lane/rast_lane.gds
	cp $(ECO3_LANE)/rast_lane.lef $(ECO3_LANE)/rast_lane.v $(ECO3_LANE)/rast_lane.spef $(ECO3_HANDOFF_DIR)/rast_lane
	cp $(foreach corner,ss tt ff,$(ECO3_LANE)/rast_lane_$(corner).lib) $(ECO3_HANDOFF_DIR)/rast_lane
	cp $(ECO3_LANE)/views/rast_lane.func.sdc $(ECO3_LANE)/views/rast_lane.shift.sdc $(ECO3_HANDOFF_DIR)/rast_lane
	cp $(ECO3_TOP)/final.gds $(ECO3_HANDOFF_DIR)/rast_top/rast_top.gds
	cp $(ECO3_TOP)/final.v $(ECO3_HANDOFF_DIR)/rast_top/rast_top.v
	cp $(ECO3_TOP)/final.spef $(ECO3_HANDOFF_DIR)/rast_top/rast_top.spef
	cp $(ECO3_TOP)/rast_top.lef $(foreach corner,ss tt ff,$(ECO3_TOP)/rast_top_$(corner).lib) $(ECO3_HANDOFF_DIR)/rast_top
	cp $(ECO3_TOP)/views/rast_top.func.sdc $(ECO3_TOP)/views/rast_top.shift.sdc $(ECO3_HANDOFF_DIR)/rast_top
	cd $(ECO3_HANDOFF_DIR) && sha256sum */* > SHA256SUMS

# the hand-off checks of both levels on the views of 1.3, the netlists against the patched RTL
eco3-handoff-checks: $(ECO3_DIR)/.sources.$(ECO3_SOURCES_KEY)
	$(MAKE) --no-print-directory handoff-checks $(ECO3_LEVELS) HANDOFF_CHECKS_DIR=build/handoff_checks/eco3

# the top bench's power-up case from random start states, one for each seed; a start that fails or
# cannot be judged fails the target. On release 1.2's RTL the same runs must find failing starts
ECO3_POWER_UP_SEEDS := 4000
ECO3_POWER_UP_WORKERS := 4

.PHONY: eco3-power-up eco3-power-up-release12

eco3-power-up: $(ECO3_DIR)/.sources.$(ECO3_SOURCES_KEY)
	$(PYTHON) scripts/power_up_starts.py $(ECO3_SRC)/rtl $(ECO3_SRC)/tb/rast_top_tb.sv --design designs/rast_top_eco3.json \
		--seeds $(ECO3_POWER_UP_SEEDS) --workers $(ECO3_POWER_UP_WORKERS) --build build/power_up_starts/eco3

eco3-power-up-release12: $(ECO1_DIR)/.sources.$(ECO1_SOURCES_KEY) $(ECO3_DIR)/.sources.$(ECO3_SOURCES_KEY)
	@if $(PYTHON) scripts/power_up_starts.py $(ECO1_SRC)/rtl $(ECO3_SRC)/tb/rast_top_tb.sv --design designs/rast_top_eco1.json \
		--seeds $(ECO3_POWER_UP_SEEDS) --workers $(ECO3_POWER_UP_WORKERS) --build build/power_up_starts/release12; then \
		echo "FAIL: every power-up start passed on release 1.2's RTL"; exit 1; fi; echo "release 1.2's RTL fails from some power-up starts, as expected"
