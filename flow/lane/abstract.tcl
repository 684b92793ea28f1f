source flow/common/libraries.tcl
set out $::env(LANE_DIR)
read_db $out/final.odb

write_abstract_lef -bloat_occupied_layers $out/rast_lane.lef
