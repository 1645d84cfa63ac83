# ==============================================================================
# report.tcl    Timing and area figures of a stage
# ==============================================================================

# Worst and total negative setup slack of each path group, the exceptions'
# groups included, then the worst paths of the clocks in full.
proc report_stage {folder clocks} {
    file mkdir $folder
    estimate_parasitics -placement

    set summary [open $folder/summary.txt w]
    foreach group [list {*}$clocks "path delay" asynchronous] {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
            set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
        puts $summary [format "%-14s wns %10s  tns %12.1f" [string map {" " _} $group] $worst $total]
    }

    # Cells without taps and endcaps; utilization counts the taps too
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {![string match CORE* $type]} {
            continue
        }
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
        if {$type ni {CORE_WELLTAP CORE_ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    puts $summary [format "cells          %d" $cells]
    puts $summary [format "cell_area_um2  %.1f" $area]
    puts $summary [format "core_area_um2  %.1f" $core_area]
    puts $summary [format "utilization    %.1f%%" [expr {100.0 * $area / $core_area}]]

    # Threshold mix and clock gates
    set slvt 0
    set gates 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        incr slvt  [string match *_ASAP7_75t_SL $name]
        incr gates [string match ICG* $name]
    }
    puts $summary [format "slvt           %.1f%%" [expr {100.0 * $slvt / $cells}]]
    puts $summary [format "clock_gates    %d" $gates]
    close $summary
    puts [read [set file [open $folder/summary.txt]]][close $file]

    foreach clock $clocks {
        report_checks -path_delay max -path_group $clock -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $folder/setup_$clock.rpt
    }
    report_checks -path_delay max -path_group [list "path delay"] -group_path_count 10 -digits 1 > $folder/crossings.rpt
    report_checks -path_delay max -path_group asynchronous -group_path_count 10 -digits 1 > $folder/asynchronous.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
    report_design_area
}
