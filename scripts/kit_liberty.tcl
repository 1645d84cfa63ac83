# ==============================================================================
# kit_liberty.tcl    Cell and memory timing views at one corner
# ==============================================================================
# Read in openroad and in sta.  TARGET_CORNER is SS or FF.

# sta takes its thread count on the command line
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

set platform $::env(PLATFORM_DIR)
set corner   $::env(TARGET_CORNER)
if {$corner ni {SS FF TT}} {
    error "kit_liberty: corner $corner is not SS, FF or TT"
}

# SIMPLE RVT has two releases at FF: the older one matches the other groups
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}

# The memory has a typical view only, in ns, so it comes last
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
