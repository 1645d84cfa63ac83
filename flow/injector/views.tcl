# ==============================================================================
# views.tcl    Kit, memory and lane views of the top level
# ==============================================================================

source flow/common/kit.tcl

read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(INJECTOR_LANE_LEF)

read_liberty $::env(INJECTOR_LANE_LIB)

# The memory has a typical view only, in ns, so it comes last
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
