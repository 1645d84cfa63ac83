# ==============================================================================
# kit.tcl    ASAP7 views and wire values for every stage
# ==============================================================================

set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Slow corner only until the clock tree; hold is repaired at the fast one then
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
