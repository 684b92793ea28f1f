add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins that the top's M7
# straps land on. Straps every 10.8 um keep the lane's own static drop near 1.3 mV, a third of
# its 0.5% share, at the plan's 9 mW a lane, with half the straps of the platform's 5.4 um grid.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 {*}$m5_strap
add_pdn_stripe -grid lane -layer M6 {*}$m6_strap
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
