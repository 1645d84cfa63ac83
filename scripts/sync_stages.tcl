# ==============================================================================
# sync_stages.tcl    Synchronizer stages: distance, wire delay, resolution time
# ==============================================================================

source [file dirname [info script]]/flat_design.tcl

set failed 0

proc fail {message} {
    global failed
    puts "FAIL $message"
    incr failed
}

# ------------------------------------------------------------------------------
# Placed centres
# ------------------------------------------------------------------------------

set places_file $::env(SYNC_PLACES)
if {![file exists $places_file]} {
    error "sync_stages: $places_file does not exist"
}
set stream [open $places_file]
while {[gets $stream line] >= 0} {
    if {[llength [split $line \t]] != 4} {
        error "sync_stages: unparsed line in $places_file: $line"
    }
    lassign [split $line \t] level name x y
    set place($level,$name) [list $x $y]
}
close $stream

# ------------------------------------------------------------------------------
# Stage pairs
# ------------------------------------------------------------------------------
# sync_bit and reset_sync name their flops stage1_q and stage2_q.  A pair is
# keyed by its level, its lane copy and the synchronizer's path and bit.

foreach pin [all_registers -edge_triggered -clock_pins] {
    set clock_pin([regsub {/[^/]+$} [get_full_name $pin] ""]) $pin
}

set pattern {^(?:(u_lane[0-9]+)/)?(.*)stage([12])_q(\[[0-9]+\])?(\$.*)?$}
foreach name [lsort [array names clock_pin]] {
    if {![regexp $pattern $name -> lane prefix stage bit]} {
        continue
    }
    set level [expr {$lane eq "" ? "top" : "lane"}]
    set stages([list $level $lane [string trimright $prefix .] $bit],$stage) $name
}

set pairs {}
foreach key [lsort [array names stages]] {
    lassign [split $key ,] pair stage
    set other [expr {3 - $stage}]
    if {![info exists stages($pair,$other)]} {
        fail "unpaired [lindex $pair 0] $stages($key): no stage$other"
    } elseif {$stage == 1} {
        lappend pairs $pair
    }
}
foreach level {top lane} {
    set found($level) [llength [lsearch -all -index 0 $pairs $level]]
    if {$found($level) == 0} {
        fail "no synchronizer found in the $level"
    }
}

# ------------------------------------------------------------------------------
# One stage pair
# ------------------------------------------------------------------------------
# Delays come from the worst setup path from the first stage's clock pin to
# the second stage's data pin, derates included.  The wire delay is the sum
# over the nets of that path, and every such net must carry extracted
# parasitics.  Setup and uncertainty are read from the report of the path.

# The report runs in the scope of with_output_to_variable, so its command is
# built here in full.
proc wire_capacitance {net} {
    with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} {
        return 0
    }
    return $capacitance
}

proc measure {first second} {
    global clock_pin
    set launch  $clock_pin($first)
    set capture $clock_pin($second)
    set data    [get_pins -quiet $second/D]
    if {$data eq ""} {
        error "$second has no data pin D"
    }

    set clocks [concat [get_property $launch clocks] [get_property $capture clocks]]
    set names  [lsort -unique [lmap clock $clocks { get_name $clock }]]
    if {[llength $clocks] != 2 || [llength $names] != 1} {
        error "stages clocked by {$names}, not by one clock each"
    }
    set clock [lindex $clocks 0]

    # A path object dies at the next query of the timer, so its points are
    # copied out at once.
    set start [get_property $launch arrival_max_rise]
    if {![string is double -strict $start]} {
        error "no clock arrival at [get_full_name $launch]"
    }
    set path  [lindex [find_timing_paths -from $launch -to $data -path_delay max] 0]
    if {$path eq ""} {
        error "no timed path from $first to $second"
    }
    set slack  [get_property $path slack]
    set points {}
    foreach point [get_property $path points] {
        lappend points [get_property $point pin] [get_property $point arrival]
    }

    set clock_to_q ""
    set cell 0.0
    set wire 0.0
    set cells 0
    set previous ""
    foreach {pin arrival} $points {
        if {![string is double -strict $arrival]} {
            error "no arrival at [get_full_name $pin]"
        }
        set direction [get_property $pin direction]
        if {$previous eq ""} {
            set clock_to_q [expr {$arrival - $start}]
        } elseif {$direction eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
            set net [get_nets -of_objects $pin]
            if {[wire_capacitance $net] <= 0} {
                error "no parasitics on net [get_full_name $net]"
            }
        } else {
            set cell [expr {$cell + $arrival - $previous}]
            incr cells
        }
        set previous $arrival
    }
    if {$clock_to_q eq ""} {
        error "no data path points from $first"
    }

    with_output_to_variable report [list report_checks -from $launch -to $data -path_delay max \
                                        -format full_clock_expanded -digits 3]
    foreach {key label} {setup {library setup time} uncertainty {clock uncertainty}} {
        if {![regexp "(-?\[0-9.\]+) +-?\[0-9.\]+ +$label" $report -> value]} {
            error "no $label in the report of $first"
        }
        set figure($key) [expr {abs($value)}]
    }

    dict create clock [get_name $clock] period [get_property $clock period] clock_to_q $clock_to_q \
        cell $cell cells $cells wire $wire setup $figure(setup) uncertainty $figure(uncertainty) slack $slack
}

