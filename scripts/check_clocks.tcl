# ==============================================================================
# check_clocks.tcl    Insertion delay, skew and clock slew, flat
# ==============================================================================
# One corner and one mode a session, on the flat design of flat_design.tcl.
# Insertion is the late arrival of the rising edge at a register's clock pin,
# counted from the clock port.  Skew is taken over the arrivals midway
# between early and late, as the port budgets count them.

source [file dirname [info script]]/flat_design.tcl

set core_top_limit   350.0
set core_lane_limit  600.0
set tx_limit         350.0
set tx_skew_limit     80.0
set core_skew_limit  100.0

# Release 2.1 keeps 35 ps under the two core_clk limits, the largest spread
# of the tree measured between placements (specification, section 12)
set core_top_aim      315.0
set core_skew_aim      65.0
set shift_lag_early   40.0
set shift_lag_late   120.0
set failed 0

proc verdict {name pass figure} {
    global failed
    puts [format "%s %-24s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
    if {!$pass} {
        incr failed
    }
}

# Latest insertion over pins: {ps pin}
proc insertion {pins} {
    set worst {-1e9 ""}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {$late > [lindex $worst 0]} {
            set worst [list $late [get_full_name $pin]]
        }
    }
    return $worst
}

# Spread of the midway arrivals over pins: {ps earliest_pin latest_pin}
proc skew {pins} {
    set early {1e9 ""}
    set late  {-1e9 ""}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time < [lindex $early 0]} {
            set early [list $time [get_full_name $pin]]
        }
        if {$time > [lindex $late 0]} {
            set late [list $time [get_full_name $pin]]
        }
    }
    list [expr {[lindex $late 0] - [lindex $early 0]}] [lindex $early 1] [lindex $late 1]
}

puts "check_clocks: corner $corner, mode $mode, parasitics $parasitics"

# ------------------------------------------------------------------------------
# core_clk and tx_clk (func mode)
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    set top_pins [clock_pins core_clk top]
    set lane_pins {}
    foreach lane $lanes {
        lappend lane_pins {*}[clock_pins core_clk u_lane$lane]
    }
    if {![llength $top_pins] || ![llength $lane_pins]} {
        error "check_clocks: core_clk reaches [llength $top_pins] top and [llength $lane_pins] lane registers"
    }

    lassign [insertion $top_pins] late pin
    verdict core_clk_insertion_top [expr {$late <= $core_top_limit}] \
        [format "%.1f ps at %s, %d registers (limit %.0f)" $late $pin [llength $top_pins] $core_top_limit]
    if {$corner eq "SS"} {
        verdict core_clk_insertion_aim [expr {$late <= $core_top_aim}] \
            [format "%.1f ps (aim %.0f, margin %.1f ps under the limit)" $late $core_top_aim [expr {$core_top_limit - $late}]]
    }
    lassign [insertion $lane_pins] late pin
    verdict core_clk_insertion_lane [expr {$late <= $core_lane_limit}] \
        [format "%.1f ps at %s, %d registers (limit %.0f)" $late $pin [llength $lane_pins] $core_lane_limit]

    # The loop registers and the memory clock pins are scheduled apart
    set ordinary {}
    foreach pin [concat $top_pins $lane_pins] {
        if {![is_loop_register $pin]} {
            lappend ordinary $pin
        }
    }
    lassign [skew $ordinary] spread early late
    verdict core_clk_skew [expr {$spread <= $core_skew_limit}] \
        [format "%.1f ps from %s to %s, %d registers (limit %.0f)" $spread $early $late [llength $ordinary] $core_skew_limit]
    verdict core_clk_skew_aim [expr {$spread <= $core_skew_aim}] \
        [format "%.1f ps (aim %.0f, margin %.1f ps under the limit)" $spread $core_skew_aim [expr {$core_skew_limit - $spread}]]

    foreach lane $lanes {
        set pins [clock_pins tx_clk$lane u_lane$lane]
        if {![llength $pins]} {
            error "check_clocks: tx_clk$lane reaches no register of u_lane$lane"
        }
        set strays [expr {[llength [clock_pins tx_clk$lane]] - [llength $pins]}]
        if {$strays} {
            verdict tx_clk${lane}_domain 0 "$strays registers outside u_lane$lane"
        }
        lassign [insertion $pins] late pin
        verdict tx_clk${lane}_insertion [expr {$late <= $tx_limit}] \
            [format "%.1f ps at %s, %d registers (limit %.0f)" $late $pin [llength $pins] $tx_limit]
        lassign [skew $pins] spread early late
        verdict tx_clk${lane}_skew [expr {$spread <= $tx_skew_limit}] \
            [format "%.1f ps (limit %.0f)" $spread $tx_skew_limit]
    }
}

# ------------------------------------------------------------------------------
# Lane clock pins in shift mode
# ------------------------------------------------------------------------------
# scan_clk reaches both clock pins of a lane, and the lane's shift
# constraints allow its tx_clk pin to lag its core_clk pin only inside the
# window below.  Each pin's arrival is taken at the lane cell that it feeds.

# Arrival at the first leaf pin behind a lane's clock port
proc lane_pin_arrival {lane port} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets u_lane$lane/$port]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != 1} {
        error "check_clocks: u_lane$lane/$port feeds [llength $pins] cells, not one clock buffer"
    }
    arrival [lindex $pins 0]
}

if {$mode eq "shift"} {
    foreach lane $lanes {
        set lag [expr {[lane_pin_arrival $lane tx_clk] - [lane_pin_arrival $lane core_clk]}]
        verdict shift_lag_lane$lane [expr {$lag >= $shift_lag_early && $lag <= $shift_lag_late}] \
            [format "tx_clk pin %+.1f ps after core_clk pin (window %.0f to %.0f)" $lag $shift_lag_early $shift_lag_late]
    }
}

# ------------------------------------------------------------------------------
# Clock slew (every mode)
# ------------------------------------------------------------------------------
# The limit is the least set_max_transition -clock_path in the constraints of
# this mode at either level, or in CLOCKS_EXTRA_SDC.  The worst slew of every clock pin is reported
# even where no limit is set.

set constraints [list constraints/injector_$mode.sdc constraints/lane_$mode.sdc]
if {[info exists ::env(CLOCKS_EXTRA_SDC)] && $::env(CLOCKS_EXTRA_SDC) ne ""} {
    read_sdc $::env(CLOCKS_EXTRA_SDC)
    lappend constraints $::env(CLOCKS_EXTRA_SDC)
}

set limit ""
foreach sdc $constraints {
    foreach line [split [read [set file [open $sdc]]] \n][close $file] {
        if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path(\s|$)} $line]} {
            if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
                error "check_clocks: no value read from '$line' in $sdc"
            }
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
}

set worst {0.0 ""}
set over {}
set tree 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
        continue
    }
    incr tree
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
    }
    if {$limit ne "" && $slew > $limit} {
        lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
}
if {!$tree} {
    error "check_clocks: no clock tree pin found"
}
if {$limit eq ""} {
    puts [format "     %-24s %.1f ps at %s over %d pins (no clock-path limit in the constraints)" \
        clock_slew {*}$worst $tree]
} else {
    verdict clock_slew [expr {![llength $over]}] \
        [format "%.1f ps at %s over %d pins (limit %s) %s" {*}$worst $tree $limit [lrange $over 0 4]]
}

if {$failed} {
    puts "check_clocks: $failed checks failed"
    exit 1
}
puts "check_clocks: every check passed"
