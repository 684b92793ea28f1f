# ECO 2 on the released lane and on the top of release 1.1: leakage recovery by threshold swap
# Each level starts from its released routed database. A cell moves to the next higher threshold
# (SL to L, L to R, and again) where its paths keep their slack, and every cell keeps its place,
# pins and wires. The top is timed with the swapped lane's views.

ECO2_DIR := build/eco2
ECO2_LANE := $(ECO2_DIR)/lane
ECO2_TOP := $(ECO2_DIR)/top
ECO2_PAIRS := $(ECO2_DIR)/threshold_pairs.tsv

# setup slack at SS that every swap leaves, in ps, for each level; runs/2026-12-26-eco2.rst derives
# them from the spread between the flow's extraction and sign-off's
ECO2_LANE_MARGIN := 5.0
ECO2_TOP_MARGIN := 50.0
# cells per batch, one pass a size
ECO2_BATCHES := 3000 500 100

# stage keys
ECO2_PAIRS_KEY := $(call hash,scripts/vt_pairs.py scripts/liberty_reader.py,)
ECO2_SWAP_SCRIPTS := flow/eco/swap.tcl flow/eco/swap_check.tcl tools/eco2.mk
ECO2_LANE_SWAP_KEY := $(call hash,$(ECO2_SWAP_SCRIPTS),$(ECO2_PAIRS_KEY) $(FINAL_KEY) $(ECO2_LANE_MARGIN) $(ECO2_BATCHES))
ECO2_LANE_FINAL_KEY := $(call hash,flow/lane/final.tcl,$(ECO2_LANE_SWAP_KEY))
ECO2_LANE_GDS_KEY := $(call hash,flow/lane/gds.py,$(ECO2_LANE_FINAL_KEY))
ECO2_LANE_VIEW_KEY := $(call hash,flow/lane/view.tcl,$(ECO2_LANE_FINAL_KEY))
ECO2_LANE_ABSTRACT_KEY := $(call hash,flow/lane/abstract.tcl,$(ECO2_LANE_FINAL_KEY))
ECO2_LANE_SDC_KEY := $(call hash,flow/common/handoff_sdc.tcl constraints/rast_lane.func.sdc constraints/rast_lane.shift.sdc,$(ECO2_LANE_FINAL_KEY))
ECO2_TOP_SWAP_KEY := $(call hash,$(ECO2_SWAP_SCRIPTS),$(ECO2_PAIRS_KEY) $(ECO1_FINAL_KEY) $(ECO2_LANE_VIEW_KEY) $(ECO2_TOP_MARGIN) $(ECO2_BATCHES))
ECO2_TOP_FINAL_KEY := $(call hash,flow/top/final.tcl,$(ECO2_TOP_SWAP_KEY))
ECO2_TOP_GDS_KEY := $(call hash,flow/top/gds.py,$(ECO2_TOP_FINAL_KEY) $(ECO2_LANE_GDS_KEY))
ECO2_TOP_VIEW_KEY := $(call hash,flow/top/view.tcl,$(ECO2_TOP_FINAL_KEY))
ECO2_TOP_ABSTRACT_KEY := $(call hash,flow/top/abstract.tcl,$(ECO2_TOP_FINAL_KEY))
ECO2_TOP_SDC_KEY := $(call hash,flow/common/handoff_sdc.tcl constraints/rast_top.func.sdc constraints/rast_top.shift.sdc,$(ECO2_TOP_FINAL_KEY))

