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
PNR_CHECKS_cts := placement power_grid clocked timed
PNR_CHECKS_groute := placement power_grid clocked timed
PNR_CHECKS_route := placement routed route_violations clocked timed
PNR_CHECKS_antenna := placement routed route_violations antennas clocked timed
PNR_CHECKS_fill := placement power_grid routed route_violations
PNR_CHECKS_final := placement power_grid routed route_violations antennas clocked timed
PNR_CHECKS_view_ss := clocked timed
PNR_CHECKS_view_tt := clocked timed
PNR_CHECKS_view_ff := clocked timed
PNR_CHECKS_abstract := placement power_grid
PNR_CHECKS_sdc_func := clocked timed
PNR_CHECKS_sdc_shift := clocked timed

# stages after the tree time the slow and fast corners together. The kit's fast RVT SIMPLE library is a
# newer release, with an unconditional XOR and XNOR arc beside the conditional ones, which such a session
# passes by (STA-1122) while the conditional arcs still time the cells. The checks at a stage's end name
# no corner and take the first, the slow one (STA-1556); the stage's own reports cover both.
PNR_CORNER_NOTES := STA-1122,STA-1556
# no step of the router holds the technology LEF's density rules on M5 and Pad (DRT-9890); the router's
# own checker and the deck judge the rest
PNR_ROUTED_NOTES := DRT-9890
# the kit's LEF has no antenna rules, so the antenna check finds nothing and says so (ANT-9700)
PNR_ANTENNA_NOTES := ANT-9700
PNR_ALLOW_cts := $(PNR_CORNER_NOTES)
PNR_ALLOW_groute := $(PNR_CORNER_NOTES)
PNR_ALLOW_route := $(PNR_CORNER_NOTES),$(PNR_ROUTED_NOTES)
PNR_ALLOW_antenna := $(PNR_CORNER_NOTES),$(PNR_ROUTED_NOTES),$(PNR_ANTENNA_NOTES)
PNR_ALLOW_fill := $(PNR_ROUTED_NOTES)
PNR_ALLOW_final := $(PNR_CORNER_NOTES),$(PNR_ROUTED_NOTES),$(PNR_ANTENNA_NOTES)
# a timing view keeps no exception with -through or -to (LPN-0006); the lane's such exceptions end at its
# own synchronizers or at ring-clock registers, so the view is only tighter at the static inputs
PNR_VIEW_NOTES := LPN-0006
PNR_ALLOW_view_ss := $(PNR_VIEW_NOTES)
PNR_ALLOW_view_tt := $(PNR_VIEW_NOTES)
PNR_ALLOW_view_ff := $(PNR_VIEW_NOTES)

# a stage under --no-guess also ends where a constraint matches nothing or a setting is dropped or guessed
pnr_stage = PNR_CHECKS='$(PNR_CHECKS_$(1))' PNR_SCRIPT=$(2) \
	$(PNR) -threads $(TOOL_THREADS) -no_init -no_splash --no-guess $(if $(PNR_ALLOW_$(1)),--allow $(PNR_ALLOW_$(1))) \
	-exit tools/pnr_stage.tcl

top_synth = $(SYNTH) tools/synth_top.tcl

# the top's stages end with the lane's checks of the same names; until the lane publishes its
# timing view, its instances are in no library (ORD-2011), the endpoints that its pins drive have
# no arrival (STA-9764, which the top's floorplan lists), and the timing checks wait
top_lane_view = $(wildcard $(LANE_LIB))
top_pnr_stage = PNR_CHECKS='$(PNR_CHECKS_$(1))' \
	PNR_NOTES='$(if $(top_lane_view),,{clocked off {the lane has no timing view yet}} {timed off {the lane has no timing view yet}})' \
	PNR_SCRIPT=$(2) $(PNR) -threads $(TOOL_THREADS) -no_init -no_splash --no-guess \
	$(if $(top_lane_view),,--allow ORD-2011,STA-9764) -exit tools/pnr_stage.tcl
