# ==============================================================================
# finish.tcl    Top fill, final database, DEF and netlist
# ==============================================================================

source [file dirname [info script]]/views.tcl

read_db $::env(INJECTOR_BUILD)/eco.odb

set reports $::env(INJECTOR_BUILD)/finish
file mkdir $reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every gap in the rows is filled, decaps first, because the layout check
# wants full rows.  Each threshold flavour has its own fill, since a gap
# between two cells of one flavour takes that flavour's implant.

set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect

check_placement
detailed_route -check_only -output_drc $reports/drc.rpt

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

write_db  $::env(INJECTOR_BUILD)/final.odb
write_def $::env(INJECTOR_BUILD)/final.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(INJECTOR_BUILD)/final.v