# $(1) folder, $(2) stage, $(3) command
define run_eco2_stage
	@mkdir -p $(1)/logs $(1)/reports
	@rm -f $(1)/.$(2).*
	@echo "eco2 $(notdir $(1)) $(2): running, log in $(1)/logs/$(2).log"
	@start=$$(date +%s); \
	$(3) > $(1)/logs/$(2).log 2>&1 || { tail -n 30 $(1)/logs/$(2).log; echo "eco2 $(notdir $(1)) $(2): failed"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(1)/reports/$(2).time; \
	cat $(1)/reports/$(2).time
	@touch $@
endef

$(ECO2_DIR)/.pairs.$(ECO2_PAIRS_KEY):
	@mkdir -p $(ECO2_DIR) && rm -f $(ECO2_DIR)/.pairs.*
	$(PYTHON) scripts/vt_pairs.py --platform $(PLATFORM_DIR) --out $(ECO2_PAIRS)
	@touch $@

# $(1) level, $(2) folder, $(3) start database, $(4) its extraction, $(5) database that the level's
# final stage reads, $(6) margin
eco2_swap_env = ECO_LEVEL=$(1) ECO_DIR=$(2) ECO_START_DB=$(3) ECO_START_SPEF=$(4) ECO_OUT_DB=$(5) \
	ECO_PAIRS=$(ECO2_PAIRS) ECO_SETUP_MARGIN=$(6) ECO_BATCHES='$(ECO2_BATCHES)'

# lane: the swap on the released final database, written where the lane's final stage reads
ECO2_LANE_ENV := LANE_DIR=$(ECO2_LANE)
ECO2_LANE_SWAP_ENV := $(call eco2_swap_env,lane,$(ECO2_LANE),$(LANE_DIR)/final.odb,$(LANE_DIR)/rast_lane.spef,12_fill.odb,$(ECO2_LANE_MARGIN))

$(ECO2_LANE)/.swap.$(ECO2_LANE_SWAP_KEY): $(ECO2_DIR)/.pairs.$(ECO2_PAIRS_KEY) $(LANE_DIR)/.final.$(FINAL_KEY)
	@# the floorplan, slice sites and scan chains stay as released, and the own checks read them here
	@mkdir -p $(ECO2_LANE)/reports && cp $(LANE_DIR)/reports/floorplan.txt $(LANE_DIR)/reports/slice_sites.tsv \
		$(LANE_DIR)/reports/scan_chains.tsv $(ECO2_LANE)/reports/
	@rm -rf $(ECO2_LANE)/1_synth_stages && cp -r $(LANE_DIR)/1_synth.v $(LANE_DIR)/1_synth_stages $(ECO2_LANE)/
	$(call run_eco2_stage,$(ECO2_LANE),swap,$(ECO2_LANE_SWAP_ENV) $(call pnr_stage,eco2_swap,flow/eco/swap.tcl))
	$(call run_eco2_stage,$(ECO2_LANE),swap_check,$(ECO2_LANE_SWAP_ENV) $(call pnr_stage,eco2_check,flow/eco/swap_check.tcl))

$(ECO2_LANE)/.final.$(ECO2_LANE_FINAL_KEY): $(ECO2_LANE)/.swap.$(ECO2_LANE_SWAP_KEY)
	$(call run_eco2_stage,$(ECO2_LANE),final,$(ECO2_LANE_ENV) $(call pnr_stage,final,flow/lane/final.tcl))

eco2_lane_stream = klayout -zz -r flow/lane/gds.py -rd design=rast_lane -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd def_file=$(ECO2_LANE)/final.def -rd lefs='$(LANE_LEFS)' -rd gds_files='$(LANE_GDS)' -rd out_file=$(ECO2_LANE)/final.gds

$(ECO2_LANE)/.gds.$(ECO2_LANE_GDS_KEY): $(ECO2_LANE)/.final.$(ECO2_LANE_FINAL_KEY)
	$(call run_eco2_stage,$(ECO2_LANE),gds,$(eco2_lane_stream))

$(ECO2_LANE)/.view_%.$(ECO2_LANE_VIEW_KEY): $(ECO2_LANE)/.final.$(ECO2_LANE_FINAL_KEY)
	$(call run_eco2_stage,$(ECO2_LANE),view_$*,$(ECO2_LANE_ENV) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call pnr_stage,view_$*,flow/lane/view.tcl))

$(ECO2_LANE)/.abstract.$(ECO2_LANE_ABSTRACT_KEY): $(ECO2_LANE)/.final.$(ECO2_LANE_FINAL_KEY)
	$(call run_eco2_stage,$(ECO2_LANE),abstract,$(ECO2_LANE_ENV) $(call pnr_stage,abstract,flow/lane/abstract.tcl))

