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
FLOORPLAN_KEY := $(call hash,tools/tools.mk tools/pnr_stage.tcl tools/pnr_procs.tcl flow/common/libraries.tcl flow/lane/settings.tcl flow/lane/floorplan.tcl flow/lane/pins.tcl flow/lane/pdn.tcl,$(SYNTH_KEY))
SCAN_KEY := $(call hash,flow/common/scan_swap.tcl,$(FLOORPLAN_KEY))
SLICES_KEY := $(call hash,flow/lane/slices.tcl,$(SCAN_KEY))
GLOBAL_KEY := $(call hash,flow/lane/global_place.tcl,$(SLICES_KEY))
STITCH_KEY := $(call hash,flow/common/scan_stitch.tcl,$(GLOBAL_KEY))
PLACE_KEY := $(call hash,flow/lane/place.tcl,$(STITCH_KEY))
CTS_KEY := $(call hash,flow/lane/corners.tcl flow/lane/report.tcl flow/lane/cts.tcl,$(PLACE_KEY))
GROUTE_KEY := $(call hash,flow/lane/global_route.tcl,$(CTS_KEY))
ROUTE_KEY := $(call hash,flow/lane/route.tcl,$(GROUTE_KEY))
ANTENNA_KEY := $(call hash,flow/lane/antenna.tcl,$(ROUTE_KEY))
FILL_KEY := $(call hash,flow/lane/fill.tcl,$(ANTENNA_KEY))
FINAL_KEY := $(call hash,flow/lane/final.tcl,$(FILL_KEY))
GDS_KEY := $(call hash,flow/lane/gds.py,$(FINAL_KEY))
VIEW_KEY := $(call hash,flow/lane/view.tcl,$(FINAL_KEY))
ABSTRACT_KEY := $(call hash,flow/lane/abstract.tcl,$(FINAL_KEY))
NETLIST_KEY := $(call hash,flow/lane/netlist.tcl,$(PLACE_KEY))
HANDOFF_SDC_KEY := $(call hash,flow/common/handoff_sdc.tcl constraints/rast_lane.func.sdc constraints/rast_lane.shift.sdc,$(FINAL_KEY))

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

$(LANE_DIR)/.cts.$(CTS_KEY): $(LANE_DIR)/.place.$(PLACE_KEY)
	$(call run_stage,cts,$(call pnr_stage,cts,flow/lane/cts.tcl))

$(LANE_DIR)/.groute.$(GROUTE_KEY): $(LANE_DIR)/.cts.$(CTS_KEY)
	$(call run_stage,groute,$(call pnr_stage,groute,flow/lane/global_route.tcl))

$(LANE_DIR)/.route.$(ROUTE_KEY): $(LANE_DIR)/.groute.$(GROUTE_KEY)
	$(call run_stage,route,$(call pnr_stage,route,flow/lane/route.tcl))

$(LANE_DIR)/.antenna.$(ANTENNA_KEY): $(LANE_DIR)/.route.$(ROUTE_KEY)
	$(call run_stage,antenna,$(call pnr_stage,antenna,flow/lane/antenna.tcl))

$(LANE_DIR)/.fill.$(FILL_KEY): $(LANE_DIR)/.antenna.$(ANTENNA_KEY)
	$(call run_stage,fill,$(call pnr_stage,fill,flow/lane/fill.tcl))

$(LANE_DIR)/.final.$(FINAL_KEY): $(LANE_DIR)/.fill.$(FILL_KEY)
	$(call run_stage,final,$(call pnr_stage,final,flow/lane/final.tcl))

# the stream takes the cells' layout from the kit and the rest from the final DEF
LANE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lane_stream = klayout -zz -r flow/lane/gds.py -rd design=rast_lane -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd def_file=$(LANE_DIR)/final.def -rd lefs='$(LANE_LEFS)' -rd gds_files='$(LANE_GDS)' -rd out_file=$(LANE_DIR)/final.gds

