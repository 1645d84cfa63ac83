# ==============================================================================
# lane_channel_14um.tcl    Placed top with one lane moved east
# ==============================================================================
# Makes a bad input for the floorplan check: u_lane4 is moved 4 um east, so
# the channel between u_lane3 and u_lane4 is 14 um, over the 12 um limit.

source flow/injector/views.tcl

read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set lane  [$block findInst u_lane4]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
$lane setPlacementStatus FIRM

write_def $::env(CASE_OUT)
