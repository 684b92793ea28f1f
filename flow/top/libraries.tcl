source flow/common/libraries.tcl

# memories, typical view only
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# the lane's timing view, once the lane publishes one; without it the top is timed alone
if {[info exists ::env(LANE_LIB)] && [file exists $::env(LANE_LIB)]} {
    read_liberty $::env(LANE_LIB)
}
