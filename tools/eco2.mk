# ECO 2's threshold swap and its shift-mode check, with the checks of a routed stage at each level
PNR_CHECKS_eco2_swap := placement routed route_violations clocked timed
PNR_ALLOW_eco2_swap := $(PNR_CORNER_NOTES),$(PNR_ROUTED_NOTES)
PNR_CHECKS_eco2_check := clocked timed
PNR_ALLOW_eco2_check := $(PNR_CORNER_NOTES)
TOP_PNR_CHECKS_eco2_swap := placement routed route_violations clocked timed
TOP_PNR_ALLOW_eco2_swap := $(TOP_PNR_CORNERS),DRT-9890
TOP_PNR_CHECKS_eco2_check := clocked timed
TOP_PNR_ALLOW_eco2_check := $(TOP_PNR_CORNERS)

# the top's stages of ECO 2 run on the swapped lane's views, which exist before they start
eco2_top_stage = PNR_CHECKS='$(TOP_PNR_CHECKS_$(1))' PNR_SCRIPT=$(2) $(PNR) -threads $(TOOL_THREADS) -no_init -no_splash --no-guess \
	--allow $(TOP_PNR_ALLOW)$(if $(TOP_PNR_ALLOW_$(1)),$(comma)$(TOP_PNR_ALLOW_$(1))) -exit tools/pnr_stage.tcl
