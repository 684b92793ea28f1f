# equivalence
EQUIV := eqcheck
EQUIV_BUDGET := 540

lane_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
lane_reference_rtl = $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/rast_lane.json"))["files"])')

# the checker refuses a path through a link and inputs in the folder that it runs in, so it runs
# in the real folder below the lane's, with its inputs one level down
lane_equiv_dir = $(if $(realpath $(LANE_DIR)),$(realpath $(LANE_DIR))/equiv,$(error $(LANE_DIR) does not exist))

define lane_equiv
	@rm -rf $(lane_equiv_dir) && mkdir -p $(lane_equiv_dir)/inputs
	@cp -r $(LANE_DIR)/1_synth_stages $(lane_equiv_dir)/inputs/stages
	@$(SYNTH) ref --top rast_lane $(addprefix --lib ,$(lane_libs)) --ignore-assertions --remove-port scan_out \
		--findings $(lane_equiv_dir)/reference.found -o $(lane_equiv_dir)/inputs/reference.v $(lane_reference_rtl) \
		> $(lane_equiv_dir)/reference.log 2>&1 || { tail -n 20 $(lane_equiv_dir)/reference.log; exit 1; }
	@$(PYTHON) tools/equiv_job.py designs/rast_lane.json $(LANE_DIR)/7_place.v $(lane_equiv_dir) $(addprefix --lib ,$(lane_libs)) \
		--remove-port scan_out --hold scan_en=0 --threads $(TOOL_THREADS) --budget $(EQUIV_BUDGET)
	@echo "equivalence: running, log in $(lane_equiv_dir)/equiv.log"
	@cd $(lane_equiv_dir) && start=$$(date +%s); \
	timeout $$(( $(EQUIV_BUDGET) + 60 )) $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; \
	grep -h -o 'Verdict: .*' run.txt; echo "equivalence $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { tail -n 20 run.txt; echo "equivalence: failed with exit $$status"; exit 1; }
endef
