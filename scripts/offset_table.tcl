# ==============================================================================
# offset_table.tcl    Achieved clock offsets of the scheduled groups
# ==============================================================================
# One corner a session, in functional mode.  Each member's arrival, midway
# between early and late, is written with its offset from the mean arrival
# at the top's other core_clk registers, to OFFSET_OUT.

source [file dirname [info script]]/flat_design.tcl

if {$mode ne "func"} {
    error "offset_table: the offsets are measured in func mode, not $mode"
}

set others {}
set loop   {}
foreach pin [clock_pins core_clk top] {
    if {[is_loop_register $pin]} {
        lappend loop $pin
    } else {
        lappend others $pin
    }
}
if {![llength $others] || ![llength $loop]} {
    error "offset_table: [llength $others] ordinary and [llength $loop] loop registers at the top"
}

set total 0.0
foreach pin $others {
    set total [expr {$total + [arrival $pin]}]
}
set reference [expr {$total / [llength $others]}]

set out [open $::env(OFFSET_OUT) w]
puts $out [format "# corner %s parasitics %s reference %.2f ps over %d registers" \
    $corner $parasitics $reference [llength $others]]
foreach {group pins} [list mem_sram [memory_clock_pins] mem_loop $loop] {
    foreach pin $pins {
        set time [arrival $pin]
        puts $out [format "%s\t%s\t%.2f\t%.2f" $group [get_full_name $pin] $time [expr {$time - $reference}]]
    }
}
close $out
puts [format "offset_table: corner %s, reference %.1f ps over %d registers, %d memory and %d loop members" \
    $corner $reference [llength $others] 16 [llength $loop]]
