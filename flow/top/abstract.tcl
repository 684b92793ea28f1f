source flow/top/libraries.tcl
set out $::env(TOP_DIR)
read_db $out/11_final.odb

write_abstract_lef -bloat_occupied_layers $out/rast_top.lef
