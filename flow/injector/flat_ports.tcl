# ==============================================================================
# flat_ports.tcl    Output port slack over both levels, flat
# ==============================================================================
# Run in sta by the repair on routed wires, one corner and mode a session,
# on the design of the flat timing check.  An output without a check of
# one kind gets a dash.

source scripts/flat_design.tcl

set lines {}
foreach port [all_outputs] {
    set row [list [get_full_name $port]]
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "-"}]
    }
    lappend lines [join $row \t]
}

set file [open $::env(PORT_SLACK) w]
puts $file "# port\tsetup_ps\thold_ps\t$corner\t$mode\t$parasitics"
puts $file [join $lines \n]
puts $file "# end"
close $file
