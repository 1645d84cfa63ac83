# ==============================================================================
# pin_on_wrong_edge.tcl    Placed lane with one PHY pin moved north
# ==============================================================================
# Makes a bad input for the floorplan check: phy_data[0] is moved from the
# south edge to the north edge, which the check must report.

source flow/common/kit.tcl

read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set bterm [$block findBTerm {phy_data[0]}]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x     [expr {([$die xMin] + [$die xMax]) / 2}]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

write_def $::env(CASE_OUT)
