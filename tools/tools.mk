# synthesis and layout
SYNTH := gatesyn
PNR := laypnr

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) -version 2>&1)

lane_synth = $(SYNTH) --no-guess tools/synth_lane.tcl

# checks by which each stage ends; the supply check waits for legal places
PNR_CHECKS_floorplan := power_grid clocked timed
PNR_CHECKS_scan := power_grid clocked timed
PNR_CHECKS_slices := power_grid clocked timed
PNR_CHECKS_global := clocked timed
PNR_CHECKS_stitch := clocked timed
PNR_CHECKS_place := placement power_grid clocked timed
PNR_CHECKS_abstract := placement power_grid

# a stage under --no-guess also ends where a constraint matches nothing or a setting is dropped or guessed
pnr_stage = PNR_CHECKS='$(PNR_CHECKS_$(1))' PNR_SCRIPT=$(2) \
	$(PNR) -threads $(TOOL_THREADS) -no_init -no_splash --no-guess -exit tools/pnr_stage.tcl

top_synth = $(SYNTH) tools/synth_top.tcl

# the top's stages end with the lane's checks of the same names; until the lane publishes its
# timing view, its instances are in no library (ORD-2011), the endpoints that its pins drive have
# no arrival (STA-9764, which the top's floorplan lists), and the timing checks wait
top_lane_view = $(wildcard $(LANE_LIB))
top_pnr_stage = PNR_CHECKS='$(PNR_CHECKS_$(1))' \
	PNR_NOTES='$(if $(top_lane_view),,{clocked off {the lane has no timing view yet}} {timed off {the lane has no timing view yet}})' \
	PNR_SCRIPT=$(2) $(PNR) -threads $(TOOL_THREADS) -no_init -no_splash --no-guess \
	$(if $(top_lane_view),,--allow ORD-2011,STA-9764) -exit tools/pnr_stage.tcl