$(ECO2_LANE)/.sdc_%.$(ECO2_LANE_SDC_KEY): $(ECO2_LANE)/.final.$(ECO2_LANE_FINAL_KEY)
	$(call run_eco2_stage,$(ECO2_LANE),sdc_$*,$(LANE_COMMON) DESIGN_REPORTS=$(ECO2_LANE)/reports DESIGN_SDC=constraints/rast_lane.$*.sdc \
		DESIGN_IN=$(ECO2_LANE)/final.odb DESIGN_SPEF=$(ECO2_LANE)/rast_lane.spef HANDOFF_MODE=$* \
		DESIGN_OUT=$(ECO2_LANE)/views/rast_lane.$*.sdc $(call pnr_stage,sdc_$*,flow/common/handoff_sdc.tcl))

# top: the swap on release 1.1's final database, timed with the swapped lane's views, written where
# the top's final stage reads
ECO2_LANE_VIEWS := $(foreach corner,ss tt ff,$(ECO2_LANE)/.view_$(corner).$(ECO2_LANE_VIEW_KEY))
ECO2_TOP_ENV := TOP_DIR=$(ECO2_TOP) LANE_LIB=$(ECO2_LANE)/rast_lane_ss.lib LANE_LEF=$(ECO2_LANE)/rast_lane.lef
ECO2_TOP_SWAP_ENV := $(ECO2_TOP_ENV) $(call eco2_swap_env,top,$(ECO2_TOP),$(ECO1_DIR)/11_final.odb,$(ECO1_DIR)/final.spef,10_route.odb,$(ECO2_TOP_MARGIN))

$(ECO2_TOP)/.swap.$(ECO2_TOP_SWAP_KEY): $(ECO2_DIR)/.pairs.$(ECO2_PAIRS_KEY) $(ECO1_DIR)/.final.$(ECO1_FINAL_KEY) $(ECO2_LANE_VIEWS) \
	$(ECO2_LANE)/.abstract.$(ECO2_LANE_ABSTRACT_KEY)
	@mkdir -p $(ECO2_TOP)/reports && cp $(TOP_DIR)/reports/floorplan.txt $(TOP_DIR)/reports/scan_chains.tsv $(ECO2_TOP)/reports/
	@cp $(ECO1_DIR)/synth.v $(ECO2_TOP)/synth.v
	$(call run_eco2_stage,$(ECO2_TOP),swap,$(ECO2_TOP_SWAP_ENV) $(call eco2_top_stage,eco2_swap,flow/eco/swap.tcl))
	$(call run_eco2_stage,$(ECO2_TOP),swap_check,$(ECO2_TOP_SWAP_ENV) $(call eco2_top_stage,eco2_check,flow/eco/swap_check.tcl))

$(ECO2_TOP)/.final.$(ECO2_TOP_FINAL_KEY): $(ECO2_TOP)/.swap.$(ECO2_TOP_SWAP_KEY)
	$(call run_eco2_stage,$(ECO2_TOP),final,$(ECO2_TOP_ENV) $(call eco2_top_stage,final,flow/top/final.tcl))

eco2_top_stream = klayout -zz -r flow/top/gds.py -rd design=rast_top -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd def_file=$(ECO2_TOP)/final.def -rd lefs='$(subst $(abspath $(LANE_LEF)),$(abspath $(ECO2_LANE)/rast_lane.lef),$(TOP_LEFS))' \
	-rd cell_gds='$(TOP_CELL_GDS)' -rd block_gds='rast_lane=$(ECO2_LANE)/final.gds' -rd empty='fakeram_256x128 fakeregfile_128x64' \
	-rd out_file=$(ECO2_TOP)/final.gds

$(ECO2_TOP)/.gds.$(ECO2_TOP_GDS_KEY): $(ECO2_TOP)/.final.$(ECO2_TOP_FINAL_KEY) $(ECO2_LANE)/.gds.$(ECO2_LANE_GDS_KEY)
	$(call run_eco2_stage,$(ECO2_TOP),gds,$(eco2_top_stream))

$(ECO2_TOP)/.view_%.$(ECO2_TOP_VIEW_KEY): $(ECO2_TOP)/.final.$(ECO2_TOP_FINAL_KEY)
	$(call run_eco2_stage,$(ECO2_TOP),view_$*,$(ECO2_TOP_ENV) VIEW_CORNER=$* $(call eco2_top_stage,view_$*,flow/top/view.tcl))