$(LANE_DIR)/.gds.$(GDS_KEY): $(LANE_DIR)/.final.$(FINAL_KEY)
	$(call run_stage,gds,$(lane_stream))

# timing views, one corner to a session
$(LANE_DIR)/.view_%.$(VIEW_KEY): $(LANE_DIR)/.final.$(FINAL_KEY)
	$(call run_stage,view_$*,VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call pnr_stage,view_$*,flow/lane/view.tcl))

$(LANE_DIR)/.abstract.$(ABSTRACT_KEY): $(LANE_DIR)/.final.$(FINAL_KEY)
	$(call run_stage,abstract,$(call pnr_stage,abstract,flow/lane/abstract.tcl))

# constraints of each mode as integration reads them, with the port budgets written out
$(LANE_DIR)/.sdc_%.$(HANDOFF_SDC_KEY): $(LANE_DIR)/.final.$(FINAL_KEY)
	$(call run_stage,sdc_$*,$(LANE_COMMON) DESIGN_SDC=constraints/rast_lane.$*.sdc DESIGN_IN=$(LANE_DIR)/final.odb \
		DESIGN_SPEF=$(LANE_DIR)/rast_lane.spef HANDOFF_MODE=$* DESIGN_OUT=$(LANE_DIR)/views/rast_lane.$*.sdc \
		$(call pnr_stage,sdc_$*,flow/common/handoff_sdc.tcl))

$(LANE_DIR)/.netlist.$(NETLIST_KEY): $(LANE_DIR)/.place.$(PLACE_KEY)
	$(call run_stage,netlist,$(call pnr_stage,netlist,flow/lane/netlist.tcl))

.PHONY: ci synth-lane floorplan-lane place-lane check-lane cts-lane groute-lane route-lane final-lane gds-lane views-lane picture-lane picture-final-lane abstract-lane equiv-lane clean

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

cts-lane: $(LANE_DIR)/.cts.$(CTS_KEY)
	@cat $(LANE_DIR)/reports/cts_timing.txt

groute-lane: $(LANE_DIR)/.groute.$(GROUTE_KEY)
	@cat $(LANE_DIR)/reports/groute_timing.txt

route-lane: $(LANE_DIR)/.route.$(ROUTE_KEY)
	@cat $(LANE_DIR)/reports/route_timing.txt

final-lane: $(LANE_DIR)/.final.$(FINAL_KEY)
	@cat $(LANE_DIR)/reports/final_timing.txt

gds-lane: $(LANE_DIR)/.gds.$(GDS_KEY)

views-lane: $(foreach corner,ss tt ff,$(LANE_DIR)/.view_$(corner).$(VIEW_KEY)) abstract-lane \
	$(foreach mode,func shift,$(LANE_DIR)/.sdc_$(mode).$(HANDOFF_SDC_KEY))
	@ls $(LANE_DIR)/views/rast_lane.func.sdc $(LANE_DIR)/views/rast_lane.shift.sdc $(LANE_DIR)/rast_lane.lef $(LANE_DIR)/rast_lane_ss.lib $(LANE_DIR)/rast_lane_tt.lib $(LANE_DIR)/rast_lane_ff.lib $(LANE_DIR)/rast_lane.v

picture-lane: place-lane
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit flow/lane/picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1
	@ls $(LANE_DIR)/reports/lane_placed.png $(LANE_DIR)/reports/lane_registers.png

picture-final-lane: $(LANE_DIR)/.final.$(FINAL_KEY)
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit flow/lane/picture_final.tcl > $(LANE_DIR)/logs/picture_final.log 2>&1
	@ls $(LANE_DIR)/reports/lane_routed.png $(LANE_DIR)/reports/lane_clock.png

abstract-lane: $(LANE_DIR)/.abstract.$(ABSTRACT_KEY)
	@ls $(LANE_DIR)/rast_lane.lef

