# ==============================================================================
# netlist.tcl    Lane netlist from the placed database
# ==============================================================================

source flow/common/kit.tcl

read_db $::env(LANE_IN)

# Taps carry no logic and have no timing view
set physical_only {TAPCELL_ASAP7_75t_R}

write_verilog -remove_cells $physical_only $::env(LANE_NETLIST)

# ------------------------------------------------------------------------------
# Copy without the scan outputs
# ------------------------------------------------------------------------------
# The RTL ties scan_out low and the stitched chains drive it, so the copy that
# the equivalence check reads has these ports removed.  Only the design in
# memory is changed, never the database on disk.

set block   [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 4} {
    error "netlist: $removed scan outputs found, 4 expected"
}

write_verilog -remove_cells $physical_only $::env(LANE_PROOF_NETLIST)
puts "netlist: $removed scan outputs removed from the proof copy"
