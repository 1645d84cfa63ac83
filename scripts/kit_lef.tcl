# ==============================================================================
# kit_lef.tcl    Cell, memory and lane abstracts for reading a DEF
# ==============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef

# The lane abstract is needed only for the top's DEF
if {[info exists ::env(LANE_LEF)] && $::env(LANE_LEF) ne ""} {
    read_lef $::env(LANE_LEF)
}
