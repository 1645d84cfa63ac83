# ==============================================================================
# check_floorplan.tcl    Placed layout against the floorplan and scan targets
# ==============================================================================
# Reads CHECK_DEF with the constraints CHECK_SDC and the targets of
# CHECK_TARGETS, prints a line for each check and exits 1 if any fails.

source flow/common/kit.tcl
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

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] || [$master isBlock]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set used [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set faults {}
if {abs($used - $target(utilization)) > $target(utilization_band)} {
    lappend faults "[format %.1f $used]% against $target(utilization)% +/- $target(utilization_band)"
}
verdict utilization $faults [format "%.1f%%" $used]

# ------------------------------------------------------------------------------
# Pin sides and keep-outs
# ------------------------------------------------------------------------------

set keepout [expr {round($target(corner_keepout) * $micron)}]
set sides {}
set corners {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge [expr {[matches_any $name $target(north)] ? "north" : [matches_any $name $target(south)] ? "south" : "none"}]
    if {[llength [$bterm getBPins]] == 0} {
        lappend sides "$name unplaced"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set at [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "other"}]
            if {$at ne $edge} {
                lappend sides "$name on $at, planned $edge"
            }
            if {[$box xMin] < [$die xMin] + $keepout || [$box xMax] > [$die xMax] - $keepout} {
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

# Pins off the supply straps, by the layer's spacing
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend straps $box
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
            foreach strap $straps {
                if {[$strap getTechLayer] eq $layer
                    && [$pin xMin] < [$strap xMax] + $spacing && [$pin xMax] > [$strap xMin] - $spacing
                    && [$pin yMin] < [$strap yMax] + $spacing && [$pin yMax] > [$strap yMin] - $spacing} {
                    lappend touching [$bterm getName]
                }
            }
        }
    }
}
verdict pins_off_straps $touching

set outside {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
verdict cells_in_core $outside

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [level [[$shape getTechLayer] getName]] > [level $target(top_layer)]} {
                lappend layers "[$net getName] on [[$shape getTechLayer] getName]"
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

# Reserved tracks: {layer period first} keeps every period-th track free
if {[info exists target(reserved_tracks)]} {
    lassign $target(reserved_tracks) layer_name period first
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set half  [expr {[$layer getWidth] / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set reserved [lmap index [lsearch -all [lrepeat [llength $tracks] 0] 0] {
        expr {($index - $first) % $period == 0 ? [lindex $tracks $index] : [continue]}
    }]
    set blocked {}
    foreach net [$block getNets] {
        set boxes {}
        foreach swire [$net getSWires] {
            lappend boxes {*}[$swire getWires]
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            lappend boxes {*}[$wire getShapes]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
        }
        foreach box $boxes {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            set low  [expr {$vertical ? [$box xMin] : [$box yMin]}]
            set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
            foreach track $reserved {
                if {$track + $half > $low && $track - $half < $high} {
                    lappend blocked [$net getName]
                    break
                }
            }
        }
    }
    verdict reserved_tracks [lsort -unique $blocked] "$layer_name every $period"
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

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set asynchronous [expr {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"}]
    if {![dict exists $chained [$inst getName]] && !$asynchronous} {
        lappend left [$inst getName]
    }
}
verdict unchained $left "[dict size $chained] flops in chains"

if {$failed} {
    puts "check_floorplan: $failed checks failed"
    exit 1
}
puts "check_floorplan: every check passed"
