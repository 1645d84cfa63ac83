# ==============================================================================
# check_floorplan.tcl    Placed layout against the floorplan and scan targets
# ==============================================================================
# Reads CHECK_DEF with the constraints CHECK_SDC and the targets of
# CHECK_TARGETS, prints a line for each check and exits 1 if any fails.
# CHECK_VIEWS names a script that reads views beyond the kit's, for a level
# with macros.  CHECK_SPARES_USED names the list of spare cells that a
# metal-only change has put to use.

if {[info exists ::env(CHECK_VIEWS)]} {
    source $::env(CHECK_VIEWS)
} else {
    source flow/common/kit.tcl
}
source $::env(CHECK_TARGETS)

read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name faults {figure ""}} {
    global failed
    if {[llength $faults] == 0} {
        puts [format "PASS %-16s %s" $name $figure]
    } else {
        puts [format "FAIL %-16s %s %d faults: %s" $name $figure [llength $faults] [lrange $faults 0 4]]
        incr failed
    }
}

proc level {layer_name} {
    [[[ord::get_db] getTech] findLayer $layer_name] getRoutingLevel
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Metal of a routed net as {layer xMin yMin xMax yMax}, via enclosures
# included.  The path iterator hands out one shape object that each step
# overwrites, so every shape is read as it comes.
proc wire_metal {wire} {
    set found {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            if {![$shape isVia]} {
                lappend found [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set box [$via getBBox]
            set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
            set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
            foreach part [$via getBoxes] {
                if {[[$part getTechLayer] getType] eq "ROUTING"} {
                    lappend found [list [$part getTechLayer] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                                       [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
                }
            }
        }
    }
    return $found
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Masters named by utilization_free_of are taken out of the core area and
# counted nowhere; the top's own cells are then reported alone as well.
set free_of [expr {[info exists target(utilization_free_of)] ? $target(utilization_free_of) : {}}]
set area  0.0
set own   0.0
set taken 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] in $free_of} {
        set taken [expr {$taken + $size}]
    } elseif {[$master isBlock]} {
        set area [expr {$area + $size}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
        set area [expr {$area + $size}]
        set own  [expr {$own + $size}]
    }
}
set free [expr {[$core dx] * double([$core dy]) - $taken}]
set used [expr {100.0 * $area / $free}]
set faults {}
if {abs($used - $target(utilization)) > $target(utilization_band)} {
    lappend faults "[format %.1f $used]% against $target(utilization)% +/- $target(utilization_band)"
}
verdict utilization $faults [format "%.1f%%" $used]
if {[llength $free_of]} {
    puts [format "     %-16s %.1f%% of the core free of {%s}" own_cells [expr {100.0 * $own / $free}] $free_of]
}

# ------------------------------------------------------------------------------
# Channels between blocks
# ------------------------------------------------------------------------------
# The blocks whose names match the regular expression channel_blocks stand
# in one row in the order of their index, west to east, with channels of at
# most channel_max between them.

if {[info exists target(channel_blocks)]} {
    set row {}
    foreach inst [$block getInsts] {
        if {[regexp $target(channel_blocks) [$inst getName]]} {
            regexp {(\d+)$} [$inst getName] -> index
            lappend row [list $index $inst]
        }
    }
    set row      [lmap pair [lsort -integer -index 0 $row] { lindex $pair 1 }]
    set widths   {}
    set faults   {}
    for {set index 1} {$index < [llength $row]} {incr index} {
        set west [[lindex $row [expr {$index - 1}]] getBBox]
        set east [[lindex $row $index] getBBox]
        set gap  [expr {double([$east xMin] - [$west xMax]) / $micron}]
        lappend widths [format %.2f $gap]
        if {$gap < 0 || $gap > $target(channel_max) || [$east yMin] != [$west yMin]} {
            lappend faults "[[lindex $row [expr {$index - 1}]] getName] to [[lindex $row $index] getName] [format %.2f $gap] um"
        }
    }
    if {[llength $row] < 2} {
        lappend faults "[llength $row] blocks match $target(channel_blocks)"
    }
    verdict channels $faults "{$widths} um, at most $target(channel_max)"
}

# ------------------------------------------------------------------------------
# Pin sides and keep-outs
# ------------------------------------------------------------------------------

set keepout [expr {round($target(corner_keepout) * $micron)}]
set edges {}
foreach edge {north south west east} {
    if {[info exists target($edge)]} {
        lappend edges $edge
    }
}
set sides {}
set corners {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge none
    foreach one $edges {
        if {[matches_any $name $target($one)]} {
            set edge $one
            break
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend sides "$name unplaced"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set at [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                          [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "other"}]
            if {$at ne $edge} {
                lappend sides "$name on $at, planned $edge"
            }
            if {$at in {north south}} {
                set near [expr {[$box xMin] < [$die xMin] + $keepout || [$box xMax] > [$die xMax] - $keepout}]
            } else {
                set near [expr {[$box yMin] < [$die yMin] + $keepout || [$box yMax] > [$die yMax] - $keepout}]
            }
            if {$near} {
                lappend corners $name
            }
            if {[level [[$box getTechLayer] getName]] > [level $target(top_layer)]} {
                lappend layers "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict pin_sides $sides
verdict corner_keepout $corners

# Clock entry on the memory array's centre line, other pins clear of it
if {[info exists target(clock_entry)]} {
    lassign $target(clock_entry) port memory tolerance clear
    set array_x0 {}
    set array_x1 {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $memory} {
            lappend array_x0 [[$inst getBBox] xMin]
            lappend array_x1 [[$inst getBBox] xMax]
        }
    }
    if {![llength $array_x0]} {
        error "check_floorplan: no instance of $memory for the clock entry"
    }
    set centre [expr {([tcl::mathfunc::min {*}$array_x0] + [tcl::mathfunc::max {*}$array_x1]) / 2.0 / $micron}]
    set box    [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set entry  [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set faults {}
    if {[$box yMax] != [$die yMax] || abs($entry - $centre) > $tolerance} {
        lappend faults [format "%s at x %.3f um, array centre %.3f um" $port $entry $centre]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $port || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set other [$bpin getBBox]
            set x [expr {([$other xMin] + [$other xMax]) / 2.0 / $micron}]
            if {[$other yMax] == [$die yMax] && abs($x - $entry) < $clear} {
                lappend faults [format "%s %.3f um from %s" [$bterm getName] [expr {abs($x - $entry)}] $port]
            }
        }
    }
    verdict clock_entry $faults [format "%s at x %.3f um on the north edge, array centre %.3f um" $port $entry $centre]
}

# Pins off the supply straps, by the layer's spacing
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend straps [$box getTechLayer] $box
            }
        }
    }
}
set touching {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach pin [$bpin getBoxes] {
            set layer   [$pin getTechLayer]
            set spacing [$layer getSpacing]
            if {![dict exists $straps $layer]} {
                continue
            }
            foreach strap [dict get $straps $layer] {
                if {[$pin xMin] < [$strap xMax] + $spacing && [$pin xMax] > [$strap xMin] - $spacing
                    && [$pin yMin] < [$strap yMax] + $spacing && [$pin yMax] > [$strap yMin] - $spacing} {
                    lappend touching [$bterm getName]
                }
            }
        }
    }
}
verdict pins_off_straps $touching

set outside_core {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside_core [$inst getName]
    }
}
verdict cells_in_core $outside_core

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach metal [wire_metal $wire] {
            if {[level [[lindex $metal 0] getName]] > [level $target(top_layer)]} {
                lappend layers "[$net getName] on [[lindex $metal 0] getName]"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [level [[$box getTechLayer] getName]] > [level $target(top_layer)]} {
                lappend layers "[$net getName] on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
set supply {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set pin_layers [lsort -unique [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] { [$box getTechLayer] getName }]]
    if {$pin_layers ne [list $target(supply_layer)]} {
        lappend supply "[$bterm getName] on {$pin_layers}"
    }
}
verdict layers $layers "top $target(top_layer)"
verdict supply_pins $supply "on $target(supply_layer)"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macro orientation: {instance_glob {orientations} ...}, first match binds
if {[info exists target(macro_orient)]} {
    set turned {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set allowed {}
        foreach {pattern orients} $target(macro_orient) {
            if {[string match $pattern [$inst getName]]} {
                set allowed $orients
                break
            }
        }
        if {[$inst getOrient] ni $allowed} {
            lappend turned "[$inst getName] [$inst getOrient]"
        }
    }
    verdict macro_orient $turned
}

# Pins facing channels: {master pin} faces every such macro's signal pins
# into a channel of at most facing_gap um towards a macro of the same kind
# whose pins face back, with the named pin on the half nearer the middle of
# the array, where the channel between the rows runs.
if {[info exists target(facing)]} {
    lassign $target(facing) facing_master facing_pin
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $facing_master} {
            lappend macros $inst
        }
    }
    set side_of {}
    set middle 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set pins_x {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lassign [$iterm getAvgXY] found x y
                lappend pins_x $x
            }
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set west   [llength [lmap x $pins_x { expr {$x < $centre ? 1 : [continue]} }]]
        dict set side_of [$inst getName] [expr {$west == [llength $pins_x] ? "west" : $west == 0 ? "east" : "both"}]
        set middle [expr {$middle + ([$box yMin] + [$box yMax]) / 2.0 / [llength $macros]}]
    }
    set facing {}
    set gap_max [expr {round($target(facing_gap) * $micron)}]
    foreach inst $macros {
        set name [$inst getName]
        set side [dict get $side_of $name]
        set box  [$inst getBBox]
        set partner ""
        foreach other $macros {
            set near [$other getBBox]
            if {$other eq $inst || [$near yMin] != [$box yMin]} {
                continue
            }
            set gap [expr {$side eq "east" ? [$near xMin] - [$box xMax] : [$box xMin] - [$near xMax]}]
            if {$gap >= 0 && $gap <= $gap_max} {
                set partner $other
            }
        }
        set back [expr {$side eq "east" ? "west" : "east"}]
        if {$side eq "both"} {
            lappend facing "$name has pins on both sides"
        } elseif {$partner eq "" || [dict get $side_of [$partner getName]] ne $back} {
            lappend facing "$name faces $side into no channel with pins facing back"
        }
        lassign [[$inst findITerm $facing_pin] getAvgXY] found x y
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {($y - $centre) * ($middle - $centre) < 0} {
            lappend facing "$name $facing_pin away from the middle"
        }
    }
    if {[llength $macros] == 0} {
        lappend facing "no $facing_master"
    }
    verdict macro_facing $facing "[llength $macros] $facing_master"
}

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------
# {layer offset pitch}: tracks at offset plus a whole number of pitches from
# the die's origin, across the layer's direction, carry no wire, via
# enclosure, strap or pin of any net.  Supply vias are placed by their
# origin, wire vias by their centre.

