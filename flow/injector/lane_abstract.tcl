# ==============================================================================
# lane_abstract.tcl    Lane abstract and slow model from its placement
# ==============================================================================
# Stands in for the lane's hand-off views until they are built, so that the
# top can be placed and checked from a lane placement alone.

source flow/common/kit.tcl

read_db $::env(LANE_IN)
read_sdc $::env(LANE_MODEL_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir $::env(LANE_ABSTRACT)
write_abstract_lef -bloat_occupied_layers $::env(LANE_ABSTRACT)/lane.lef
write_timing_model -library_name lane_SS -cell_name lane $::env(LANE_ABSTRACT)/lane_SS.lib
