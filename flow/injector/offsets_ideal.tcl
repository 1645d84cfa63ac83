# ==============================================================================
# offsets_ideal.tcl    Scheduled clock offsets while clocks are ideal
# ==============================================================================
# The memory clock pins and the loop registers are clocked early on purpose.
# The clock tree builds these offsets later, so they stay out of the sign-off
# constraints; until then the placement steps see them as ideal latencies,
# relative to the other core_clk registers at zero.

set offset_corner [expr {[info exists ::env(INJECTOR_CORNER)] ? $::env(INJECTOR_CORNER) : "SS"}]

#                    SS        FF
set memory_offset  [dict get {SS  -30.0  FF -18.0} $offset_corner]
set loop_offset    [dict get {SS  -15.0  FF  -9.0} $offset_corner]

# ------------------------------------------------------------------------------
# mem_sram: clock pins of the sixteen memories
# ------------------------------------------------------------------------------

set memory_clock_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] {
    lappend memory_clock_pins [get_pins [get_full_name $cell]/clk]
}
if {[llength $memory_clock_pins] != 16} {
    error "offsets: found [llength $memory_clock_pins] memory clock pins, not 16"
}
set_clock_latency -clock core_clk $memory_offset $memory_clock_pins

# ------------------------------------------------------------------------------
# mem_loop: registers of the memory loop
# ------------------------------------------------------------------------------

set loop_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_slot_sched[./]u_loop[./]} [get_full_name $pin]]} {
        lappend loop_clock_pins $pin
    }
}
if {![llength $loop_clock_pins]} {
    error "offsets: no register found under u_slot_sched/u_loop"
}
set_clock_latency -clock core_clk $loop_offset $loop_clock_pins

puts [format "offsets: %d memory clock pins at %.0f ps, %d loop registers at %.0f ps" \
    [llength $memory_clock_pins] $memory_offset [llength $loop_clock_pins] $loop_offset]
