# ==============================================================================
# lane_abstract.tcl    Lane abstract and one corner's model from placement
# ==============================================================================
# Stands in for the lane's hand-off views until they are built, so that the
# top can be synthesized and checked from a lane placement alone.  One
# session for each corner: with several loaded, every model would get the
# slow corner's clock-to-output.

source flow/common/corners.tcl

set corner [lindex $corners 0]

read_db $::env(LANE_IN)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

read_sdc $::env(LANE_MODEL_SDC)

file mkdir $::env(LANE_ABSTRACT)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(LANE_ABSTRACT)/lane.lef
}
write_timing_model -library_name lane_$corner -cell_name lane $::env(LANE_ABSTRACT)/lane_$corner.lib