# ------------------------------------------------------------------------------
# Every pair
# ------------------------------------------------------------------------------
# A lane synchronizer appears once in each lane, so its row gives the worst
# copy.  Its distance is the lane's own, the same in every copy.

set rows {}
foreach pair $pairs {
    lassign $pair level lane synchronizer bit
    set first  $stages($pair,1)
    set second $stages($pair,2)
    if {[catch {measure $first $second} figures]} {
        fail "$level $first: $figures"
        continue
    }
    set local [list $level $synchronizer $bit]
    if {[info exists row($local)] && [dict get $row($local) slack] <= [dict get $figures slack]} {
        dict incr row($local) copies
        continue
    }
    set copies [expr {[info exists row($local)] ? [dict get $row($local) copies] + 1 : 1}]
    set row($local) [dict merge $figures [dict create first $first second $second lane $lane copies $copies]]
}

foreach local [lsort [array names row]] {
    lassign $local level synchronizer bit
    set figures $row($local)
    set ends {}
    foreach stage {first second} {
        regsub {^u_lane[0-9]+/} [dict get $figures $stage] "" name
        if {![info exists place($level,$name)]} {
            fail "$level $name has no placed position"
            break
        }
        lappend ends $place($level,$name)
    }
    if {[llength $ends] != 2} {
        continue
    }
    lassign $ends one two
    dict set figures distance [expr {abs([lindex $one 0] - [lindex $two 0]) + abs([lindex $one 1] - [lindex $two 1])}]
    set row($local) $figures
    lappend rows $local
}

foreach local $rows {
    if {[lindex $local 0] eq "lane" && [dict get $row($local) copies] != [llength $lanes]} {
        fail "lane [lindex $local 1][lindex $local 2] measured in [dict get $row($local) copies] of [llength $lanes] lanes"
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set table [open $::env(SYNC_TABLE) w]
puts $table [join {level synchronizer bit first second clock period_ps distance_um clock_to_q_ps
                   cell_ps cells wire_ps setup_ps uncertainty_ps slack_ps worst_lane} \t]

puts "sync_stages: corner $corner, mode $mode, parasitics $parasitics"
puts [format "     %-5s %-50s %-4s %-9s %8s %8s %8s %5s %8s %8s %8s" \
          level synchronizer bit clock um clk_q_ps cell_ps cells wire_ps setup_ps slack_ps]
foreach local [lsort -command {apply {{a b} {
    upvar row row
    expr {[dict get $row($a) slack] < [dict get $row($b) slack] ? -1 : 1}
}}} $rows] {
    lassign $local level synchronizer bit
    set figures $row($local)
    dict with figures {
        set status [expr {$slack < 0 ? "FAIL" : "PASS"}]
        puts [format "%s %-5s %-50s %-4s %-9s %8.1f %8.1f %8.1f %5d %8.1f %8.1f %8.1f" $status $level \
                  $synchronizer $bit $clock $distance $clock_to_q $cell $cells $wire $setup $slack]
        puts $table [join [list $level $synchronizer $bit $first $second $clock $period \
                               [format %.3f $distance] [format %.3f $clock_to_q] [format %.3f $cell] $cells \
                               [format %.3f $wire] [format %.3f $setup] [format %.3f $uncertainty] \
                               [format %.3f $slack] $lane] \t]
    }
    if {$status eq "FAIL"} {
        incr failed
    }
}
close $table

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failed || $parasitics ne "extracted"} {
    if {$parasitics ne "extracted"} {
        puts "FAIL parasitics $parasitics: wire delays need the extracted parasitics of both levels"
    }
    puts "sync_stages: $failed failures"
    exit 1
}
set measured(top)  [llength [lsearch -all -index 0 $rows top]]
set measured(lane) [llength [lsearch -all -index 0 $rows lane]]
puts "sync_stages: $measured(top) top and $measured(lane) lane synchronizers measured"
