# ==============================================================================
# flat_timing.tcl    Setup and hold across both levels, flat
# ==============================================================================
# One corner and one mode a session, on the flat design of flat_design.tcl.
# Worst and total negative slack are reported for every path group: one
# for each capture clock, and the groups of the set_max_delay bounds and of
# the asynchronous checks.

source [file dirname [info script]]/flat_design.tcl

set failed 0
set groups [list {*}[lmap clock [all_clocks] { get_name $clock }] "path delay" asynchronous]

puts "flat_timing: corner $corner, mode $mode, parasitics $parasitics"
puts [format "     %-8s %-14s %10s %12s %8s" check group worst_ps total_ps failing]

foreach {check delay} {setup max hold min} {
    foreach group $groups {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -path_group [list $group] \
                          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
            incr failing
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
            if {![llength $paths]} {
                puts [format "     %-8s %-14s %10s" $check [string map {" " _} $group] "no paths"]
                continue
            }
            set worst [get_property [lindex $paths 0] slack]
        }
        set status [expr {$worst < 0 ? "FAIL" : "PASS"}]
        puts [format "%s %-8s %-14s %10.1f %12.1f %8d" $status $check [string map {" " _} $group] $worst $total $failing]
        if {$worst < 0} {
            incr failed
            set name [string map {" " _} $group]
            report_checks -path_delay $delay -path_group [list $group] -group_path_count 5 -digits 1 \
                -fields {slew capacitance fanout} > $::env(TIMING_REPORTS)/${check}_${name}.rpt
        }
    }
}

# ------------------------------------------------------------------------------
# Registers clocked
# ------------------------------------------------------------------------------
# Both modes clock every register of both levels, the 16 memories included:
# core_clk, pclk and tx_clk0 to tx_clk7 pass the clock muxes in func, and
# scan_clk passes them in shift.  A register counts once, by instance name,
# and is clocked if its clock pin carries any clock of the mode.  The clocks
# of a pin follow case analysis and constants.  The search behind
# all_registers -clock follows neither, so it finds every tx_clk register
# under core_clk as well, through the deselected side of the transmit muxes.

# Registers set apart by rule (name, modes, instance patterns), each never
# counted as unclocked.  spare_cells: spare flops are placed for later metal
# fixes and are on no clock net until one is wired in.
set rules {
    spare_cells {func shift} {{^spare_} {^u_lane[0-9]+/spare_}}
}

foreach cell [all_registers -edge_triggered] {
    set register([get_full_name $cell]) 0
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [regsub {/[^/]+$} [get_full_name $pin] ""]
    if {![info exists register($name)]} {
        error "flat_timing: clock pin [get_full_name $pin] belongs to no listed register"
    }
    if {[llength [get_property $pin clocks]]} {
        set register($name) 1
    }
}

foreach level {top lane} {
    set clocked_count($level) 0
    set register_count($level) 0
    set unclocked($level) {}
    foreach {rule modes patterns} $rules {
        set apart($rule,$level) 0
    }
}
foreach name [lsort [array names register]] {
    set level [expr {[regexp {^u_lane[0-9]+/} $name] ? "lane" : "top"}]
    set taken ""
    foreach {rule modes patterns} $rules {
        foreach pattern $patterns {
            if {$mode in $modes && [regexp $pattern $name]} {
                set taken $rule
            }
        }
    }
    if {$taken ne ""} {
        incr apart($taken,$level)
        continue
    }
    incr register_count($level)
    if {$register($name)} {
        incr clocked_count($level)
    } else {
        lappend unclocked($level) $name
    }
}

puts [format "     %-8s %-10s %17s %10s" check level clocked/total unclocked]
foreach level {top lane} {
    set count [llength $unclocked($level)]
    set status [expr {$count || $register_count($level) == 0 ? "FAIL" : "PASS"}]
    puts [format "%s %-8s %-10s %17s %10d" $status clocked $level $clocked_count($level)/$register_count($level) $count]
}
foreach {rule modes patterns} $rules {
    puts [format "     %-8s %-10s %d top and %d lane registers set apart" rule $rule \
              $apart($rule,top) $apart($rule,lane)]
}
set missing [concat $unclocked(top) $unclocked(lane)]
foreach name [lrange $missing 0 9] {
    puts "     unclocked $name"
}
if {[llength $missing] > 10} {
    puts "     unclocked and [expr {[llength $missing] - 10}] more"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set empty [expr {$register_count(top) == 0 || $register_count(lane) == 0}]
if {$failed || [llength $missing] || $empty} {
    if {$failed} {
        puts "flat_timing: $failed groups with negative slack, worst paths in $::env(TIMING_REPORTS)"
    }
    if {$empty} {
        puts "flat_timing: a level holds no register"
    }
    if {[llength $missing]} {
        puts "flat_timing: [llength $missing] registers without a clock in mode $mode"
    }
    exit 1
}
puts "flat_timing: no negative slack, every register clocked"
