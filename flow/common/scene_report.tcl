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

# Worst slew check of a scene, its slew and pin
proc worst_slew {scene} {
    with_output_to_variable text [list report_check_types -max_slew -scenes $scene -digits 1]
    if {[regexp {\-\n(\S+)\s+\S+\s+(\S+)\s+\S+ \(} $text -> pin slew]} {
        return [list $slew $pin]
    }
    return {0.0 none}
}

# Setup, hold and the worst slew of each scene into scenes.txt, then the
# clock latency and skew of each scene, and the worst hold paths of the fast
# corner
proc report_scenes {folder} {
    file mkdir $folder
    set scenes [lmap one [get_scenes *] { get_name $one }]
    set rows {}
    foreach scene $scenes {
        lappend rows $scene {*}[worst_and_total $scene max] {*}[worst_and_total $scene min]
    }

    # The layout tool gives a net that set_case_analysis holds no driver slew,
    # where sign-off's timer computes one: the lane's scan enable tree read
    # 43 ps against 306 ps at SS.  The held inputs of every mode are freed
    # while the slews are read, and held again after.
    set modes [lmap one [get_modes *] { get_name $one }]
    set held {}
    foreach mode $modes {
        set_mode $mode
        foreach port [all_inputs] {
            set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
            if {$value in {0 1}} {
                lappend held $mode $port $value
            }
        }
    }
    foreach {mode port value} $held {
        set_mode $mode
        unset_case_analysis $port
    }
    set slews {}
    foreach scene $scenes {
        dict set slews $scene [worst_slew $scene]
    }
    foreach {mode port value} $held {
        set_mode $mode
        set_case_analysis $value $port
    }
    set_mode [lindex $modes 0]

    set summary [open $folder/scenes.txt w]
    puts $summary [format "%-10s %10s %10s %10s %10s %10s  %s" scene setup_wns setup_tns hold_wns hold_tns max_slew pin]
    foreach {scene setup setup_total hold hold_total} $rows {
        lassign [dict get $slews $scene] slew pin
        puts $summary [format "%-10s %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $scene $setup $setup_total $hold $hold_total $slew $pin]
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
