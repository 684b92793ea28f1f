# the top's layout stages, from the floorplan to the final database

# checks by which each stage ends
TOP_PNR_CHECKS_floorplan := power_grid clocked timed
TOP_PNR_CHECKS_scan := power_grid clocked timed
TOP_PNR_CHECKS_global := clocked timed
TOP_PNR_CHECKS_stitch := clocked timed
TOP_PNR_CHECKS_place := placement power_grid clocked timed
TOP_PNR_CHECKS_clock := placement power_grid clocked timed
TOP_PNR_CHECKS_repair := placement power_grid clocked timed
TOP_PNR_CHECKS_groute := placement power_grid clocked timed
TOP_PNR_CHECKS_route := placement routed route_violations clocked timed
TOP_PNR_CHECKS_final := placement power_grid routed route_violations antennas clocked timed
TOP_PNR_CHECKS_view_ss := clocked timed
TOP_PNR_CHECKS_view_tt := clocked timed
TOP_PNR_CHECKS_view_ff := clocked timed
TOP_PNR_CHECKS_abstract := placement power_grid
TOP_PNR_CHECKS_sdc_func := clocked timed
TOP_PNR_CHECKS_sdc_shift := clocked timed

# messages that the top's stages let pass
# The lane position straps (lane_x, lane_y) are tied at the top, and the lane's timing view times
# every strap value alike, so the ties hide no path from it (STA-3793). The scan chains are stitched
# through the functional outputs of the top's registers, so one net can reach a lane's data, reset and
# scan inputs together; the view times each of these pins on its own, which is the safe reading of
# them (STA-3792). Stages from the tree on time
# the slow and fast corners together: the kit's fast RVT SIMPLE library is a newer release whose
# unconditional XOR and XNOR arcs stand beside the conditional ones that still time the cells
# (STA-1122), the memories' one typical view serves both corners under one library name (STA-1140),
# and the checks at a stage's end take the first corner, the slow one (STA-1556), while the stage's
# own reports cover both. No step of the router holds the technology LEF's density
# rules on M5 and Pad (DRT-9890); the router's checker and the deck judge the rest. The kit's LEF has
# no antenna rules, so the antenna check finds nothing (ANT-9700); it stays in the flow for a LEF
# that has them.
TOP_PNR_ALLOW := STA-3793,STA-3792
TOP_PNR_CORNERS := STA-1122,STA-1140,STA-1556
TOP_PNR_ALLOW_clock := $(TOP_PNR_CORNERS)
TOP_PNR_ALLOW_repair := $(TOP_PNR_CORNERS)
TOP_PNR_ALLOW_groute := $(TOP_PNR_CORNERS)
TOP_PNR_ALLOW_route := $(TOP_PNR_CORNERS),DRT-9890,ANT-9700
TOP_PNR_ALLOW_final := $(TOP_PNR_CORNERS),DRT-9890,ANT-9700
# a timing view keeps no exception with -through or -to (LPN-0006); the top's such exceptions end at
# its own synchronizers, at the reset synchronizers' first stages or at the scan ports, so the view
# is only tighter there
TOP_PNR_ALLOW_view_ss := LPN-0006
TOP_PNR_ALLOW_view_tt := LPN-0006
TOP_PNR_ALLOW_view_ff := LPN-0006

# until the lane publishes its timing view, its instances are in no library (ORD-2011), the
# endpoints that its pins drive have no arrival (STA-9764, which the top's floorplan lists), and
# the timing checks wait. This takes over the command of the same name in tools.mk, so that every
# stage of the top stands here.
top_lane_view = $(wildcard $(LANE_LIB))
top_pnr_stage = PNR_CHECKS='$(TOP_PNR_CHECKS_$(1))' \
	PNR_NOTES='$(if $(top_lane_view),,{clocked off {the lane has no timing view yet}} {timed off {the lane has no timing view yet}})' \
	PNR_SCRIPT=$(2) $(PNR) -threads $(TOOL_THREADS) -no_init -no_splash --no-guess \
	--allow $(if $(top_lane_view),$(TOP_PNR_ALLOW),ORD-2011,STA-9764)$(if $(TOP_PNR_ALLOW_$(1)),$(comma)$(TOP_PNR_ALLOW_$(1))) \
	-exit tools/pnr_stage.tcl
comma := ,
