# ==============================================================================
# clock_entry_moved.tcl    Placed top with core_clk moved among the load pins
# ==============================================================================
# Makes a bad input for the floorplan check: core_clk is moved 10 um east
# along the north edge, off the array's centre line and onto the load port's
# pins.

source flow/injector/views.tcl

read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set bterm [$block findBTerm core_clk]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 10.0]
set x0    [expr {[$box xMin] + $shift}]
set x1    [expr {[$box xMax] + $shift}]
set y0    [$box yMin]
set y1    [$box yMax]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
$bpin setPlacementStatus PLACED

write_def $::env(CASE_OUT)
