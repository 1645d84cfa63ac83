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

# A constraint that reaches nothing would pass every check above
set registers [llength [all_registers -edge_triggered]]
set clocked 0
foreach clock [all_clocks] {
    incr clocked [llength [all_registers -edge_triggered -clock $clock]]
}
if {$clocked == 0} {
    error "flat_timing: no register is clocked in mode $mode"
}
puts [format "     %d of %d edge-triggered registers clocked" $clocked $registers]

if {$failed} {
    puts "flat_timing: $failed groups with negative slack, worst paths in $::env(TIMING_REPORTS)"
    exit 1
}
puts "flat_timing: no negative slack"
