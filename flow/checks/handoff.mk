# hand-off view checks
# what sign-off does not judge: each level's timing views against a timing run of its routed
# layout, its abstract against its final DEF, and its netlist against the RTL; the views are read
# where the build writes them, which are the files that make handoff copies
include tools/equiv_handoff.mk

HANDOFF_CHECKS_DIR := build/handoff_checks
HANDOFF_CORNERS := ss tt ff

HANDOFF_LANE_LIB := $(LANE_DIR)/rast_lane_{corner}.lib
HANDOFF_LANE_LEF := $(LANE_DIR)/rast_lane.lef
HANDOFF_LANE_DEF := $(LANE_DIR)/final.def
HANDOFF_LANE_NETLIST := $(LANE_DIR)/rast_lane.v
HANDOFF_LANE_SPEF := $(LANE_DIR)/rast_lane.spef
HANDOFF_TOP_LIB := $(TOP_DIR)/rast_top_{corner}.lib
HANDOFF_TOP_LEF := $(TOP_DIR)/rast_top.lef
HANDOFF_TOP_DEF := $(TOP_DIR)/final.def
HANDOFF_TOP_NETLIST := $(TOP_DIR)/final.v
HANDOFF_TOP_SPEF := $(TOP_DIR)/final.spef
HANDOFF_TOP_RTL = $(TOP_RTL)

# timing views
# each session sets one output load, since the timer reduces the parasitics once, and times the
# clock and data slews given with it (fF:ps/ps); the points lie on the views' table indices
HANDOFF_LANE_SESSIONS := 2.88:20/20,80/80 46.08:5/160
HANDOFF_TOP_SESSIONS := 11.52:40/40,80/80
# the limit of each arc is the larger of the two, derived in doc/integration.rst
HANDOFF_TOLERANCE_PS := 10
HANDOFF_TOLERANCE_PERCENT := 1

view_compare = $(PYTHON) scripts/view_timing.py compare --corners $(HANDOFF_CORNERS) \
	--tolerance-ps $(HANDOFF_TOLERANCE_PS) --tolerance-percent $(HANDOFF_TOLERANCE_PERCENT)

HANDOFF_CHECKS := handoff-liberty-lane handoff-liberty-top handoff-lef handoff-equiv-lane handoff-equiv-top

.PHONY: handoff-checks handoff-checks-bad $(HANDOFF_CHECKS) handoff-equiv-top-bad handoff-timing-lane handoff-timing-top

handoff-checks:
	@failed=""; for check in $(HANDOFF_CHECKS); do \
		echo "== $$check"; start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
		echo "== $$check $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed" ] || { echo "hand-off checks failed:$$failed"; exit 1; }; echo "hand-off checks: pass"

# the timing runs, which the comparisons and their own tests read
handoff-timing-lane:
	$(PYTHON) scripts/view_timing.py measure --out $(HANDOFF_CHECKS_DIR)/timing_lane --design rast_lane \
		--netlist $(HANDOFF_LANE_NETLIST) --spef $(HANDOFF_LANE_SPEF) --sdc constraints/rast_lane.func.sdc \
		--corners $(HANDOFF_CORNERS) --session $(HANDOFF_LANE_SESSIONS) --threads $(TOOL_THREADS) --jobs 2

handoff-timing-top:
	$(PYTHON) scripts/view_timing.py measure --out $(HANDOFF_CHECKS_DIR)/timing_top --design rast_top \
		--netlist $(HANDOFF_LANE_NETLIST) $(HANDOFF_TOP_NETLIST) --spef $(HANDOFF_TOP_SPEF) \
		--lane-spef $(HANDOFF_LANE_SPEF) --lanes 16 --macro-lib $(top_macro_libs) --sdc constraints/rast_top.func.sdc \
		--corners $(HANDOFF_CORNERS) --session $(HANDOFF_TOP_SESSIONS) --threads $(TOOL_THREADS) --jobs 1

handoff-liberty-lane: handoff-timing-lane
	$(view_compare) --measured $(HANDOFF_CHECKS_DIR)/timing_lane --liberty $(HANDOFF_LANE_LIB) --cell rast_lane \
		--table $(HANDOFF_CHECKS_DIR)/liberty_lane.tsv

