# ==============================================================================
# offsets.tcl    Scheduled clock offsets against the built tree
# ==============================================================================

#                 group     SS       FF
set offset_plan {mem_sram {-30.0  -18.0}
                 mem_loop {-15.0    -9.0}}
set offset_tolerance 20.0
set offset_limit     150.0

# Latency of a clock pin at a scene: the rising edge, midway between its
# early and late arrival, in ps
proc clock_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock pins of each group: mem_sram, mem_loop, lanes and the other top
# registers, which set the reference
proc offset_groups {} {
    set groups {mem_sram {} mem_loop {} lanes {} registers {}}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq "fakeram7_256x256"} {
            dict lappend groups mem_sram $pin
        } elseif {$cell eq "lane"} {
            dict lappend groups lanes $pin
        } elseif {[regexp {^u_slot_sched[./]u_loop[./]} $name]} {
            dict lappend groups mem_loop $pin
        } elseif {![string match ICG* $cell]} {
            dict lappend groups registers $pin
        }
    }
    foreach cell [get_cells -hierarchical -filter "ref_name == lane"] {
        dict lappend groups lanes [get_pins [get_full_name $cell]/core_clk]
    }
    dict set groups lanes [lsort -unique [dict get $groups lanes]]
    return $groups
}

# One line per group and scene: members, mean, least and most offset from the
# registers' mean, and the members off plan.  Returns the number of faults.
proc report_offsets {file scenes} {
    global offset_plan offset_tolerance offset_limit
    set groups [offset_groups]
    set out    [open $file w]
    set faults 0
    puts $out [format "%-10s %-6s %8s %9s %9s %9s %9s %7s" group scene members plan mean least most off_plan]
    foreach scene $scenes {
        set corner [lindex [split $scene _] 0]
        set times  [lmap pin [dict get $groups registers] { clock_arrival $pin $scene core_clk }]
        set times  [lsearch -all -inline -not -exact $times {}]
        set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%-10s %-6s %8d %9s %9.1f %9.1f %9.1f %7s" registers $scene [llength $times] - $mean \
            [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] -]
        foreach group {mem_sram mem_loop} {
            set plan [lindex [dict get $offset_plan $group] [expr {$corner eq "FF"}]]
            set offsets {}
            set off 0
            foreach pin [dict get $groups $group] {
                set time [clock_arrival $pin $scene core_clk]
                if {$time eq ""} {
                    incr off
                    continue
                }
                set offset [expr {$time - $mean}]
                lappend offsets $offset
                if {abs($offset - $plan) > $offset_tolerance || abs($offset) > $offset_limit} {
                    incr off
                }
            }
            incr faults $off
            puts $out [format "%-10s %-6s %8d %9.1f %9.1f %9.1f %9.1f %7d" $group $scene [llength [dict get $groups $group]] $plan \
                [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $off]
        }
    }
    close $out
    puts [read [set in [open $file]]][close $in]
    return $faults
}
