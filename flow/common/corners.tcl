# ==============================================================================
# corners.tcl    ASAP7 views at the sign-off corners
# ==============================================================================

set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)

# The extraction reads the same LEF files again, so they are kept in a list
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $lef_files {
    read_lef $lef
}

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------
# The file of each group is named in full, as sign-off loads it.  The kit
# ships two SIMPLE RVT views at FF, and only the older one matches the
# other groups.

set library_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

proc corner_libraries {corner} {
    global platform library_dates
    set files {}
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $library_dates {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}
        }
    }
    return $files
}

# Slow and fast unless the stage names its own, slow first
set corners {SS FF}
if {[info exists ::env(SESSION_CORNERS)]} {
    set corners $::env(SESSION_CORNERS)
}

define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The first mode takes the corners' own scenes; every later one gets a scene
# of its own at each corner, named CORNER_MODE.  The scenes come before the
# constraints, because an SDC that asks for the mean clock arrival finds no
# register in a mode without a scene.  Commands go back to the first mode at
# the end.

proc read_modes {modes} {
    global corners
    set first [lindex $modes 0]
    foreach {mode sdc} $modes {
        if {$mode ne $first && [llength [get_modes $mode]] == 0} {
            set_mode $mode
            foreach corner $corners {
                set libraries [lmap library [get_libs *_${corner}_*] { get_name $library }]
                define_scene ${corner}_$mode -mode $mode -liberty $libraries
            }
        }
        read_sdc -mode $mode $sdc
    }
    set_mode $first
}