handoff-liberty-top: handoff-timing-top
	$(view_compare) --measured $(HANDOFF_CHECKS_DIR)/timing_top --liberty $(HANDOFF_TOP_LIB) --cell rast_top \
		--table $(HANDOFF_CHECKS_DIR)/liberty_top.tsv

handoff-lef:
	@failed=""; \
	$(PYTHON) scripts/view_layout.py $(HANDOFF_LANE_LEF) $(HANDOFF_LANE_DEF) --design rast_lane || failed=1; \
	$(PYTHON) scripts/view_layout.py $(HANDOFF_TOP_LEF) $(HANDOFF_TOP_DEF) --design rast_top || failed=1; \
	[ -z "$$failed" ]

handoff-equiv-lane:
	$(call handoff_lane_equiv,$(HANDOFF_CHECKS_DIR)/equiv/lane,$(HANDOFF_LANE_NETLIST))

# another netlist and RTL, such as an ECO's, go in through HANDOFF_TOP_NETLIST, HANDOFF_TOP_RTL
# and HANDOFF_TOP_EQUIV_DIR
HANDOFF_TOP_EQUIV_DIR = $(HANDOFF_CHECKS_DIR)/equiv/top

handoff-equiv-top:
	$(call handoff_top_equiv,$(HANDOFF_TOP_EQUIV_DIR),$(HANDOFF_TOP_NETLIST),$(HANDOFF_TOP_RTL))

# each check once on a bad input made from the current views, which it must fail; the timing
# comparisons read the runs of handoff-checks, and the outputs stay in build/handoff_checks/bad
HANDOFF_BAD := $(HANDOFF_CHECKS_DIR)/bad

# make -n runs every recipe line that names MAKE itself, so the bad equivalence run reaches it
# through another name and make -n only lists it
handoff_submake = $(MAKE) --no-print-directory

# $(1) name, $(2) command that must fail
define handoff_bad
	@echo "bad $(1)"
	@if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then echo "ERROR: $(1) passed a bad input, log in $(HANDOFF_BAD)/$(1).log"; exit 1; fi
	@grep -h -m 3 "FAIL" $(HANDOFF_BAD)/$(1).log | sed 's/^/    /'
endef

# $(1) folder, $(2) views with {corner}
handoff_bad_views = mkdir -p $(1) && for corner in $(HANDOFF_CORNERS); do cp $(subst {corner},$$corner,$(2)) $(1)/$$corner.lib; done