proc metal_boxes {box layer} {
    set found {}
    if {![$box isVia]} {
        if {[$box getTechLayer] eq $layer} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        return $found
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    lassign [$box getViaXY] x y
    foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $layer} {
            lappend found [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                               [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
    }
    return $found
}

if {[info exists target(reserved_tracks)]} {
    lassign $target(reserved_tracks) layer_name offset pitch
    set layer    [$tech findLayer $layer_name]
    set half     [expr {[$layer getWidth] / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set offset   [expr {round($offset * $micron)}]
    set pitch    [expr {round($pitch * $micron)}]
    set blocked {}
    foreach net [$block getNets] {
        set metals {}
        set boxes  {}
        foreach swire [$net getSWires] {
            lappend boxes {*}[$swire getWires]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
        }
        foreach box $boxes {
            lappend metals {*}[metal_boxes $box $layer]
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach metal [wire_metal $wire] {
                if {[lindex $metal 0] eq $layer} {
                    lappend metals [lrange $metal 1 end]
                }
            }
        }
        foreach metal $metals {
            lassign $metal x0 y0 x1 y1
            set low   [expr {$vertical ? $x0 : $y0}]
            set high  [expr {$vertical ? $x1 : $y1}]
            set track [expr {$offset + int(ceil(double($low - $half - $offset) / $pitch)) * $pitch}]
            if {$track - $half < $high} {
                lappend blocked "[$net getName] at [format %.3f [expr {double($track) / $micron}]]"
                break
            }
        }
    }
    verdict reserved_tracks [lsort -unique $blocked] "$layer_name every [format %.3f [expr {double($pitch) / $micron}]] um"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Walked from each scan input through buffers to the next SI pin, flop by
# flop, to the scan output.

proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match HB* $name]}
}

# SI pins and output ports reached from a net through buffers
proc reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend found {*}[reached [$out getNet]]
                    }
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

set chained {}
set chain_faults {}
foreach chain $target(chains) {
    lassign $chain clock scan_in scan_out
    set order_of($scan_in) {}
    set net    [[$block findBTerm $scan_in] getNet]
    set length 0
    set last   ""
    while 1 {
        set next [reached $net]
        if {[llength $next] != 1} {
            lappend chain_faults "$scan_in: [llength $next] successors after [expr {$last eq {} ? $scan_in : [$last getName]}]"
            break
        }
        set next [lindex $next 0]
        if {[string match *dbBTerm* $next]} {
            if {[$next getName] ne $scan_out} {
                lappend chain_faults "$scan_in ends at [$next getName]"
            }
            break
        }
        if {[dict exists $chained [$next getName]]} {
            lappend chain_faults "$scan_in passes [$next getName] twice"
            break
        }
        dict set chained [$next getName] $scan_in
        lappend order_of($scan_in) [$next getName]
        set clocks [lmap one [get_property [get_pins [$next getName]/CLK] clocks] { get_name $one }]
        if {$clocks ne [list $clock]} {
            lappend chain_faults "[$next getName] of $scan_in on {$clocks}"
        }
        set last $next
        set net [[$next findITerm QN] getNet]
        incr length
    }
    if {$last ne "" && [string match $target(first_stage) [$last getName]]} {
        lappend chain_faults "$scan_in ends on the first stage [$last getName]"
    }
    puts [format "     %-16s %s %d flops on %s" chain $scan_in $length $clock]
}
verdict chains $chain_faults

# Chain tail: {scan_in pattern after} puts every flop that matches last in
# that chain, followed by exactly `after` other flops
if {[info exists target(chain_tail)]} {
    lassign $target(chain_tail) scan_in pattern after
    set after [expr {$after eq "" ? 0 : $after}]
    set tail_faults {}
    set order $order_of($scan_in)
    set first [lsearch -glob $order $pattern]
    if {$first < 0} {
        lappend tail_faults "no flop of $pattern in $scan_in"
    } else {
        foreach name [lrange $order end-[expr {$after - 1}] end] {
            if {$after > 0 && [string match $pattern $name]} {
                lappend tail_faults "$name among the last $after flops of $scan_in"
            }
        }
        foreach name [lrange $order $first end-$after] {
            if {![string match $pattern $name]} {
                lappend tail_faults "$name after the tail of $scan_in"
            }
        }
    }
    set tail [llength [lsearch -all -glob $order $pattern]]
    dict for {name chain} $chained {
        if {[string match $pattern $name] && $chain ne $scan_in} {
            lappend tail_faults "$name in $chain"
        }
    }
    verdict chain_tail $tail_faults "$tail flops of $pattern, then $after, end $scan_in"
}

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
        || [string match spare_* [$inst getName]]} {
        continue
    }
    set asynchronous [expr {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"}]
    if {![dict exists $chained [$inst getName]] && !$asynchronous} {
        lappend left [$inst getName]
    }
}
verdict unchained $left "[dict size $chained] flops in chains"

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# Groups are counted by region from their names (spare_REGION<n>_*).  Each
# must hold the whole mix of the flow's spare script, placed FIXED, with
# every input on its own tie and every output open, and must lie in its
# region: a band between the top's macros, or near the registers of a unit.
# A spare in the list of CHECK_SPARES_USED must instead have every input
# driven and every output loaded, and still counts toward its group's mix.

proc drivers {net} {
    set found 0
    foreach iterm [$net getITerms] {
        incr found [expr {[$iterm getIoType] in {OUTPUT INOUT}}]
    }
    foreach bterm [$net getBTerms] {
        incr found [expr {[$bterm getIoType] in {INPUT INOUT}}]
    }
    return $found
}

proc loads {net} {
    set found 0
    foreach iterm [$net getITerms] {
        incr found [expr {[$iterm getIoType] in {INPUT INOUT}}]
    }
    foreach bterm [$net getBTerms] {
        incr found [expr {[$bterm getIoType] in {OUTPUT INOUT}}]
    }
    return $found
}

# Faults of a spare in use: an input floating or on an undriven net, every
# input on a tie (unless the list names it a constant, HIGH, whose input
# stays tied low), an output open, on a tie net or on a net with a second
# driver
proc used_spare_faults {inst {function ""}} {
    set faults {}
    set inputs 0
    set tied 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin "[$inst getName]/[$mterm getName]"
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {$net eq "NULL"} {
                lappend faults "$pin floating"
            } elseif {[drivers $net] == 0} {
                lappend faults "$pin on [$net getName], which nothing drives"
            } elseif {[regexp {^spare_.*_low$} [$net getName]]} {
                incr tied
            }
        } elseif {$net eq "NULL" || [loads $net] == 0} {
            lappend faults "$pin open on a spare in use"
        } elseif {[regexp {^spare_.*_low$} [$net getName]]} {
            lappend faults "$pin drives the tie net [$net getName]"
        } elseif {[drivers $net] > 1} {
            lappend faults "$pin drives [$net getName] with [drivers $net] drivers"
        }
    }
    if {$function eq "HIGH"} {
        if {$tied != $inputs} {
            lappend faults "[$inst getName] holds inputs high but its input is not on its tie net"
        }
    } elseif {$inputs > 0 && $tied == $inputs} {
        lappend faults "[$inst getName] has every input on a tie net"
    }
    return $faults
}

