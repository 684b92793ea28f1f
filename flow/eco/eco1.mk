# ECO 1 on the released top: STATUS bit 3 (drained)
# The released rtl/ and tb/ stay as they are. The change is a pair of patches that apply to a copy,
# and every layout stage starts from the released top's routed database.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)
ECO1_RTL := $(patsubst $(RTL_DIR)/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

ECO1_SOURCES_KEY := $(call hash,$(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.v)) $(ECO1_PATCHES),)
# the layout follows the RTL and its patch alone, so a bench change redoes no stage
ECO1_RTL_KEY := $(call hash,$(sort $(wildcard rtl/*/*.sv)) eco/eco1/rtl.patch,)

# patched copy of rtl/ and tb/
$(ECO1_DIR)/.sources.$(ECO1_SOURCES_KEY):
	@rm -rf $(ECO1_SRC) $(ECO1_DIR)/.sources.* && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	@touch $@

.PHONY: eco1-sources

eco1-sources: $(ECO1_DIR)/.sources.$(ECO1_SOURCES_KEY)

# stage keys
ECO1_SYNTH_KEY := $(call hash,tools/synth_top.tcl $(TOP_SDC),$(ECO1_RTL_KEY) $(TOOL_VERSIONS) $(VIEW_KEY))

# $(1) stage, $(2) command
define run_eco1_stage
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@rm -f $(ECO1_DIR)/.$(1).*
	@echo "eco1 $(1): running, log in $(ECO1_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(ECO1_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO1_DIR)/logs/$(1).log; echo "eco1 $(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO1_DIR)/reports/$(1).time; \
	cat $(ECO1_DIR)/reports/$(1).time
	@touch $@
endef

# the patched RTL synthesized as the released top was; this netlist is the reference of the ECO
# the copy is order-only, since a bench change makes it anew and must not redo the layout
$(ECO1_DIR)/.synth.$(ECO1_SYNTH_KEY): $(foreach corner,ss tt ff,$(LANE_DIR)/.view_$(corner).$(VIEW_KEY)) \
	| $(ECO1_DIR)/.sources.$(ECO1_SOURCES_KEY)
	$(call run_eco1_stage,synth,TOP_DIR=$(ECO1_DIR) TOP_RTL='$(ECO1_RTL)' $(top_synth))

.PHONY: eco1-synth

eco1-synth: $(ECO1_DIR)/.synth.$(ECO1_SYNTH_KEY)
ECO1_CONES_KEY := $(call hash,scripts/eco_cones.py,$(ECO1_SYNTH_KEY) $(TOP_SYNTH_KEY))
ECO1_LAYOUT_KEY := $(call hash,flow/eco/layout.tcl tools/eco.mk,$(ECO1_CONES_KEY) $(TOP_ROUTE_KEY))
ECO1_FINAL_KEY := $(call hash,flow/top/final.tcl,$(ECO1_LAYOUT_KEY))
ECO1_GDS_KEY := $(call hash,flow/top/gds.py,$(ECO1_FINAL_KEY) $(GDS_KEY))
ECO1_VIEW_KEY := $(call hash,flow/top/view.tcl,$(ECO1_FINAL_KEY))
ECO1_ABSTRACT_KEY := $(call hash,flow/top/abstract.tcl,$(ECO1_FINAL_KEY))
ECO1_HANDOFF_SDC_KEY := $(call hash,flow/common/handoff_sdc.tcl constraints/rast_top.func.sdc constraints/rast_top.shift.sdc,$(ECO1_FINAL_KEY))

# the released top's stages, read in another folder
ECO1_ENV := TOP_DIR=$(ECO1_DIR)

# the registers that the change adds, those whose fan-in reads them, and the edits that bring their
# cones into the routed database
$(ECO1_DIR)/.cones.$(ECO1_CONES_KEY): $(ECO1_DIR)/.synth.$(ECO1_SYNTH_KEY) $(TOP_DIR)/.synth.$(TOP_SYNTH_KEY)
	$(call run_eco1_stage,cones,$(PYTHON) scripts/eco_cones.py $(TOP_DIR)/synth.v $(ECO1_DIR)/synth.v \
		--tcl $(ECO1_DIR)/edits.tcl --report $(ECO1_DIR)/reports/eco_registers.tsv --prefix eco1)

# the edits on the released routed database: new cells placed with every released cell held,
# repaired, and routed where their nets changed
$(ECO1_DIR)/.layout.$(ECO1_LAYOUT_KEY): $(ECO1_DIR)/.cones.$(ECO1_CONES_KEY) $(TOP_DIR)/.route.$(TOP_ROUTE_KEY)
	@# the floorplan and the scan chains stay as released, and the own checks read them here
	@mkdir -p $(ECO1_DIR)/reports && cp $(TOP_DIR)/reports/floorplan.txt $(TOP_DIR)/reports/scan_chains.tsv $(ECO1_DIR)/reports/
	$(call run_eco1_stage,layout,$(ECO1_ENV) ECO_START_DB=$(TOP_DIR)/10_route.odb ECO_EDITS=$(ECO1_DIR)/edits.tcl \
		$(call eco_pnr_stage,eco_layout,flow/eco/layout.tcl))

# fill, checks and the final database, netlist and parasitics, as for the released top
$(ECO1_DIR)/.final.$(ECO1_FINAL_KEY): $(ECO1_DIR)/.layout.$(ECO1_LAYOUT_KEY)
	$(call run_eco1_stage,final,$(ECO1_ENV) $(call top_pnr_stage,final,flow/top/final.tcl))

eco1_stream = klayout -zz -r flow/top/gds.py -rd design=rast_top -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd def_file=$(ECO1_DIR)/final.def -rd lefs='$(TOP_LEFS)' -rd cell_gds='$(TOP_CELL_GDS)' \
	-rd block_gds='rast_lane=$(LANE_DIR)/final.gds' -rd empty='fakeram_256x128 fakeregfile_128x64' -rd out_file=$(ECO1_DIR)/final.gds

$(ECO1_DIR)/.gds.$(ECO1_GDS_KEY): $(ECO1_DIR)/.final.$(ECO1_FINAL_KEY) $(LANE_DIR)/.gds.$(GDS_KEY)
	$(call run_eco1_stage,gds,$(eco1_stream))

# views of release 1.1, one corner to a session
$(ECO1_DIR)/.view_%.$(ECO1_VIEW_KEY): $(ECO1_DIR)/.final.$(ECO1_FINAL_KEY)
	$(call run_eco1_stage,view_$*,$(ECO1_ENV) VIEW_CORNER=$* $(call top_pnr_stage,view_$*,flow/top/view.tcl))

$(ECO1_DIR)/.abstract.$(ECO1_ABSTRACT_KEY): $(ECO1_DIR)/.final.$(ECO1_FINAL_KEY)
	$(call run_eco1_stage,abstract,$(ECO1_ENV) $(call top_pnr_stage,abstract,flow/top/abstract.tcl))

$(ECO1_DIR)/.sdc_%.$(ECO1_HANDOFF_SDC_KEY): $(ECO1_DIR)/.final.$(ECO1_FINAL_KEY)
	$(call run_eco1_stage,sdc_$*,$(ECO1_ENV) $(TOP_COMMON) DESIGN_REPORTS=$(ECO1_DIR)/reports DESIGN_SDC=constraints/rast_top.$*.sdc \
		DESIGN_IN=$(ECO1_DIR)/11_final.odb DESIGN_SPEF=$(ECO1_DIR)/final.spef HANDOFF_MODE=$* \
		DESIGN_OUT=$(ECO1_DIR)/views/rast_top.$*.sdc $(call top_pnr_stage,sdc_$*,flow/common/handoff_sdc.tcl))

.PHONY: eco1-cones eco1-layout eco1-final eco1-gds eco1-views

eco1-cones: $(ECO1_DIR)/.cones.$(ECO1_CONES_KEY)
	@cat $(ECO1_DIR)/reports/eco_registers.tsv

eco1-layout: $(ECO1_DIR)/.layout.$(ECO1_LAYOUT_KEY)
	@cat $(ECO1_DIR)/reports/eco_changes.txt

eco1-final: $(ECO1_DIR)/.final.$(ECO1_FINAL_KEY)
	@cat $(ECO1_DIR)/reports/final_timing.txt

eco1-gds: $(ECO1_DIR)/.gds.$(ECO1_GDS_KEY)
	@ls -l $(ECO1_DIR)/final.gds

eco1-views: $(foreach corner,ss tt ff,$(ECO1_DIR)/.view_$(corner).$(ECO1_VIEW_KEY)) $(ECO1_DIR)/.abstract.$(ECO1_ABSTRACT_KEY) \
	$(foreach mode,func shift,$(ECO1_DIR)/.sdc_$(mode).$(ECO1_HANDOFF_SDC_KEY))
	@ls $(ECO1_DIR)/views/rast_top.func.sdc $(ECO1_DIR)/views/rast_top.shift.sdc $(ECO1_DIR)/rast_top.lef $(foreach corner,ss tt ff,$(ECO1_DIR)/rast_top_$(corner).lib)

# own checks on the ECO's layout and sign-off's parasitics of it, with the patched RTL
ECO1_SIGNOFF := build/signoff/rast_top_eco1
ECO1_OWN_DIR := build/own_checks/eco1

.PHONY: eco1-own-checks eco1-handoff eco1-handoff-checks

eco1-own-checks:
	$(MAKE) --no-print-directory signoff-own TOP_DIR=$(ECO1_DIR) TOP_SIGNOFF=$(ECO1_SIGNOFF) OWN_DIR=$(ECO1_OWN_DIR) \
		TOP_RTL='$(ECO1_RTL)'

# release 1.1's views: the lane's as released, the top's from the ECO
ECO1_HANDOFF_DIR := build/handoff/1.1

eco1-handoff: gds-lane views-lane eco1-gds eco1-views
	@rm -rf $(ECO1_HANDOFF_DIR) && mkdir -p $(ECO1_HANDOFF_DIR)/rast_lane $(ECO1_HANDOFF_DIR)/rast_top
	cp $(LANE_DIR)/final.gds $(ECO1_HANDOFF_DIR)/rast_lane/rast_lane.gds
	cp $(LANE_DIR)/rast_lane.lef $(LANE_DIR)/rast_lane.v $(LANE_DIR)/rast_lane.spef $(ECO1_HANDOFF_DIR)/rast_lane
	cp $(foreach corner,ss tt ff,$(LANE_DIR)/rast_lane_$(corner).lib) $(ECO1_HANDOFF_DIR)/rast_lane
	cp $(LANE_DIR)/views/rast_lane.func.sdc $(LANE_DIR)/views/rast_lane.shift.sdc $(ECO1_HANDOFF_DIR)/rast_lane
	cp $(ECO1_DIR)/final.gds $(ECO1_HANDOFF_DIR)/rast_top/rast_top.gds
	cp $(ECO1_DIR)/final.v $(ECO1_HANDOFF_DIR)/rast_top/rast_top.v
	cp $(ECO1_DIR)/final.spef $(ECO1_HANDOFF_DIR)/rast_top/rast_top.spef
	cp $(ECO1_DIR)/rast_top.lef $(foreach corner,ss tt ff,$(ECO1_DIR)/rast_top_$(corner).lib) $(ECO1_HANDOFF_DIR)/rast_top
	cp $(ECO1_DIR)/views/rast_top.func.sdc $(ECO1_DIR)/views/rast_top.shift.sdc $(ECO1_HANDOFF_DIR)/rast_top
	cd $(ECO1_HANDOFF_DIR) && sha256sum */* > SHA256SUMS
	@# the abstract of 1.1 against 1.0's; a difference fails here until the record explains it
	@if cmp -s $(TOP_DIR)/rast_top.lef $(ECO1_DIR)/rast_top.lef; then echo "rast_top.lef of 1.1 equals 1.0's"; \
		else diff $(TOP_DIR)/rast_top.lef $(ECO1_DIR)/rast_top.lef | head -n 20; echo "FAIL: rast_top.lef of 1.1 differs from 1.0's"; exit 1; fi

# the top's hand-off checks on the views of 1.1
ECO1_HANDOFF_VARS := HANDOFF_CHECKS_DIR=build/handoff_checks/eco1 HANDOFF_TOP_LIB='$(ECO1_DIR)/rast_top_{corner}.lib' \
	HANDOFF_TOP_LEF=$(ECO1_DIR)/rast_top.lef HANDOFF_TOP_DEF=$(ECO1_DIR)/final.def HANDOFF_TOP_NETLIST=$(ECO1_DIR)/final.v \
	HANDOFF_TOP_SPEF=$(ECO1_DIR)/final.spef HANDOFF_TOP_RTL='$(ECO1_RTL)'

eco1-handoff-checks:
	$(MAKE) --no-print-directory handoff-liberty-top handoff-lef handoff-equiv-top $(ECO1_HANDOFF_VARS)

# the routed top with the cells that the ECO added highlighted
eco1_cells = awk '/^COMPONENTS/ { on = 1; next } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" { print $$2 }' $(1) | sort

.PHONY: eco1-picture

eco1-picture: $(ECO1_DIR)/.final.$(ECO1_FINAL_KEY)
	@mkdir -p $(ECO1_DIR)/pictures
	comm -13 <($(call eco1_cells,$(TOP_DIR)/final.def)) <($(call eco1_cells,$(ECO1_DIR)/final.def)) \
		| grep -v '^FILLER' > $(ECO1_DIR)/reports/eco_added_cells.txt
	@wc -l < $(ECO1_DIR)/reports/eco_added_cells.txt
	PICTURE_DEF=$(ECO1_DIR)/final.def PICTURE_DIR=$(ECO1_DIR)/pictures PICTURE_CELLS=$(ECO1_DIR)/reports/eco_added_cells.txt \
		QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOOL_THREADS) -exit flow/eco/picture.tcl \
		> $(ECO1_DIR)/logs/picture.log 2>&1 || { tail -n 30 $(ECO1_DIR)/logs/picture.log; exit 1; }
	@ls $(ECO1_DIR)/pictures/eco1.png $(ECO1_DIR)/pictures/eco1_band.png
