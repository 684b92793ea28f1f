set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# the pitch is a twelfth of the lane pitch and one pair runs up the middle of every channel, so each
# lane sees the same twelve pairs and no strap straddles a lane edge
set strap_pitch [expr {$lane_pitch / 12}]
set channel_middle [expr {$side_margin + $lane_width + $channel / 2}]
set strap_offset [expr {fmod($channel_middle - 0.512 - $core_left, $strap_pitch)}]

# bumps
# the SoC's bumps are assumed 16 um square on a 25 um checkerboard of VDD and VSS, so each rail has
# a bump every 50 um along rows and columns; M9 straps of both nets pass 3.125 um either side of
# every bump column, and M8 likewise along every bump row
set bump_pitch 25.0
set bump_size 16.0
set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set bump_left [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_bottom [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set mesh_offset_x [expr {fmod($bump_left - 3.125 - $core_left, 12.5)}]
set mesh_offset_y [expr {fmod($bump_bottom - 3.125 - $core_bottom, 12.5)}]

# band rails and straps, die mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset $mesh_offset_y -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset $mesh_offset_x -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# their supply pins are M4 rails across the macro; M5 straps at a quarter of the band's pitch take
# them up. Sign-off draws a memory's current at its middle, and at half the band's pitch the 8.4 um
# wide register files dropped 2.5% there, most of it in the few vias from their rails. The band's
# straps stop 4 um short of a memory's pin edges and 1 um short of its ends, so that they still
# cross the rails that the rows bring within the lane gap of it
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo {4.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

# lanes
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rast_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# supply sources for sign-off: three points on the M9 strap of the bump's net under its pad
set sources [open $out/power_sources.toml w]
puts $sources "# written by flow/top/power.tcl: [expr {$columns * $bump_rows}] bumps, $bump_size um square, $bump_pitch um checkerboard"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    for {set row 0} {$row < $bump_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {(($row + $column) % 2 == 0) != ($net eq "VDD")} {
                continue
            }
            set x [expr {$bump_left + $column * $bump_pitch}]
            set y [expr {$bump_bottom + $row * $bump_pitch}]
            set found [llength $points]
            foreach wire [[lindex [[$block findNet $net] getSWires] 0] getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                    continue
                }
                set strap [expr {([ord::dbu_to_microns [$wire xMin]] + [ord::dbu_to_microns [$wire xMax]]) / 2}]
                if {abs($strap - $x) < $bump_size / 2} {
                    foreach dy {-6.0 0.0 6.0} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
                    }
                }
            }
            if {[llength $points] == $found} {
                error [format "no %s strap under the bump at %.3f %.3f" $net $x $y]
            }
        }
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $sources

write_db $out/2_floorplan.odb
