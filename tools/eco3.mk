# ECO 3's layout stage on the lane, with the checks of a routed stage; the top's stages run as ECO 2's
# do, on the lane views that the ECO writes before they start
PNR_CHECKS_eco3_layout := placement routed route_violations clocked timed
PNR_ALLOW_eco3_layout := $(PNR_CORNER_NOTES),$(PNR_ROUTED_NOTES),$(PNR_ANTENNA_NOTES)
eco3_top_stage = $(call eco2_top_stage,$(1),$(2))
