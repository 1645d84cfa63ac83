# ==============================================================================
# finish.tcl    Lane fill, final database, DEF and netlist
# ==============================================================================

source flow/common/corners.tcl

read_db $::env(LANE_IN)

set reports $::env(LANE_REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every gap in the rows is filled, decaps first, because the layout check
# wants full rows.  Each threshold flavour needs its own fill, since a gap
# between two cells of one flavour takes that flavour's implant.  These cells
# draw only their M1 rails, so the routed wires stay clear of them, which the
# check below confirms.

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

write_db  $::env(LANE_OUT)
write_def [file rootname $::env(LANE_OUT)].def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [file rootname $::env(LANE_OUT)].v
