set level $::env(ECO_LEVEL)
source flow/$level/settings.tcl
source flow/$level/corners.tcl
if {$level eq "lane"} {
    define_corners ss ff
    read_corner SS ss
    read_corner FF ff
    set sdc $::env(LANE_SDC)
} else {
    set sdc $::env(TOP_SDC)
}
read_db $::env(ECO_START_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# setup slack at SS of every endpoint within 300 ps with the flow's own extraction, for comparison
# with sign-off's timing of the same layout
read_spef $::env(ECO_START_SPEF)
set table [open $::env(ECO_SPREAD_DIR)/flow.tsv w]
puts $table "endpoint\tslack_ps"
foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max 300 -group_path_count 1000000 -endpoint_path_count 1] {
    puts $table "[get_full_name [$path_end pin]]\t[format %.3f [expr {[$path_end slack] * 1e12}]]"
}
close $table
