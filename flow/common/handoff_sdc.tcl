source $::env(DESIGN_LIBRARIES)
read_db $::env(DESIGN_IN)
file mkdir [file dirname $::env(DESIGN_OUT)]

# the mode's case analysis is what sign-off applies; the port budgets are written out against the
# port registers that the tree gives, so the file reads without the procedures that placed them
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)
write_sdc -no_timestamp $::env(DESIGN_OUT)
