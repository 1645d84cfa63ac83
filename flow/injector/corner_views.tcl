# ==============================================================================
# corner_views.tcl    Kit, memory and lane views at the sign-off corners
# ==============================================================================

source flow/common/corners.tcl

foreach lef [list $platform/lef/fakeram7_256x256.lef $::env(INJECTOR_LANE_LEF)] {
    read_lef $lef
    lappend lef_files $lef
}

# The memory has a typical view only, in ns, so it comes last
foreach corner $corners {
    read_liberty -corner $corner $::env(INJECTOR_LANE_VIEWS)/lane_$corner.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
}

# ------------------------------------------------------------------------------
# Shift mode scenes
# ------------------------------------------------------------------------------
# The scenes of a later mode are made from the kit's libraries of each corner
# by name, which leaves out the lane's model and the memory, so the shift
# scenes are made here with both; read_modes then only reads the constraints.
# The first set_mode names the mode that holds the corners' own scenes.  A
# session that times the functional mode alone sets functional_only first.

if {![info exists functional_only]} {
    set_mode func
    set_mode shift
    foreach corner $corners {
        set libraries [lmap library [get_libs *_${corner}_*] { get_name $library }]
        define_scene ${corner}_shift -mode shift -liberty [concat $libraries lane_$corner fakeram7_256x256]
    }
    set_mode func
}