if {[info exists target(spare_groups)]} {
    source flow/common/spares.tcl

    set in_use {}
    set use_faults {}
    set use_list [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
    if {$use_list ne ""} {
        source [file dirname [info script]]/spares_used.tcl
        lassign [read_spares_used $use_list] in_use use_faults
    }

    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([a-z_]+?)(\d+)_} [$inst getName] -> region index]} {
            dict lappend groups $region$index $inst
        }
    }

    # Count by region
    set count_faults {}
    set counts {}
    dict for {region expected} $target(spare_groups) {
        set found [llength [lsearch -all -regexp [dict keys $groups] "^${region}\\d+$"]]
        lappend counts "$region $found"
        if {$found != $expected} {
            lappend count_faults "$region holds $found groups, $expected expected"
        }
    }
    foreach name [dict keys $groups] {
        regexp {^([a-z_]+?)\d+$} $name -> region
        if {![dict exists $target(spare_groups) $region]} {
            lappend count_faults "$name is in no region"
        }
    }
    verdict spare_groups $count_faults "[dict size $groups] groups: [join $counts {, }]"

    # Whole mix, fixed, tied and open
    set mix {TIELOx1 1}
    foreach {cell count} $spare_mix {
        dict incr mix $cell $count
    }
    set cell_faults {}
    set use_count {}
    dict for {name insts} $groups {
        regexp {^([a-z_]+?)\d+$} $name -> region
        set held {}
        foreach inst $insts {
            set master [$inst getMaster]
            regexp {^(.*)_ASAP7_75t_} [$master getName] -> cell
            dict incr held $cell
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend cell_faults "[$inst getName] [$inst getPlacementStatus]"
            }
            if {[dict exists $in_use [$inst getName]]} {
                lappend use_faults {*}[used_spare_faults $inst [lindex [dict get $in_use [$inst getName]] 2]]
                dict incr use_count "$region used"
                continue
            }
            dict incr use_count "$region free"
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set net [$iterm getNet]
                if {[$mterm getIoType] eq "INPUT"} {
                    if {$net eq "NULL" || [$net getName] ne "spare_${name}_low"} {
                        lappend cell_faults "[$inst getName]/[$mterm getName] not on spare_${name}_low"
                    }
                } elseif {$net ne "NULL" && [$net getName] ne "spare_${name}_low"} {
                    lappend cell_faults "[$inst getName]/[$mterm getName] drives [$net getName]"
                }
            }
        }
        foreach cell [lsort -unique [concat [dict keys $mix] [dict keys $held]]] {
            set want [expr {[dict exists $mix $cell] ? [dict get $mix $cell] : 0}]
            set have [expr {[dict exists $held $cell] ? [dict get $held $cell] : 0}]
            if {$want != $have} {
                lappend cell_faults "$name holds $have $cell, $want expected"
            }
        }
    }
    verdict spare_cells $cell_faults "[llength [concat {*}[dict values $groups]]] cells"

    # Spares in use: each listed cell is a spare of its group and master
    if {$use_list ne ""} {
        dict for {cell entry} $in_use {
            lassign $entry group master_name
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                lappend use_faults "$cell does not exist"
            } elseif {![dict exists $groups $group] || $inst ni [dict get $groups $group]} {
                lappend use_faults "$cell is not a spare of $group"
            } elseif {[[$inst getMaster] getName] ne $master_name} {
                lappend use_faults "$cell is [[$inst getMaster] getName], listed as $master_name"
            }
        }
        set used_total 0
        set free_total 0
        set by_region {}
        foreach region [dict keys $target(spare_groups)] {
            set region_used [expr {[dict exists $use_count "$region used"] ? [dict get $use_count "$region used"] : 0}]
            set region_free [expr {[dict exists $use_count "$region free"] ? [dict get $use_count "$region free"] : 0}]
            incr used_total $region_used
            incr free_total $region_free
            lappend by_region "$region $region_used/$region_free"
        }
        verdict spares_used $use_faults \
            "$used_total used and $free_total free, used/free by region: [join $by_region {, }]"
    }

    # Region of each group
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend macro_boxes [[$inst getMaster] getName] [$inst getBBox]
        }
    }
    proc band {macro_boxes master edge} {
        lmap box [dict get $macro_boxes $master] { $box $edge }
    }
    set region_faults {}
    dict for {name insts} $groups {
        regexp {^([a-z_]+?)\d+$} $name -> region
        if {![dict exists $target(spare_area) $region]} {
            continue
        }
        set xs [lmap inst $insts { expr {[[$inst getBBox] xMin] / double($micron)} }]
        set ys [lmap inst $insts { expr {[[$inst getBBox] yMin] / double($micron)} }]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set area [dict get $target(spare_area) $region]
        switch [lindex $area 0] {
            between_rows {
                set edges [lsort -integer -unique [concat [band $macro_boxes [lindex $area 1] yMin] \
                                                          [band $macro_boxes [lindex $area 1] yMax]]]
                set inside [expr {$y * $micron > [lindex $edges 1] && $y * $micron < [lindex $edges 2]}]
            }
            between {
                set low  [tcl::mathfunc::max {*}[band $macro_boxes [lindex $area 1] yMax]]
                set high [tcl::mathfunc::min {*}[band $macro_boxes [lindex $area 2] yMin]]
                set inside [expr {$y * $micron > $low && $y * $micron < $high}]
            }
            above {
                set inside [expr {$y * $micron > [tcl::mathfunc::max {*}[band $macro_boxes [lindex $area 1] yMax]]}]
            }
            west_of {
                set inside [expr {$x * $micron < [tcl::mathfunc::min {*}[band $macro_boxes [lindex $area 1] xMin]]}]
            }
            near {
                lassign $area kind pattern clock radius
                set sum_x 0.0
                set sum_y 0.0
                set members 0
                foreach inst [$block getInsts] {
                    if {![string match $pattern [$inst getName]] || [string match spare_* [$inst getName]]} {
                        continue
                    }
                    if {$clock ne ""} {
                        set pin [get_pins -quiet [$inst getName]/CLK]
                        if {$pin eq "" || [lsearch [lmap c [get_property $pin clocks] { get_name $c }] $clock] < 0} {
                            continue
                        }
                    }
                    set box [$inst getBBox]
                    set sum_x [expr {$sum_x + [$box xMin] / double($micron)}]
                    set sum_y [expr {$sum_y + [$box yMin] / double($micron)}]
                    incr members
                }
                set inside 0
                if {$members} {
                    set distance [expr {abs($x - $sum_x / $members) + abs($y - $sum_y / $members)}]
                    set inside [expr {$distance <= $radius}]
                }
            }
            default {
                error "check_floorplan: unknown spare area [lindex $area 0]"
            }
        }
        if {!$inside} {
            lappend region_faults [format "%s at (%.1f, %.1f) outside %s" $name $x $y $area]
        }
    }
    verdict spare_regions $region_faults "every group in its region"
}

if {$failed} {
    puts "check_floorplan: $failed checks failed"
    exit 1
}
puts "check_floorplan: every check passed"
