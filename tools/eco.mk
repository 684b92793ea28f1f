# the ECO's layout stage on the released top, with the checks of a routed stage
TOP_PNR_CHECKS_eco_layout := placement routed route_violations clocked timed
TOP_PNR_ALLOW_eco_layout := $(TOP_PNR_CORNERS),DRT-9890,ANT-9700
eco_pnr_stage = $(call top_pnr_stage,$(1),$(2))