$(ECO2_TOP)/.abstract.$(ECO2_TOP_ABSTRACT_KEY): $(ECO2_TOP)/.final.$(ECO2_TOP_FINAL_KEY)
	$(call run_eco2_stage,$(ECO2_TOP),abstract,$(ECO2_TOP_ENV) $(call eco2_top_stage,abstract,flow/top/abstract.tcl))

$(ECO2_TOP)/.sdc_%.$(ECO2_TOP_SDC_KEY): $(ECO2_TOP)/.final.$(ECO2_TOP_FINAL_KEY)
	$(call run_eco2_stage,$(ECO2_TOP),sdc_$*,$(ECO2_TOP_ENV) $(TOP_COMMON) DESIGN_REPORTS=$(ECO2_TOP)/reports \
		DESIGN_SDC=constraints/rast_top.$*.sdc DESIGN_IN=$(ECO2_TOP)/11_final.odb DESIGN_SPEF=$(ECO2_TOP)/final.spef HANDOFF_MODE=$* \
		DESIGN_OUT=$(ECO2_TOP)/views/rast_top.$*.sdc $(call eco2_top_stage,sdc_$*,flow/common/handoff_sdc.tcl))

.PHONY: eco2-lane eco2-lane-gds eco2-lane-views eco2-top eco2-top-gds eco2-top-views

eco2-lane: $(ECO2_LANE)/.final.$(ECO2_LANE_FINAL_KEY)
	@grep -v '^round' $(ECO2_LANE)/reports/eco2_summary.txt
	@cat $(ECO2_LANE)/reports/final_timing.txt

eco2-lane-gds: $(ECO2_LANE)/.gds.$(ECO2_LANE_GDS_KEY)

eco2-lane-views: $(ECO2_LANE_VIEWS) $(ECO2_LANE)/.abstract.$(ECO2_LANE_ABSTRACT_KEY) \
	$(foreach mode,func shift,$(ECO2_LANE)/.sdc_$(mode).$(ECO2_LANE_SDC_KEY))
	@# the lane's abstract is release 1.1's, or the record explains each difference
	@if cmp -s $(LANE_DIR)/rast_lane.lef $(ECO2_LANE)/rast_lane.lef; then echo "rast_lane.lef of 1.2 equals 1.1's"; \
		else diff $(LANE_DIR)/rast_lane.lef $(ECO2_LANE)/rast_lane.lef | head -n 20; echo "FAIL: rast_lane.lef of 1.2 differs from 1.1's"; exit 1; fi

eco2-top: $(ECO2_TOP)/.final.$(ECO2_TOP_FINAL_KEY)
	@grep -v '^round' $(ECO2_TOP)/reports/eco2_summary.txt
	@cat $(ECO2_TOP)/reports/final_timing.txt

eco2-top-gds: $(ECO2_TOP)/.gds.$(ECO2_TOP_GDS_KEY)

eco2-top-views: $(foreach corner,ss tt ff,$(ECO2_TOP)/.view_$(corner).$(ECO2_TOP_VIEW_KEY)) $(ECO2_TOP)/.abstract.$(ECO2_TOP_ABSTRACT_KEY) \
	$(foreach mode,func shift,$(ECO2_TOP)/.sdc_$(mode).$(ECO2_TOP_SDC_KEY))
	@if cmp -s $(ECO1_DIR)/rast_top.lef $(ECO2_TOP)/rast_top.lef; then echo "rast_top.lef of 1.2 equals 1.1's"; \
		else diff $(ECO1_DIR)/rast_top.lef $(ECO2_TOP)/rast_top.lef | head -n 20; echo "FAIL: rast_top.lef of 1.2 differs from 1.1's"; exit 1; fi

# own checks on both ECO 2 layouts and sign-off's parasitics of them; the netlists that the four-state
# runs read are the released syntheses, which a swap leaves as they are
ECO2_LANE_SIGNOFF := build/signoff/rast_lane_eco2
ECO2_TOP_SIGNOFF := build/signoff/rast_top_eco2
ECO2_OWN_DIR := build/own_checks/eco2
ECO2_LEVELS := LANE_DIR=$(ECO2_LANE) LANE_LEF=$(ECO2_LANE)/rast_lane.lef LANE_LIB=$(ECO2_LANE)/rast_lane_ss.lib TOP_DIR=$(ECO2_TOP) \
	TOP_RTL='$(ECO1_RTL)'