# the placed netlist against the RTL
equiv-lane: $(LANE_DIR)/.netlist.$(NETLIST_KEY)
	$(lane_equiv)

clean:
	rm -rf $(LANE_DIR)

# the top, which uses the keys and folders above
include flow/top/top.mk

# own checks
# what sign-off does not measure: SLVT share, lane utilization, the slice columns in every lane
# instance, flat insertion, skew and timing across the hierarchy, scan shift and four-state resets;
# each reads the final layout where it exists and the placed one until then
include tools/own_checks.mk

OWN_DIR := build/own_checks
LANE_SIGNOFF := build/signoff/rast_lane
TOP_SIGNOFF := build/signoff/rast_top
LANE_LAYOUTS := $(LANE_DIR)/final.def $(LANE_DIR)/7_place.def
TOP_LAYOUTS := $(TOP_DIR)/final.def $(TOP_DIR)/placed.def
OWN_CHECKS := slvt-share utilization slice-check-instances insertion-skew flat-timing scan-shift four-state

# the first layout that exists, else the placed one, which the check then reports as missing
own_layout = $(or $(firstword $(wildcard $(1))),$(lastword $(1)))

# flat timer sessions side by side, two threads each; up to 10 GB a session
OWN_FLAT_JOBS := 2
own_flat = $(PYTHON) scripts/flat_run.py --out $(OWN_DIR)/flat --lane-layouts $(LANE_LAYOUTS) --top-layouts $(TOP_LAYOUTS) \
	--lane-signoff $(LANE_SIGNOFF) --top-signoff $(TOP_SIGNOFF) --lane-lef $(LANE_LEF) \
	--jobs $(OWN_FLAT_JOBS) --threads $$(( 2 * $(OWN_FLAT_JOBS) ))

.PHONY: signoff-own own-checks-bad $(OWN_CHECKS)

signoff-own:
	@failed=""; for check in $(OWN_CHECKS); do \
		echo "== $$check"; start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
		echo "== $$check $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }; echo "own checks: pass"

slvt-share:
	$(PYTHON) scripts/slvt_share.py rast_lane=$(call own_layout,$(LANE_LAYOUTS)) rast_top=$(call own_layout,$(TOP_LAYOUTS))

# the outline was derived from the frozen netlist, which an ECO's lane keeps under its patched synthesis
UTILIZATION_SYNTH = $(LANE_DIR)/1_synth.v

utilization:
	$(PYTHON) scripts/utilization.py $(UTILIZATION_SYNTH) $(call own_layout,$(LANE_LAYOUTS)) \
		--floorplan $(LANE_DIR)/reports/floorplan.txt

slice-check-instances:
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/slice_instances.py $(LANE_DIR)/reports/slice_sites.tsv $(call own_layout,$(LANE_LAYOUTS)) $(LANE_LEF) \
		$(call own_layout,$(TOP_LAYOUTS)) --floorplan $(TOP_DIR)/reports/floorplan.txt --table $(OWN_DIR)/slice_instances.tsv

insertion-skew:
	$(own_flat)
	$(PYTHON) scripts/insertion_skew.py $(OWN_DIR)/flat --table $(OWN_DIR)/insertion_skew.tsv

flat-timing:
	$(own_flat) --corners ss ff
	$(PYTHON) scripts/flat_timing.py $(OWN_DIR)/flat

scan-shift:
	$(own_flat) --prepare
	$(PYTHON) scripts/scan_shift.py --levels $(OWN_DIR)/flat/levels.json --out $(OWN_DIR)/scan --simulate '$(scan_sim)' \
		--lane-report $(LANE_DIR)/reports/scan_chains.tsv --top-report $(TOP_DIR)/reports/scan_chains.tsv

