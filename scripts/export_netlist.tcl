# ==============================================================================
# export_netlist.tcl    Logical netlist of a placed or routed DEF
# ==============================================================================
# EXPORT_DEF in, EXPORT_NETLIST out.  Taps, fill and decap cells have no
# signal pins and are left out of the netlist.

set_thread_count $::env(THREADS)
source [file dirname [info script]]/kit_lef.tcl

read_def $::env(EXPORT_DEF)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals 0
    foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}

write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
puts "export_netlist: $::env(EXPORT_NETLIST) written, without [llength $physical] physical cell types"
