# equivalence of the hand-off netlists with the RTL
# The lane's netlist is proved as the placed one is in equiv_lane.mk, with the stages of the lane's
# synthesis as hints. The top's netlist holds the lanes and memories as instances, which are boxes
# on both sides and are compared at their pins. The build keeps no stages of the top, so its
# synthesis runs once more with them (equiv_top_stages.tcl, 11 s), and gives the build's netlist
# again. With and without these hints the search of the top found no relation between the
# registers and ended with no answer (exit 2) after about 560 s, also with a budget of 1800 s,
# so the top's check stays out of make handoff-checks.

HANDOFF_EQUIV_BUDGET := 780

top_macro_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# $(1) real folder, $(2) design, $(3) netlist, $(4) libraries, $(5) reference options, $(6) RTL, $(7) hints folder or empty
define handoff_equiv
	@rm -rf $(1) && mkdir -p $(1)/inputs
	$(if $(7),@cp -r $(7) $(1)/inputs/stages)
	@echo "equivalence $(2): reference, log in $(1)/reference.log"
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(4)) --ignore-assertions --remove-port scan_out $(5) \
		--findings $(1)/reference.found -o $(1)/inputs/reference.v $(6) \
		> $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; echo "FAIL: equivalence $(2): no reference"; exit 1; }
	@# the hints instantiate the boxes too, and the checker reads each hint file on its own
	$(if $(7),@for file in $(1)/inputs/stages/*.v; do cat $(1)/inputs/reference.v.boxes $$file > $$file.boxed && mv $$file.boxed $$file; done)
	@$(PYTHON) tools/equiv_job.py designs/$(2).json $(3) $(1) $(addprefix --lib ,$(4)) \
		--remove-port scan_out --hold scan_en=0 --threads $(TOOL_THREADS) --budget $(HANDOFF_EQUIV_BUDGET)
	$(if $(7),,@sed -i '/^hints:/d' $(1)/job.yaml)
	@echo "equivalence $(2): running, log in $(1)/equiv.log"
	@cd $(1) && start=$$(date +%s); \
	timeout $$(( $(HANDOFF_EQUIV_BUDGET) + 60 )) $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; \
	grep -h -o 'Verdict: .*' run.txt; echo "equivalence $(2) $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ $$status -eq 0 ] || { tail -n 20 run.txt; echo "FAIL: equivalence $(2): exit $$status"; exit 1; }
endef

# the checker refuses a path through a link, so each check runs in the real folder
handoff_equiv_root = $(shell mkdir -p $(1) && realpath $(1))

# $(1) folder, $(2) netlist
handoff_lane_equiv = $(call handoff_equiv,$(call handoff_equiv_root,$(1)),rast_lane,$(2),$(lane_libs),,$(lane_reference_rtl),$(LANE_DIR)/1_synth_stages)
# $(1) folder, $(2) RTL
define handoff_top_stages
	@rm -rf $(1) && mkdir -p $(1)/reports
	@echo "equivalence rast_top: synthesis for hints, log in $(1)/synth.log"
	@TOP_DIR=$(1) TOP_RTL='$(2)' EQUIV_STAGES=$(1)/stages $(SYNTH) tools/equiv_top_stages.tcl > $(1)/synth.log 2>&1 \
		|| { tail -n 20 $(1)/synth.log; echo "FAIL: equivalence rast_top: no synthesis for hints"; exit 1; }
	@cmp -s $(1)/synth.v $(TOP_DIR)/synth.v && echo "equivalence rast_top: the hints' synthesis gives the build's netlist" \
		|| echo "equivalence rast_top: the hints' synthesis gives another netlist than $(TOP_DIR)/synth.v"
endef

# $(1) folder, $(2) netlist, $(3) RTL
define handoff_top_equiv
$(call handoff_top_stages,$(call handoff_equiv_root,$(1)_synth),$(3))
$(call handoff_equiv,$(call handoff_equiv_root,$(1)),rast_top,$(2),$(lane_libs) $(top_macro_libs),--blackbox rast_lane,$(3),$(call handoff_equiv_root,$(1)_synth)/stages)
endef
