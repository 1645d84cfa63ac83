# ==============================================================================
# handoff.tcl    Lane abstract, netlist and constraints for integration
# ==============================================================================

source flow/common/corners.tcl
source flow/common/generated.tcl

set views $::env(LANE_VIEWS)

read_db $::env(LANE_IN)
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer that the lane uses is blocked over the whole outline, so the
# top reaches the pins from their edge or from M6 and never routes across.

write_abstract_lef -bloat_occupied_layers $views/lane.lef
mark_generated $views/lane.lef "make lane-views (flow/lane/handoff.tcl)"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/lane.v

# ------------------------------------------------------------------------------
# Constraints of both modes
# ------------------------------------------------------------------------------
# Written from the built tree, so the port delays hold the reference pins
# that put them at the mean clock arrival.

set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_modes {func constraints/lane_func.sdc shift constraints/lane_shift.sdc}

write_sdc -mode func  $views/lane_func.sdc
write_sdc -mode shift $views/lane_shift.sdc
