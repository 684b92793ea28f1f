source flow/lane/settings.tcl
set out $::env(LANE_DIR)
read_db $out/11_antenna.odb

# every gap in the rows; the deck wants full rows, and decaps would load the rails without a gain in static drop
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/12_fill.odb
