# ==============================================================================
# pdn.tcl    Lane power grid, rails to M5 straps
# ==============================================================================

source flow/common/kit.tcl
source flow/lane/targets.tcl

read_db $::env(LANE_IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows, and M5 straps carry both nets over
# the whole lane.  The M5 straps are the lane's supply pins: the top's M6
# straps cross them and drop their vias there.  A strap pair every 5.4 um
# leaves no rail more than 2.7 um from a strap and takes about 8% of the M5
# tracks.  The straps reach the rails through stacked vias, so M3 and M4
# carry no straps and stay for signals.

define_pdn_grid -name lane -voltage_domains CORE -pins $target(supply_layer)

add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LANE_OUT)