# $(1) run, $(2) files, $(3) testbench, $(4) simulator options
define own_four_state
	@printf '%s\n' $(2) tb/$(3).sv > $(OWN_DIR)/four_state/$(1).f
	@echo "four-state $(1): running, log in $(OWN_DIR)/four_state/$(1).log"
	@start=$$(date +%s); $(call four_state_sim,$(OWN_DIR)/four_state/$(1).f,$(3),$(OWN_DIR)/four_state/$(1).log,$(4)); \
	status=$$?; grep -h "^xcheck" $(OWN_DIR)/four_state/$(1).log | head -n 12; \
	echo "four-state $(1) $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q "^xcheck .*: pass" $(OWN_DIR)/four_state/$(1).log \
		|| { tail -n 15 $(OWN_DIR)/four_state/$(1).log; echo "FAIL: four-state $(1) (exit $$status)"; exit 1; }
endef

FOUR_STATE_MEMORIES := tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v

# the RTL's clock gate wrapper holds the kit's cell, so every run reads the kit's models
FOUR_STATE_CELLS := $(OWN_DIR)/four_state/kit_cells.v

four-state:
	@mkdir -p $(OWN_DIR)/four_state
	$(PYTHON) scripts/kit_models.py $(TOP_DIR)/synth.v $(LANE_DIR)/1_synth.v --out $(FOUR_STATE_CELLS)
	$(call own_four_state,lane_rtl,$(FOUR_STATE_CELLS) $(LANE_RTL),rast_lane_xcheck)
	$(call own_four_state,lane_netlist,$(FOUR_STATE_CELLS) $(LANE_DIR)/1_synth.v,rast_lane_xcheck,$(four_state_netlist))
	$(call own_four_state,top_rtl,$(FOUR_STATE_CELLS) $(TOP_RTL) $(FOUR_STATE_MEMORIES),rast_top_xcheck)
	$(call own_four_state,top_netlist,$(FOUR_STATE_CELLS) $(TOP_DIR)/synth.v $(LANE_DIR)/1_synth.v \
		$(FOUR_STATE_MEMORIES),rast_top_xcheck,$(four_state_netlist))

# each own check once on a bad input made from the current results, which it must fail; the
# outputs stay in build/own_checks/bad for the record
OWN_BAD := $(OWN_DIR)/bad
own_lane_layout = $(call own_layout,$(LANE_LAYOUTS))
own_top_layout = $(call own_layout,$(TOP_LAYOUTS))

# $(1) name, $(2) command that must fail
define own_bad
	@echo "bad $(1)"
	@if $(2) > $(OWN_BAD)/$(1).log 2>&1; then echo "ERROR: $(1) passed a bad input, log in $(OWN_BAD)/$(1).log"; exit 1; fi
	@grep -h -m 3 "FAIL\|rror" $(OWN_BAD)/$(1).log | sed 's/^/    /'
endef

