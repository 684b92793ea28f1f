# leakage and power by threshold class and unit
# TT is sign-off's own power run, and SS a power run of the timer on sign-off's layout, SS
# parasitics and workload activity. The block's SS leakage counts the lane's sixteen times, since
# the lane macro carries no leakage in the top's view
LEAKAGE_DIR ?= build/leakage
LEAKAGE_LANE_SIGNOFF ?= build/signoff/rast_lane
LEAKAGE_TOP_SIGNOFF ?= build/signoff/rast_top_eco1
LEAKAGE_LANE_LIB_SS ?= build/rast_lane/rast_lane_ss.lib
LEAKAGE_LANE_LIB_TT ?= build/rast_lane/rast_lane_tt.lib
LEAKAGE_LABEL ?= after
TOOL_THREADS ?= 4

# a comparison also reads the SS tables of an earlier run from LEAKAGE_BEFORE_DIR
LEAKAGE_BEFORE_DIR ?=
LEAKAGE_BEFORE_LANE_SIGNOFF ?=
LEAKAGE_BEFORE_TOP_SIGNOFF ?=
LEAKAGE_BEFORE_LABEL ?= before

# any value adds the TT runs of leakage.tcl, held to sign-off's own table within 1%
LEAKAGE_TT_CHECK ?=

leakage_run = @mkdir -p $(LEAKAGE_DIR) && echo "leakage.tcl on $(1) at $(2)" && \
	PLATFORM_DIR=$(PLATFORM_DIR) LEAKAGE_SIGNOFF=$(1) LEAKAGE_CORNER=$(2) LEAKAGE_MACRO_LIBS='$(3)' LEAKAGE_OUT=$(4) \
	openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/checks/leakage.tcl > $(4:.tsv=.log) 2>&1 \
	|| { grep -v WARNING $(4:.tsv=.log) | tail -n 15; echo "FAIL: leakage.tcl on $(1), log in $(4:.tsv=.log)"; exit 1; }

leakage_before = $(if $(LEAKAGE_BEFORE_DIR),--before-lane-signoff $(LEAKAGE_BEFORE_LANE_SIGNOFF) \
	--before-top-signoff $(LEAKAGE_BEFORE_TOP_SIGNOFF) --before-lane-ss $(LEAKAGE_BEFORE_DIR)/lane_ss.tsv \
	--before-top-ss $(LEAKAGE_BEFORE_DIR)/top_ss.tsv --before-label '$(LEAKAGE_BEFORE_LABEL)')
leakage_tt = $(if $(LEAKAGE_TT_CHECK),--lane-tt $(LEAKAGE_DIR)/lane_tt.tsv --top-tt $(LEAKAGE_DIR)/top_tt.tsv)

.PHONY: leakage-ss-lane leakage-ss-top leakage-tt-lane leakage-tt-top leakage-report

leakage-ss-lane:
	$(call leakage_run,$(LEAKAGE_LANE_SIGNOFF),SS,,$(LEAKAGE_DIR)/lane_ss.tsv)

leakage-ss-top:
	$(call leakage_run,$(LEAKAGE_TOP_SIGNOFF),SS,$(LEAKAGE_LANE_LIB_SS),$(LEAKAGE_DIR)/top_ss.tsv)

leakage-tt-lane:
	$(call leakage_run,$(LEAKAGE_LANE_SIGNOFF),TT,,$(LEAKAGE_DIR)/lane_tt.tsv)

leakage-tt-top:
	$(call leakage_run,$(LEAKAGE_TOP_SIGNOFF),TT,$(LEAKAGE_LANE_LIB_TT),$(LEAKAGE_DIR)/top_tt.tsv)

leakage-report:
	$(PYTHON) scripts/leakage_report.py --lane-signoff $(LEAKAGE_LANE_SIGNOFF) --top-signoff $(LEAKAGE_TOP_SIGNOFF) \
		--lane-ss $(LEAKAGE_DIR)/lane_ss.tsv --top-ss $(LEAKAGE_DIR)/top_ss.tsv --label '$(LEAKAGE_LABEL)' \
		$(leakage_before) $(leakage_tt) --out $(LEAKAGE_DIR)/leakage.rst
