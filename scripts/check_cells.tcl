# ==============================================================================
# check_cells.tcl    Threshold mix and hold buffer area of both levels
# ==============================================================================
# Reads CELLS_LANE_DEF and CELLS_TOP_DEF in turn.  Hold buffers are the
# buffers and delay cells whose instance name starts with HOLD_PREFIX.
# Spare cells (spare_*) are counted apart and left out of every other
# figure.  CELLS_TOP_SPARES_USED names the list of the top's spares that a
# metal-only change has put to use, which are then counted apart from the
# free ones.

set_thread_count $::env(THREADS)
source [file dirname [info script]]/kit_lef.tcl

set slvt_limit   35.0
set hold_limit   10.0
set lane_copies  8
set spare_share  {0.8 2.0}
set spare_reach  {lane 45.0 top 150.0}
set hold_prefix  $::env(HOLD_PREFIX)
set failed       0

proc verdict {name pass figure} {
    global failed
    puts [format "%s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
    if {!$pass} {
        incr failed
    }
}

# Cells with signal pins: taps, fill and decap cells are left out.  The
# spares named in in_use are counted apart and must exist as named.
proc count_level {def {in_use {}}} {
    global hold_prefix
    if {![file exists $def]} {
        error "check_cells: $def does not exist"
    }
    if {[ord::get_db_block] ne "NULL"} {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $def
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set count(cells) 0
    set count(slvt)  0
    set count(area)  0.0
    set count(hold)  0
    set count(hold_area) 0.0
    set count(hold_other) {}
    set count(spares) 0
    set count(spare_area) 0.0
    set count(used) 0
    set count(used_area) 0.0
    set count(use_faults) {}
    set groups {}
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        set box  [$inst getBBox]
        set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        if {[regexp {^spare_([a-z_]+\d+)_} [$inst getName] -> group]} {
            incr count(spares)
            set count(spare_area) [expr {$count(spare_area) + $area}]
            if {[dict exists $in_use [$inst getName]]} {
                incr count(used)
                set count(used_area) [expr {$count(used_area) + $area}]
            }
            dict lappend groups $group [list $x $y]
            continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers [list [$inst getName] $x $y]
        }
        incr count(cells)
        set count(area) [expr {$count(area) + $area}]
        incr count(slvt) [string match *_ASAP7_75t_SL [$master getName]]
        if {[string match ${hold_prefix}* [lindex [split [$inst getName] /] end]]} {
            incr count(hold)
            set count(hold_area) [expr {$count(hold_area) + $area}]
            if {![regexp {^(BUF|HB)} [$master getName]]} {
                lappend count(hold_other) "[$inst getName] ([$master getName])"
            }
        }
    }
    if {$count(cells) == 0} {
        error "check_cells: $def holds no standard cells"
    }

    dict for {cell entry} $in_use {
        set inst [[ord::get_db_block] findInst $cell]
        if {$inst eq "NULL"} {
            lappend count(use_faults) "$cell does not exist"
        } elseif {[[$inst getMaster] getName] ne [lindex $entry 1]} {
            lappend count(use_faults) "$cell is [[$inst getMaster] getName], listed as [lindex $entry 1]"
        }
    }

    # Farthest register from its nearest spare group, Manhattan, to the
    # group's centre
    set centres {}
    dict for {group points} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set count(groups) [llength $centres]
    set count(reach) -1.0
    set count(reach_from) ""
    if {[llength $centres]} {
        foreach register $registers {
            lassign $register name x y
            set nearest ""
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $count(reach)} {
                set count(reach) $nearest
                set count(reach_from) $name
            }
        }
    }
    set count(registers) [llength $registers]
    return [array get count]
}

set in_use {}
set use_faults {}
set use_list [expr {[info exists ::env(CELLS_TOP_SPARES_USED)] ? $::env(CELLS_TOP_SPARES_USED) : ""}]
if {$use_list ne ""} {
    source [file dirname [info script]]/spares_used.tcl
    lassign [read_spares_used $use_list] in_use use_faults
}

array set lane [count_level $::env(CELLS_LANE_DEF)]
array set top  [count_level $::env(CELLS_TOP_DEF) $in_use]
lappend use_faults {*}$top(use_faults)

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

foreach level {lane top} {
    upvar 0 $level figures
    set share [expr {100.0 * $figures(slvt) / $figures(cells)}]
    verdict "slvt_$level" [expr {$share <= $slvt_limit}] \
        [format "%.1f%% of %d cells (limit %.0f%%)" $share $figures(cells) $slvt_limit]
}

set cells [expr {$lane_copies * $lane(cells) + $top(cells)}]
set slvt  [expr {$lane_copies * $lane(slvt) + $top(slvt)}]
set share [expr {100.0 * $slvt / $cells}]
verdict slvt_design [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of %d cells, lane counted %d times (limit %.0f%%)" $share $cells $lane_copies $slvt_limit]

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

foreach level {lane top} {
    upvar 0 $level figures
    set share [expr {100.0 * $figures(hold_area) / $figures(area)}]
    verdict "hold_buffers_$level" [expr {$share < $hold_limit}] \
        [format "%.2f%% of %.1f um2, %d cells named %s* (limit under %.0f%%)" \
            $share $figures(area) $figures(hold) $hold_prefix $hold_limit]
    if {[llength $figures(hold_other)]} {
        puts "     named $hold_prefix* but not a buffer or delay cell: [lrange $figures(hold_other) 0 4]"
    }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Share of each level's standard-cell area, spares included, and the reach
# of the groups: the farthest register from its nearest group.

foreach level {lane top} {
    upvar 0 $level figures
    lassign $spare_share low high
    set total [expr {$figures(area) + $figures(spare_area)}]
    set share [expr {100.0 * $figures(spare_area) / $total}]
    verdict "spare_share_$level" [expr {$figures(groups) > 0 && $share >= $low && $share <= $high}] \
        [format "%.2f%%: %d spare cells in %d groups, %.1f um2 of %.1f um2 (band %.1f to %.1f%%)" \
            $share $figures(spares) $figures(groups) $figures(spare_area) $total $low $high]
    set limit [dict get $spare_reach $level]
    verdict "spare_reach_$level" [expr {$figures(groups) > 0 && $figures(reach) <= $limit}] \
        [format "%.1f um from %s to its nearest group, over %d registers (limit %.0f um)" \
            $figures(reach) $figures(reach_from) $figures(registers) $limit]
}

# Spares in use at the top, apart from the free ones
if {$use_list ne ""} {
    set figure [format "%d used, %.2f um2; %d free, %.2f um2" $top(used) $top(used_area) \
        [expr {$top(spares) - $top(used)}] [expr {$top(spare_area) - $top(used_area)}]]
    if {[llength $use_faults]} {
        append figure "; [llength $use_faults] faults: [lrange $use_faults 0 4]"
    }
    verdict spares_used_top [expr {[llength $use_faults] == 0}] $figure
}

puts [format "     function cells: lane %d (%.1f um2), top %d (%.1f um2); spare cells: lane %d, top %d" \
    $lane(cells) $lane(area) $top(cells) $top(area) $lane(spares) $top(spares)]
if {$use_list ne ""} {
    puts [format "     spare cells of the top, used/free: %d/%d" $top(used) [expr {$top(spares) - $top(used)}]]
}

if {$failed} {
    puts "check_cells: $failed checks failed"
    exit 1
}
puts "check_cells: every check passed"
