# ==============================================================================
# spares.tcl    Spare cell groups for metal-only changes
# ==============================================================================
# A group is the same mix at both levels.  Its cells stand side by side in
# a few rows around the group's centre, placed FIRM and dont_touch before
# global placement, so that no repair, resize or removal reaches them.  Every
# input is tied low by the group's own tie cell, every output is left open,
# and the flops have their clock pin on that tie, so they are on no clock
# net and in no scan chain.  Every cell and net is named spare_GROUP_*.

# One group: cell and count.  The kit has no two-input multiplexer, so an
# AO22 with one of the group's inverters on the select stands for it.
set spare_mix {
    INVx2    4
    BUFx2    2
    BUFx4    2
    NAND2x1  3
    NOR2x1   3
    AOI21x1  2
    OAI21x1  2
    AOI22x1  1
    OAI22x1  1
    AO22x1   2
    XOR2x1   2
    SDFHx1   2
    TIEHIx1  1
    TIELOx1  1
}
set spare_vt       R
set spare_row_span 8.0
set spare_keepout  2.0

# ------------------------------------------------------------------------------
# Free space by row
# ------------------------------------------------------------------------------
# Placed cells, macros (with a keep-out for their pins), placement blockages
# and fence regions all block a spare.

proc spare_obstacles {} {
    global spare_rows spare_taken spare_keepout
    set block [ord::get_db_block]
    set keepout [ord::microns_to_dbu $spare_keepout]

    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $keepout : 0}]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                           [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set spare_rows {}
    set spare_taken {}
    foreach row [$block getRows] {
        set area [$row getBBox]
        set y0 [$area yMin]
        set y1 [$area yMax]
        set intervals {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by0 < $y1 && $by1 > $y0} {
                lappend intervals [list $bx0 $bx1]
            }
        }
        lappend spare_rows [list $row $y0 [$area xMin] [$area xMax]]
        lappend spare_taken $intervals
    }
}

# First free x at or after x for a width w in row index r, or "" if none
# lies before limit
proc spare_fit {r x w limit} {
    global spare_taken
    set moved 1
    while {$moved} {
        set moved 0
        foreach interval [lindex $spare_taken $r] {
            lassign $interval x0 x1
            if {$x < $x1 && $x + $w > $x0} {
                set x $x1
                set moved 1
            }
        }
    }
    expr {$x + $w <= $limit ? $x : ""}
}

# ------------------------------------------------------------------------------
# One group
# ------------------------------------------------------------------------------

# name: group name; x, y: centre in microns.  Returns the cells made.
proc place_spare_group {name x y} {
    global spare_mix spare_vt spare_rows spare_taken spare_row_span
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set site  [[[lindex [lindex $spare_rows 0] 0] getSite] getWidth]

    # Cells and their tie
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_vt] spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {cell count} $spare_mix {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
        if {$master eq "NULL"} {
            error "spares: no master ${cell}_ASAP7_75t_$spare_vt"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${name}_[string tolower $cell]_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
    }

    # Rows nearest the centre first, each filled from the west end of the span
    set cx   [ord::microns_to_dbu $x]
    set cy   [ord::microns_to_dbu $y]
    set span [ord::microns_to_dbu $spare_row_span]
    set order {}
    for {set r 0} {$r < [llength $spare_rows]} {incr r} {
        lassign [lindex $spare_rows $r] row y0 x0 x1
        lappend order [list $r [expr {abs($y0 - $cy)}]]
    }
    set order [lmap item [lsort -integer -index 1 $order] { lindex $item 0 }]

    set pending $cells
    foreach r $order {
        if {![llength $pending]} {
            break
        }
        lassign [lindex $spare_rows $r] row y0 x0 x1
        set start [expr {max($x0, $x0 + ($cx - $span / 2 - $x0) / $site * $site)}]
        set limit [expr {min($x1, $start + $span)}]
        set cursor $start
        set left {}
        foreach inst $pending {
            set w [[$inst getMaster] getWidth]
            set fit [spare_fit $r $cursor $w $limit]
            if {$fit eq ""} {
                lappend left $inst
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $fit $y0
            $inst setPlacementStatus FIRM
            lset spare_taken $r [concat [lindex $spare_taken $r] [list [list $fit [expr {$fit + $w}]]]]
            set cursor [expr {$fit + $w}]
        }
        set pending $left
    }
    if {[llength $pending]} {
        error "spares: no room for [llength $pending] cells of group $name near ($x, $y)"
    }
    return $cells
}

# ------------------------------------------------------------------------------
# All groups
# ------------------------------------------------------------------------------

# groups: {name x y ...} in microns
proc place_spare_groups {groups} {
    spare_obstacles
    set count 0
    set area  0.0
    foreach {name x y} $groups {
        foreach inst [place_spare_group $name $x $y] {
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            incr count
        }
        puts [format "spares: group %-10s at (%7.2f, %7.2f) um" $name $x $y]
    }
    global_connect
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]
    puts [format "spares: %d groups, %d cells, %.2f um2" [expr {[llength $groups] / 3}] $count $area]
}

# Centre of the placed instances in a list, in microns
proc spare_centre {insts} {
    if {![llength $insts]} {
        error "spares: no instance to centre a group on"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
         [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
}
