set platform $::env(PLATFORM_DIR)

# one corner's libraries, three thresholds; without a corner name they serve the session's only corner
proc read_corner {tag {corner ""}} {
    global platform
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            set library $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
            if {$corner eq ""} {
                read_liberty $library
            } else {
                read_liberty -corner $corner $library
            }
        }
    }
}
