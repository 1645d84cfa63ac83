# ==============================================================================
# no_spares.tcl    Layout with its spare groups taken out
# ==============================================================================
# Makes a bad input for the floorplan and cell checks: every spare_* cell and
# net is removed, as in a layout built without spares.  CASE_VIEWS names the
# script that reads the views of a level with macros.

if {[info exists ::env(CASE_VIEWS)]} {
    source $::env(CASE_VIEWS)
} else {
    source flow/common/kit.tcl
}

read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
if {!$removed} {
    error "no_spares: $::env(CASE_DEF) holds no spare cell"
}
puts "no_spares: $removed cells removed"

write_def $::env(CASE_OUT)
