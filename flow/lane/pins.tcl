# ==============================================================================
# pins.tcl    Lane pins by edge
# ==============================================================================

source flow/common/kit.tcl
source flow/lane/targets.tcl

read_db $::env(LANE_IN)
read_sdc constraints/lane_func.sdc

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The read bus, core side, configuration, status and scan ports face the
# top's logic on the north edge.  The PHY word, its clock and its reset face
# the PHY ports on the south edge.  Pins are placed after the grid, so that
# they keep off the M5 straps.

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]
}

set north [port_names $target(north)]
set south [port_names $target(south)]
set other {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $north && $name ni $south} {
        lappend other $name
    }
}
if {[llength $other] > 0} {
    error "pins: no edge for the ports $other"
}

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

place_pins -hor_layers M4 -ver_layers $target(top_layer) -corner_avoidance $target(corner_keepout)

write_db $::env(LANE_OUT)
