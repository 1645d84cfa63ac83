# ==============================================================================
# strap_on_reserved_track.tcl    Placed top with a strap on a kept M7 track
# ==============================================================================
# Makes a bad input for the floorplan check: a VDD strap is drawn along the
# reserved M7 track nearest the middle of the die.

source flow/injector/views.tcl
source flow/injector/targets.tcl

read_def $::env(CASE_DEF)

set block  [ord::get_db_block]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer M7]
lassign $target(reserved_tracks) layer_name offset pitch
set offset [ord::microns_to_dbu $offset]
set pitch  [ord::microns_to_dbu $pitch]
set track  [expr {$offset + ([$die xCenter] - $offset) / $pitch * $pitch}]
set half   [expr {[$layer getWidth] / 2}]

set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax] STRIPE

write_def $::env(CASE_OUT)
