source flow/top/libraries.tcl
set out $::env(TOP_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(LANE_LEF)
read_verilog $out/synth.v
link_design rast_top
read_sdc $::env(TOP_SDC)

# every endpoint clocked and constrained
# until the lane has a timing view, the endpoints that a lane pin drives directly (the coverage
# return and the scan outputs) have no arrival; the run with the view times them
with_output_to_variable setup_issues { check_setup -verbose }
set lane_view [expr {[info exists ::env(LANE_LIB)] && [file exists $::env(LANE_LIB)]}]
set block [ord::get_db_block]
set unexplained {}
set from_lanes 0
set listing ""
foreach line [split $setup_issues \n] {
    if {[regexp {^\[(WARNING|INFO) } $line]} {
        # a numbered message of the tool stops the stage or passes by the stage's own allowances
        continue
    } elseif {[regexp {unconstrained endpoint} $line]} {
        set listing endpoints
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing eq "endpoints" && !$lane_view} {
        if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        } else {
            set net [[$block findBTerm $name] getNet]
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "rast_lane"} {
            incr from_lanes
        } else {
            lappend unexplained $line
        }
    } elseif {[string trim $line] ne ""} {
        set listing ""
        lappend unexplained $line
    }
}
if {[llength $unexplained]} {
    puts [join $unexplained \n]
    error "the constraints leave points unclocked or unconstrained"
}
if {$from_lanes} {
    puts "$from_lanes endpoints driven by lane pins wait for the lane's timing view"
}

# outline
# eight lanes stand in a row on each side of the band, pin edges facing it; the band is as tall as
# the tallest memory, with a lane gap at each end and four micrometres of rows on either side for
# the lane-pair registers and the wires along the lane pin edges
set lane [[ord::get_db] findMaster rast_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# lanes stand on the M5 tracks, so that their pins stay on track in both rows, and the core edge
# also on whole sites; 0.432 um is a multiple of both
set side_margin [expr {ceil(4.0 / 0.432) * 0.432}]
set lane_pitch [expr {ceil(($lane_width + 8.0) / 0.048) * 0.048}]
set channel [expr {$lane_pitch - $lane_width}]
set end_margin [expr {ceil(2.0 / $row_height) * $row_height}]
set lane_gap 2.0

set band_bottom [expr {ceil(($end_margin + $lane_height + $lane_gap) / $row_height) * $row_height}]
set band_height [expr {ceil(($sram_height + 2 * $lane_gap + 2 * 4.0) / $row_height) * $row_height}]
set band_top [expr {$band_bottom + $band_height}]
set core_top [expr {$band_top + ceil(($lane_gap + $lane_height) / $row_height) * $row_height}]
set die_width [expr {ceil((7 * $lane_pitch + $lane_width) / $site_width) * $site_width + 2 * $side_margin}]
set die_height [expr {$core_top + $end_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $end_margin [expr {$die_width - $side_margin}] $core_top]
source $platform/openRoad/make_tracks.tcl

# rows in the band only
# the top's cells never stand under a lane or in a channel, so its wires keep to the band
foreach row [$block getRows] {
    set y [ord::dbu_to_microns [[$row getBBox] yMin]]
    if {$y < $band_bottom - 0.001 || $y > $band_top - $row_height + 0.001} {
        odb::dbRow_destroy $row
    }
}

# the top's own cells, lanes and memories aside
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set floorplan [open $out/reports/floorplan.txt w]
puts $floorplan [format "die_width_um %.3f" $die_width]
puts $floorplan [format "die_height_um %.3f" $die_height]
puts $floorplan [format "band_bottom_um %.3f" $band_bottom]
puts $floorplan [format "band_top_um %.3f" $band_top]
puts $floorplan [format "lane_pitch_um %.3f" $lane_pitch]
puts $floorplan [format "channel_um %.3f" $channel]
puts $floorplan "top_cells $cells"
puts $floorplan [format "top_cell_area_um2 %.1f" $cell_area]
close $floorplan
write_db $out/2_1_floorplan.odb

source flow/top/macros.tcl
source flow/top/pins.tcl
source flow/top/power.tcl
