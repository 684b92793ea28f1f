add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins that the top's M7
# straps land on. The thin M2 rails carry most of the drop, so the M5 straps keep the platform's
# 5.4 um pitch: at 10.8 um the lane's own static drop was 7.6 mV (1.1%) at 10.8 mW, and at 5.4 um
# it is 2.9 mV (0.41%) against its 0.5% share.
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
