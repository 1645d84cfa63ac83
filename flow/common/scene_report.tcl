# ==============================================================================
# scene_report.tcl    Slack and clock figures of every scene
# ==============================================================================

proc worst_and_total {scene delay} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    list $worst $total
}

# Setup and hold of each scene into scenes.txt, then the clock latency and
# skew of each scene, and the worst hold paths of the fast corner
proc report_scenes {folder} {
    file mkdir $folder
    set summary [open $folder/scenes.txt w]
    puts $summary [format "%-10s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [lmap one [get_scenes *] { get_name $one }] {
        lassign [worst_and_total $scene max] setup setup_total
        lassign [worst_and_total $scene min] hold hold_total
        puts $summary [format "%-10s %10.1f %10.1f %10.1f %10.1f" $scene $setup $setup_total $hold $hold_total]
    }
    close $summary
    puts [read [set file [open $folder/scenes.txt]]][close $file]

    set clocks [open $folder/clocks.rpt w]
    close $clocks
    foreach scene [lmap one [get_scenes *] { get_name $one }] {
        report_clock_latency -scenes $scene -digits 1 >> $folder/clocks.rpt
        report_clock_skew    -scenes $scene -digits 1 >> $folder/clocks.rpt
    }
    foreach scene [lmap one [get_scenes FF*] { get_name $one }] {
        report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $folder/hold_$scene.rpt
    }
}