own-checks-bad:
	@rm -rf $(OWN_BAD) && mkdir -p $(OWN_BAD)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(own_lane_layout) > $(OWN_BAD)/lane_slvt.def
	$(call own_bad,slvt_share_slvt,$(PYTHON) scripts/slvt_share.py rast_lane=$(OWN_BAD)/lane_slvt.def)
	head -n 2000 $(own_top_layout) > $(OWN_BAD)/top_truncated.def
	$(call own_bad,slvt_share_truncated,$(PYTHON) scripts/slvt_share.py rast_top=$(OWN_BAD)/top_truncated.def)
	awk '$$1 == "ROW" { $$8 = int($$8 / 2) } { print }' $(own_lane_layout) > $(OWN_BAD)/lane_short_rows.def
	$(call own_bad,utilization_short_rows,$(PYTHON) scripts/utilization.py $(LANE_DIR)/1_synth.v $(OWN_BAD)/lane_short_rows.def \
		--floorplan $(LANE_DIR)/reports/floorplan.txt)
	awk '/^ROW / && n++ % 2 { next } { print }' $(own_lane_layout) > $(OWN_BAD)/lane_half_rows.def
	$(call own_bad,utilization_half_rows,$(PYTHON) scripts/utilization.py $(LANE_DIR)/1_synth.v $(OWN_BAD)/lane_half_rows.def \
		--floorplan $(LANE_DIR)/reports/floorplan.txt)
	NAME=$$(awk -F'\t' 'NR == 2 { print $$1 }' $(LANE_DIR)/reports/slice_sites.tsv) \
		awk '$$1 == "-" && $$2 == ENVIRON["NAME"] && !done { $$7 += 2000; done = 1 } { print }' $(own_lane_layout) \
		> $(OWN_BAD)/lane_moved.def
	$(call own_bad,slice_moved,$(PYTHON) scripts/slice_instances.py $(LANE_DIR)/reports/slice_sites.tsv $(OWN_BAD)/lane_moved.def \
		$(LANE_LEF) $(own_top_layout) --floorplan $(TOP_DIR)/reports/floorplan.txt)
	NAME='g_lane\[15\].u_lane' awk '$$1 == "-" && $$2 == ENVIRON["NAME"] { $$10 = "N" } { print }' $(own_top_layout) \
		> $(OWN_BAD)/top_turned.def
	$(call own_bad,slice_turned,$(PYTHON) scripts/slice_instances.py $(LANE_DIR)/reports/slice_sites.tsv $(own_lane_layout) \
		$(LANE_LEF) $(OWN_BAD)/top_turned.def --floorplan $(TOP_DIR)/reports/floorplan.txt)
	@# a top layout cut off after its first nets, which the layout tool cannot read
	awk '{ print } /^NETS / { nets = NR } nets && NR > nets + 100 { exit }' $(own_top_layout) > $(OWN_BAD)/top_cut_in_nets.def
	$(call own_bad,flat_crash,$(PYTHON) scripts/flat_run.py --out $(OWN_BAD)/flat_crash --lane-layouts $(own_lane_layout) \
		--top-layouts $(OWN_BAD)/top_cut_in_nets.def --lane-signoff $(OWN_BAD)/none --top-signoff $(OWN_BAD)/none --lane-lef $(LANE_LEF) \
		--threads $(TOOL_THREADS) --prepare)
	@# latencies of 300 ps everywhere pass; one sink at 700 ps must fail
	mkdir -p $(OWN_BAD)/flat && cp -r $(OWN_DIR)/flat/func $(OWN_DIR)/flat/shift $(OWN_BAD)/flat
	for sinks in $(OWN_BAD)/flat/*/*/sinks.tsv; do \
		awk -F'\t' -v OFS='\t' 'NR > 1 { $$5 = "300.000" } { print }' $$sinks > $$sinks.new && mv $$sinks.new $$sinks; done
	$(PYTHON) scripts/insertion_skew.py $(OWN_BAD)/flat > $(OWN_BAD)/insertion_even.log
	@tail -n 1 $(OWN_BAD)/insertion_even.log | sed 's/^/    /'
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$5 = "700.000" } { print }' $(OWN_BAD)/flat/func/ss/sinks.tsv > $(OWN_BAD)/sinks.tsv \
		&& mv $(OWN_BAD)/sinks.tsv $(OWN_BAD)/flat/func/ss/sinks.tsv
	$(call own_bad,insertion_late_sink,$(PYTHON) scripts/insertion_skew.py $(OWN_BAD)/flat)
	@# slack of 10 ps everywhere passes; one hold slack of -5 ps must fail
	for slack in $(OWN_BAD)/flat/*/*/slack.tsv; do \
		awk -F'\t' -v OFS='\t' 'NR > 1 { $$3 = "10.0"; $$4 = "0.0" } { print }' $$slack > $$slack.new && mv $$slack.new $$slack; done
	$(PYTHON) scripts/flat_timing.py $(OWN_BAD)/flat > $(OWN_BAD)/flat_timing_even.log
	@tail -n 1 $(OWN_BAD)/flat_timing_even.log | sed 's/^/    /'
	awk -F'\t' -v OFS='\t' '$$2 == "hold" { $$3 = "-5.0"; $$4 = "-5.0" } { print }' $(OWN_BAD)/flat/shift/ff/slack.tsv \
		> $(OWN_BAD)/slack.tsv && mv $(OWN_BAD)/slack.tsv $(OWN_BAD)/flat/shift/ff/slack.tsv
	$(call own_bad,flat_timing_hold,$(PYTHON) scripts/flat_timing.py $(OWN_BAD)/flat)
	rm $(OWN_BAD)/flat/shift/ff/annotation.tsv
	$(call own_bad,flat_timing_missing,$(PYTHON) scripts/flat_timing.py $(OWN_BAD)/flat)
	awk 'NR != 100' $(LANE_DIR)/reports/scan_chains.tsv > $(OWN_BAD)/lane_chains_short.tsv
	@# the second file of the lane's scan run is its netlist
	$(call own_bad,scan_report,$(PYTHON) scripts/scan_chains.py $$(sed -n 2p $(OWN_DIR)/scan/lane.f) --module rast_lane \
		--report $(OWN_BAD)/lane_chains_short.tsv --plusargs $(OWN_BAD)/lane.args)
	@# the lane's bench, told that chain 0 is one register longer than it is
	awk -F= '$$1 == "+length0" { print $$1 "=" $$2 + 1; next } { print }' $(OWN_DIR)/scan/lane.args > $(OWN_BAD)/lane_long.args
	$(call own_bad,scan_length,$(subst {plusargs},$$(cat $(OWN_BAD)/lane_long.args) +four_state,$(subst {top},rast_lane_scan_tb,$(subst {files},$(OWN_DIR)/scan/lane.f,$(scan_sim)))))
	@# the lane's RTL with the reset of its cov_valid register taken out
	mkdir -p $(OWN_BAD)/rtl && sed "s/cov_valid <= 1'b0;/cov_valid <= cov_valid;/" rtl/lane/rast_lane.sv > $(OWN_BAD)/rtl/rast_lane.sv
	@mkdir -p $(OWN_DIR)/four_state
	$(call own_bad,four_state_reset,$(MAKE) --no-print-directory own-four-state-bad)
	rm -f $(OWN_BAD)/*.def

.PHONY: own-four-state-bad
own-four-state-bad:
	$(call own_four_state,lane_bad,$(FOUR_STATE_CELLS) $(filter-out %/rast_lane.sv,$(LANE_RTL)) $(OWN_BAD)/rtl/rast_lane.sv,rast_lane_xcheck)

include flow/checks/handoff.mk
include tools/eco.mk
include flow/eco/eco1.mk
include tools/eco2.mk
include flow/eco/eco2.mk
include tools/eco3.mk
include flow/eco/eco3.mk
include flow/checks/leakage.mk

# sign-off of release 1.3 from this checkout: each level to GDS and views through the stages of
# releases 1.0 to 1.2 and ECO 3, the sign-off command on ECO 3's lane and top, one at a time, beside
# the layouts, release 1.3's hand-off views with their checks, the top bench's power-up case from
# random starts, and the own checks on the final layouts and sign-off's parasitics
# (scripts/signoff_schedule.sh). Every step runs, and the target fails if any step failed. The top's
# sign-off needs the lane's pass on the same layout
SIGNOFF_THREADS := 8
# a run that changes the layout records its figures in runs/signoff.csv, which is then committed;
# SIGNOFF_RECORD= checks them against the committed file instead
SIGNOFF_RECORD := --record
# the schedule calls make by this name, so that make -n lists the target and runs nothing
SCHEDULE_MAKE := $(MAKE) --no-print-directory

.PHONY: signoff
signoff:
	SCHEDULE_MAKE='$(SCHEDULE_MAKE)' SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) \
		SCHEDULE_DIR=build/signoff_schedule scripts/signoff_schedule.sh
