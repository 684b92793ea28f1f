# equivalence of the hand-off netlists with the RTL
# the lanes and memories of the top are boxes on both sides, compared at their pins

HANDOFF_EQUIV_BUDGET := 780

top_macro_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# $(1) real folder, $(2) label
define handoff_equiv_run
	@echo "equivalence $(2): running, log in $(1)/equiv.log"
	@cd $(1) && start=$$(date +%s); \
	timeout $$(( $(HANDOFF_EQUIV_BUDGET) + 60 )) $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; \
	grep -h -o 'Verdict: .*' run.txt; echo "equivalence $(2) $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ $$status -eq 0 ] || { tail -n 20 run.txt; echo "FAIL: equivalence $(2): exit $$status"; exit 1; }
endef

# $(1) real folder, $(2) design, $(3) netlist, $(4) libraries, $(5) reference options, $(6) RTL, $(7) hints folder or empty,
# $(8) label
define handoff_equiv
	@rm -rf $(1) && mkdir -p $(1)/inputs
	$(if $(7),@cp -r $(7) $(1)/inputs/stages)
	@echo "equivalence $(8): reference, log in $(1)/reference.log"
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(4)) --ignore-assertions --remove-port scan_out $(5) \
		--findings $(1)/reference.found -o $(1)/inputs/reference.v $(6) \
		> $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; echo "FAIL: equivalence $(8): no reference"; exit 1; }
	@# the hints instantiate the boxes too, and the checker reads each hint file on its own
	$(if $(7),@for file in $(1)/inputs/stages/*.v; do cat $(1)/inputs/reference.v.boxes $$file > $$file.boxed && mv $$file.boxed $$file; done)
	@$(PYTHON) tools/equiv_job.py designs/$(2).json $(3) $(1) $(addprefix --lib ,$(4)) \
		--remove-port scan_out --hold scan_en=0 --threads $(TOOL_THREADS) --budget $(HANDOFF_EQUIV_BUDGET)
	$(if $(7),,@sed -i '/^hints:/d' $(1)/job.yaml)
	$(call handoff_equiv_run,$(1),$(8))
endef

# $(1) real folder, $(2) design, $(3) golden netlist, $(4) netlist, $(5) libraries, $(6) boxes, $(7) label
define handoff_equiv_paired
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@cp $(6) $(1)/inputs/reference.v.boxes
	@$(PYTHON) tools/equiv_job.py designs/$(2).json $(4) $(1) --golden $(3) --cloned-gates $(addprefix --lib ,$(5)) \
		--remove-port scan_out --hold scan_en=0 --threads $(TOOL_THREADS) --budget $(HANDOFF_EQUIV_BUDGET)
	$(call handoff_equiv_run,$(1),$(7))
endef

# the checker refuses a path through a link, so each check runs in the real folder
handoff_equiv_root = $(shell mkdir -p $(1) && realpath $(1))

# the lane's RTL as its design file names it; an ECO's names its patched copy
HANDOFF_LANE_DESIGN := designs/rast_lane.json
handoff_lane_rtl = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(HANDOFF_LANE_DESIGN)"))["files"])')

# $(1) folder, $(2) netlist
handoff_lane_equiv = $(call handoff_equiv,$(call handoff_equiv_root,$(1)),rast_lane,$(2),$(lane_libs),,$(handoff_lane_rtl),$(LANE_DIR)/1_synth_stages,rast_lane)

# $(1) folder, $(2) RTL
define handoff_top_stages
	@rm -rf $(1) && mkdir -p $(1)/reports
	@echo "equivalence rast_top: synthesis with stages, log in $(1)/synth.log"
	@start=$$(date +%s); \
	TOP_DIR=$(1) TOP_RTL='$(2)' EQUIV_STAGES=$(1)/stages $(SYNTH) tools/equiv_top_stages.tcl > $(1)/synth.log 2>&1 \
		|| { tail -n 20 $(1)/synth.log; echo "FAIL: equivalence rast_top: no synthesis"; exit 1; }; \
	echo "equivalence rast_top: synthesis $$(( $$(date +%s) - start )) s"
endef

# A single job of the RTL against the top's netlist ends with no answer, because the clock tree
# script copies the composite pipeline gate into three more columns and the search with free
# registers pairs nothing behind the copies. So the RTL is proved against its own synthesis, and that
# netlist against the hand-off netlist register by register, where every register of the hand-off
# netlist must keep the name that this synthesis gives it.
# $(1) folder, $(2) netlist, $(3) RTL
define handoff_top_equiv
$(call handoff_top_stages,$(call handoff_equiv_root,$(1)/synth),$(3))
$(call handoff_equiv,$(call handoff_equiv_root,$(1)/rtl),rast_top,$(call handoff_equiv_root,$(1)/synth)/synth.v,$(lane_libs) $(top_macro_libs),--blackbox rast_lane,$(3),$(call handoff_equiv_root,$(1)/synth)/stages,rast_top RTL to synthesis)
$(call handoff_equiv_paired,$(call handoff_equiv_root,$(1)/netlist),rast_top,$(call handoff_equiv_root,$(1)/synth)/synth.v,$(2),$(lane_libs) $(top_macro_libs),$(call handoff_equiv_root,$(1)/rtl)/inputs/reference.v.boxes,rast_top synthesis to netlist)
endef
