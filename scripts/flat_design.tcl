# ==============================================================================
# flat_design.tcl    Top and lane netlists linked flat for timing
# ==============================================================================
# Read in sta.  TOP_NETLIST, LANE_NETLIST and the parasitics TOP_SPEF and
# LANE_SPEF, each "none" on a placed database; TIMING_MODE is func or shift,
# TARGET_CORNER SS or FF.

source [file dirname [info script]]/kit_liberty.tcl

set mode   $::env(TIMING_MODE)
set lanes  {0 1 2 3 4 5 6 7}

foreach netlist [list $::env(LANE_NETLIST) $::env(TOP_NETLIST)] {
    if {![file exists $netlist]} {
        error "flat_design: $netlist does not exist"
    }
    read_verilog $netlist
}
link_design injector

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Either level may be given as "none", so that a routed lane can be timed
# under a placed top.  Such a run is noted and is not for sign-off.

foreach level {TOP LANE} {
    set spef($level) $::env(${level}_SPEF)
    if {$spef($level) ne "none" && ![file exists $spef($level)]} {
        error "flat_design: $spef($level) does not exist"
    }
}
if {$spef(TOP) ne "none"} {
    read_spef $spef(TOP)
}
if {$spef(LANE) ne "none"} {
    foreach lane $lanes {
        read_spef -path u_lane$lane $spef(LANE)
    }
}

set parasitics [expr {$spef(TOP) ne "none" && $spef(LANE) ne "none" ? "extracted" :
                      $spef(TOP) eq "none" && $spef(LANE) eq "none" ? "none" :
                      $spef(LANE) ne "none" ? "lanes_only" : "top_only"}]
if {$parasitics ne "extracted"} {
    puts "NOTE parasitics $parasitics: wires without them are not timed, so the figures are not for sign-off"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The clock tree is built, so the port budgets count from the mean arrival.
# The top's port loads are set by the constraints after the parasitics were
# read, so the parasitics are read again to time those nets right.

set clock_tree_built 1
read_sdc constraints/injector_$mode.sdc
if {$mode eq "func"} {
    read_sdc constraints/lane_flat.sdc
}
set_propagated_clock [all_clocks]
if {$spef(TOP) ne "none"} {
    read_spef $spef(TOP)
}

# Register clock pins of a clock at one level (top or u_laneN), memories
# left out
proc clock_pins {clock {level ""}} {
    set memories [lmap pin [memory_clock_pins] { get_full_name $pin }]
    set found {}
    # The search behind all_registers ignores case analysis, and would take
    # in registers behind a clock gate that a held input closes.  The pins
    # that the clock reaches are kept for each clock.
    global clocked_pins
    if {![info exists clocked_pins($clock)]} {
        set clocked_pins($clock) {}
        foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
            if {$clock in [lmap carried [get_property $pin clocks] { get_name $carried }]} {
                lappend clocked_pins($clock) $pin
            }
        }
    }
    foreach pin $clocked_pins($clock) {
        set name [get_full_name $pin]
        if {$name in $memories} {
            continue
        }
        if {$level eq "top" && [regexp {^u_lane[0-9]+/} $name]} {
            continue
        }
        if {$level ne "" && $level ne "top" && ![string match $level/* $name]} {
            continue
        }
        lappend found $pin
    }
    return $found
}

proc memory_clock_pins {} {
    set found {}
    foreach cell [get_cells -filter "ref_name == fakeram7_256x256" *] {
        lappend found [get_pins [get_full_name $cell]/clk]
    }
    if {[llength $found] != 16} {
        error "flat_design: [llength $found] memory clock pins, not 16"
    }
    return $found
}

proc is_loop_register {pin} {
    regexp {^u_slot_sched[./]u_loop[./]} [get_full_name $pin]
}

# Midway between the early and the late arrival of the rising edge, in ps
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "flat_design: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