handoff-checks-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@# the lane's views with eval_valid's setup at the rising clock 50 ps larger at SS
	$(call handoff_bad_views,$(HANDOFF_BAD)/lane_setup,$(HANDOFF_LANE_LIB))
	$(PYTHON) scripts/bad_views.py shift-arc $(subst {corner},ss,$(HANDOFF_LANE_LIB)) $(HANDOFF_BAD)/lane_setup/ss.lib \
		eval_valid setup_rising rise_constraint 50
	$(call handoff_bad,liberty_lane_setup,$(view_compare) --measured $(HANDOFF_CHECKS_DIR)/timing_lane \
		--liberty $(HANDOFF_BAD)/lane_setup/{corner}.lib --cell rast_lane)
	@# the lane's views without the TT view
	$(call handoff_bad_views,$(HANDOFF_BAD)/lane_corner,$(HANDOFF_LANE_LIB))
	rm $(HANDOFF_BAD)/lane_corner/tt.lib
	$(call handoff_bad,liberty_lane_corner,$(view_compare) --measured $(HANDOFF_CHECKS_DIR)/timing_lane \
		--liberty $(HANDOFF_BAD)/lane_corner/{corner}.lib --cell rast_lane)
	@# the top's views with pix_valid's early clock-to-output 50 ps shorter at FF
	$(call handoff_bad_views,$(HANDOFF_BAD)/top_output,$(HANDOFF_TOP_LIB))
	$(PYTHON) scripts/bad_views.py shift-arc $(subst {corner},ff,$(HANDOFF_TOP_LIB)) $(HANDOFF_BAD)/top_output/ff.lib \
		pix_valid rising_edge cell_rise -50
	$(call handoff_bad,liberty_top_output,$(view_compare) --measured $(HANDOFF_CHECKS_DIR)/timing_top \
		--liberty $(HANDOFF_BAD)/top_output/{corner}.lib --cell rast_top)
	@# the top's TT view with the semicolon after a timing type left out
	$(call handoff_bad_views,$(HANDOFF_BAD)/top_unread,$(HANDOFF_TOP_LIB))
	sed -i '0,/timing_type : max_clock_tree_path;/s//timing_type : max_clock_tree_path/' $(HANDOFF_BAD)/top_unread/tt.lib
	$(call handoff_bad,liberty_top_unread,$(view_compare) --measured $(HANDOFF_CHECKS_DIR)/timing_top \
		--liberty $(HANDOFF_BAD)/top_unread/{corner}.lib --cell rast_top)
	@# a timing run that cannot read its parasitics
	$(call handoff_bad,timing_crash,$(PYTHON) scripts/view_timing.py measure --out $(HANDOFF_BAD)/timing_crash --design rast_lane \
		--netlist $(HANDOFF_LANE_NETLIST) --spef $(HANDOFF_LANE_DEF) --sdc constraints/rast_lane.func.sdc \
		--corners ss --session 2.88:20/20 --threads $(TOOL_THREADS))
	@# the lane's abstract with cov[3] moved one M5 track to the right
	$(PYTHON) scripts/bad_views.py move-pin $(HANDOFF_LANE_LEF) $(HANDOFF_BAD)/rast_lane.lef 'cov[3]' 0.048
	$(call handoff_bad,lef_lane_moved,$(PYTHON) scripts/view_layout.py $(HANDOFF_BAD)/rast_lane.lef $(HANDOFF_LANE_DEF) --design rast_lane)
	@# the lane's layout cut short after its pins and supply nets
	head -c 20000000 $(HANDOFF_LANE_DEF) > $(HANDOFF_BAD)/lane_cut.def
	$(call handoff_bad,lef_lane_cut,$(PYTHON) scripts/view_layout.py $(HANDOFF_LANE_LEF) $(HANDOFF_BAD)/lane_cut.def --design rast_lane)
	@# the top's abstract without its VSS pin
	awk '/^  PIN VSS$$/ { skip = 1 } !skip { print } /^  END VSS$$/ { skip = 0 }' $(HANDOFF_TOP_LEF) > $(HANDOFF_BAD)/rast_top.lef
	$(call handoff_bad,lef_top_supply,$(PYTHON) scripts/view_layout.py $(HANDOFF_BAD)/rast_top.lef $(HANDOFF_TOP_DEF) --design rast_top)
	@# the lane's netlist with the AND gate that takes eval_valid into request_valid made an OR gate
	$(PYTHON) scripts/bad_views.py swap-gate $(HANDOFF_LANE_NETLIST) $(HANDOFF_BAD)/rast_lane.v \
		_1372_ AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
	$(call handoff_bad,equiv_lane_gate,$(handoff_submake) handoff-equiv-lane \
		HANDOFF_CHECKS_DIR=$(HANDOFF_BAD) HANDOFF_LANE_NETLIST=$(HANDOFF_BAD)/rast_lane.v)
	@$(handoff_submake) handoff-equiv-top-bad
	rm -f $(HANDOFF_BAD)/*.def
	@echo "hand-off checks: every bad input failed"

# the top's netlist with the inputs A1 and B swapped on the AO21 gate before u_ring.chain_out_data[0]
handoff-equiv-top-bad:
	@mkdir -p $(HANDOFF_BAD)
	$(PYTHON) scripts/bad_views.py swap-pins $(HANDOFF_TOP_NETLIST) $(HANDOFF_BAD)/rast_top.v _28902_ A1 B
	$(call handoff_bad,equiv_top_pins,$(handoff_submake) handoff-equiv-top \
		HANDOFF_CHECKS_DIR=$(HANDOFF_BAD) HANDOFF_TOP_NETLIST=$(HANDOFF_BAD)/rast_top.v)
