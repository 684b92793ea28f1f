set platform $::env(PLATFORM_DIR)

# slow corner for setup, fast corner for hold
define_corners ss ff
foreach corner {ss ff} {
    set kit [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $kit]
        }
    }
    # the memories have a typical view only, which serves both corners
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    set lane_view [string map [list _ss.lib _$corner.lib] $::env(LANE_LIB)]
    if {[file exists $lane_view]} {
        read_liberty -corner $corner $lane_view
    }
}