.PHONY: eco2-own-checks eco2-handoff eco2-handoff-checks

eco2-own-checks:
	$(MAKE) --no-print-directory signoff-own $(ECO2_LEVELS) LANE_SIGNOFF=$(ECO2_LANE_SIGNOFF) TOP_SIGNOFF=$(ECO2_TOP_SIGNOFF) \
		OWN_DIR=$(ECO2_OWN_DIR)

# release 1.2's views, both levels from ECO 2
ECO2_HANDOFF_DIR := build/handoff/1.2

eco2-handoff: eco2-lane-gds eco2-lane-views eco2-top-gds eco2-top-views
	@rm -rf $(ECO2_HANDOFF_DIR) && mkdir -p $(ECO2_HANDOFF_DIR)/rast_lane $(ECO2_HANDOFF_DIR)/rast_top
	cp $(ECO2_LANE)/final.gds $(ECO2_HANDOFF_DIR)/rast_lane/rast_lane.gds
	cp $(ECO2_LANE)/rast_lane.lef $(ECO2_LANE)/rast_lane.v $(ECO2_LANE)/rast_lane.spef $(ECO2_HANDOFF_DIR)/rast_lane
	cp $(foreach corner,ss tt ff,$(ECO2_LANE)/rast_lane_$(corner).lib) $(ECO2_HANDOFF_DIR)/rast_lane
	cp $(ECO2_LANE)/views/rast_lane.func.sdc $(ECO2_LANE)/views/rast_lane.shift.sdc $(ECO2_HANDOFF_DIR)/rast_lane
	cp $(ECO2_TOP)/final.gds $(ECO2_HANDOFF_DIR)/rast_top/rast_top.gds
	cp $(ECO2_TOP)/final.v $(ECO2_HANDOFF_DIR)/rast_top/rast_top.v
	cp $(ECO2_TOP)/final.spef $(ECO2_HANDOFF_DIR)/rast_top/rast_top.spef
	cp $(ECO2_TOP)/rast_top.lef $(foreach corner,ss tt ff,$(ECO2_TOP)/rast_top_$(corner).lib) $(ECO2_HANDOFF_DIR)/rast_top
	cp $(ECO2_TOP)/views/rast_top.func.sdc $(ECO2_TOP)/views/rast_top.shift.sdc $(ECO2_HANDOFF_DIR)/rast_top
	cd $(ECO2_HANDOFF_DIR) && sha256sum */* > SHA256SUMS

# the hand-off checks of both levels on the views of 1.2
eco2-handoff-checks:
	$(MAKE) --no-print-directory handoff-checks $(ECO2_LEVELS) HANDOFF_CHECKS_DIR=build/handoff_checks/eco2

# the margin's first part: setup slack at SS of the released layout with the flow's extraction against
# sign-off's, for each level (runs/2026-12-26-eco2.rst)
.PHONY: eco2-spread-lane eco2-spread-top

# $(1) folder, $(2) environment, $(3) command, $(4) sign-off's folder of the released layout
define eco2_spread
	@mkdir -p $(1)/logs
	$(2) ECO_SPREAD_DIR=$(1) $(3) > $(1)/logs/spread.log 2>&1 || { tail -n 30 $(1)/logs/spread.log; exit 1; }
	$(PYTHON) scripts/extraction_spread.py $(1)/flow.tsv $(4)/timing/func/SS/sta.tsv
endef

eco2-spread-lane:
	$(call eco2_spread,$(ECO2_DIR)/spread_lane,$(ECO2_LANE_SWAP_ENV),$(call pnr_stage,eco2_check,flow/eco/spread.tcl),$(LANE_SIGNOFF))

eco2-spread-top:
	$(call eco2_spread,$(ECO2_DIR)/spread_top,$(ECO2_TOP_SWAP_ENV) LANE_LIB=$(LANE_DIR)/rast_lane_ss.lib,$(call eco2_top_stage,eco2_check,flow/eco/spread.tcl),$(ECO1_SIGNOFF))

# the block's leakage at SS (16 lanes and the top) and each level's power and leakage by class and
# unit, release 1.1 against 1.2; release 1.2 must hold at most half of release 1.1's
ECO2_LEAKAGE_DIR := build/leakage

.PHONY: eco2-leakage

eco2-leakage:
	$(MAKE) --no-print-directory leakage-ss-lane leakage-ss-top LEAKAGE_DIR=$(ECO2_LEAKAGE_DIR)/1.1 \
		LEAKAGE_LANE_SIGNOFF=$(LANE_SIGNOFF) LEAKAGE_TOP_SIGNOFF=$(ECO1_SIGNOFF) LEAKAGE_LANE_LIB_SS=$(LANE_DIR)/rast_lane_ss.lib
	$(MAKE) --no-print-directory leakage-ss-lane leakage-ss-top LEAKAGE_DIR=$(ECO2_LEAKAGE_DIR)/1.2 \
		LEAKAGE_LANE_SIGNOFF=$(ECO2_LANE_SIGNOFF) LEAKAGE_TOP_SIGNOFF=$(ECO2_TOP_SIGNOFF) LEAKAGE_LANE_LIB_SS=$(ECO2_LANE)/rast_lane_ss.lib
	$(PYTHON) scripts/leakage_report.py --lane-signoff $(ECO2_LANE_SIGNOFF) --top-signoff $(ECO2_TOP_SIGNOFF) \
		--lane-ss $(ECO2_LEAKAGE_DIR)/1.2/lane_ss.tsv --top-ss $(ECO2_LEAKAGE_DIR)/1.2/top_ss.tsv --label 'release 1.2' \
		--before-lane-signoff $(LANE_SIGNOFF) --before-top-signoff $(ECO1_SIGNOFF) --before-lane-ss $(ECO2_LEAKAGE_DIR)/1.1/lane_ss.tsv \
		--before-top-ss $(ECO2_LEAKAGE_DIR)/1.1/top_ss.tsv --before-label 'release 1.1' --at-most 0.5 \
		--out $(ECO2_LEAKAGE_DIR)/release12.rst

# the swapped lane with its swapped cells highlighted, green where they end as R and yellow as L
.PHONY: eco2-picture

eco2-picture: $(ECO2_LANE)/.final.$(ECO2_LANE_FINAL_KEY)
	@mkdir -p $(ECO2_DIR)/pictures
	PICTURE_DEF=$(ECO2_LANE)/final.def PICTURE_SWAPS=$(ECO2_LANE)/reports/eco2_swaps.tsv \
		PICTURE_OUT=$(ECO2_DIR)/pictures/rast_lane_eco2.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(TOOL_THREADS) -exit flow/eco/picture_swaps.tcl > $(ECO2_DIR)/pictures/lane.log 2>&1 \
		|| { tail -n 30 $(ECO2_DIR)/pictures/lane.log; exit 1; }
	@ls $(ECO2_DIR)/pictures/rast_lane_eco2.png

# the top's swap run again, printing each swap and take-back of TRACE_CELLS and the path that took
# it back, then each such cell alone at its next threshold (TRACE_ENDS adds endpoints to report)
ECO2_TRACE_DIR := build/trace/eco2_top
TRACE_CELLS := _25398_
TRACE_ENDS := u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[7] min

.PHONY: eco2-trace-swap
eco2-trace-swap: $(ECO2_TOP)/.swap.$(ECO2_TOP_SWAP_KEY)
	@mkdir -p $(ECO2_TRACE_DIR)/reports
	$(ECO2_TOP_ENV) $(call eco2_swap_env,top,$(ECO2_TRACE_DIR),$(ECO1_DIR)/11_final.odb,$(ECO1_DIR)/final.spef,traced.odb,$(ECO2_TOP_MARGIN)) \
		TRACE_CELLS='$(TRACE_CELLS)' TRACE_ENDS='$(TRACE_ENDS)' $(call eco2_top_stage,eco2_check,flow/checks/trace_swap.tcl) \
		> $(ECO2_TRACE_DIR)/trace.log 2>&1 || { tail -n 20 $(ECO2_TRACE_DIR)/trace.log; exit 1; }
	@grep "^trace: [^ ]* \(ends\|alone\)\|^trace: round\|^trace:   [^ ]* \(min\|max\) slack" $(ECO2_TRACE_DIR)/trace.log
