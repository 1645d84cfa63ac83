# ==============================================================================
# handoff.tcl    Top abstract, netlist and constraints for integration
# ==============================================================================

source [file dirname [info script]]/corner_views.tcl
source flow/common/generated.tcl

set views $::env(INJECTOR_VIEWS)
file mkdir $views

read_db $::env(INJECTOR_BUILD)/final.odb
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/injector.lef
mark_generated $views/injector.lef "make injector-views (flow/injector/handoff.tcl)"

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
write_verilog -remove_cells $physical_only $views/injector.v

# ------------------------------------------------------------------------------
# Constraints of both modes
# ------------------------------------------------------------------------------
# Written from the built tree, so the port delays hold the reference pins
# that put them at the mean clock arrival.

set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_modes {func constraints/injector_func.sdc shift constraints/injector_shift.sdc}

write_sdc -mode func  $views/injector_func.sdc
write_sdc -mode shift $views/injector_shift.sdc
