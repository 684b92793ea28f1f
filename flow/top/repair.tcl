source flow/top/settings.tcl
source flow/top/corners.tcl
set out $::env(TOP_DIR)
read_db $out/7_clock.odb
source $platform/setRC.tcl
source flow/top/layers.tcl
source flow/top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_wire_rc -clock -layer M5

# port budgets count from the mean arrival of the tree just built, which needs the tree's wires
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at both
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage repair
write_db $out/8_repair.odb
