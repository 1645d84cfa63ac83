# ==============================================================================
# check_cells.tcl    Threshold mix and hold buffer area of both levels
# ==============================================================================
# Reads CELLS_LANE_DEF and CELLS_TOP_DEF in turn.  Hold buffers are the
# buffers and delay cells whose instance name starts with HOLD_PREFIX.

set_thread_count $::env(THREADS)
source [file dirname [info script]]/kit_lef.tcl

set slvt_limit   35.0
set hold_limit   10.0
set lane_copies  8
set hold_prefix  $::env(HOLD_PREFIX)
set failed       0

proc verdict {name pass figure} {
    global failed
    puts [format "%s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
    if {!$pass} {
        incr failed
    }
}

# Cells with signal pins: taps, fill and decap cells are left out
proc count_level {def} {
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
    return [array get count]
}

array set lane [count_level $::env(CELLS_LANE_DEF)]
array set top  [count_level $::env(CELLS_TOP_DEF)]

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

if {$failed} {
    puts "check_cells: $failed checks failed"
    exit 1
}
puts "check_cells: every check passed"
