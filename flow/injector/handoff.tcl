# ==============================================================================
# handoff.tcl    Top abstract, netlist and constraints for integration
# ==============================================================================

source [file dirname [info script]]/corner_views.tcl
source [file dirname [info script]]/targets.tcl
source flow/common/generated.tcl

set views $::env(INJECTOR_VIEWS)
file mkdir $views

read_db $::env(INJECTOR_BUILD)/final.odb
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer in use is blocked over the whole die, but for the layer of the
# reserved tracks, which the chip routes over the block.  That layer is
# blocked exactly where the block has metal, less the pins that the abstract
# shows already, with no margin, so that every reserved track stays open.

write_abstract_lef -bloat_occupied_layers $views/injector.lef

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer [lindex $target(reserved_tracks) 0]]

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc via_metal {via dx dy layer} {
    set found {}
    foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $layer} {
            lappend found [list [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                               [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
        }
    }
    return $found
}

# Straps, wires, patches and vias of the top's nets, and its pins.  The
# wires are read with the shape iterator, because the path iterator leaves
# out the router's patches.  The iterator fills one shape object that each
# step overwrites, so every shape is read as it comes.
set metal {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $layer} {
                    lappend metal [corners $box]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lappend metal {*}[via_metal $via {*}[$box getViaXY] $layer]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            if {[$shape getTechLayer] eq $layer} {
                lappend metal [corners $shape]
            }
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set box [$via getBBox]
        lappend metal {*}[via_metal $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] $layer]
    }
}
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend pins [corners $box]
            }
        }
    }
}

# Obstructions and pins of the lanes, memories and cells placed in the top
set master_metal {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            if {[$box getTechLayer] eq $layer} {
                dict lappend master_metal [$master getName] [corners $box]
            }
        }
    }
}
set placed 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $master_metal $name]} {
        continue
    }
    incr placed
    set transform [$inst getTransform]
    foreach box [dict get $master_metal $name] {
        set rect [odb::Rect]
        $rect init {*}$box
        $transform apply $rect
        lappend metal [corners $rect]
    }
}

set obstruction [odb::subtractSet [odb::orSets [lmap box $metal { odb::newSetFromRect {*}$box }]] \
                                  [odb::orSets [lmap box $pins { odb::newSetFromRect {*}$box }]]]
set rects {}
set area  0.0
foreach rect [odb::getRectangles $obstruction] {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$rect $edge] }]]
    set area [expr {$area + [ord::dbu_to_microns [$rect dx]] * [ord::dbu_to_microns [$rect dy]]}]
}
puts [format "handoff: %s obstruction of %d rectangles, %.3f um2, from %d shapes of the top and %d instances, %d pin shapes left to the pins" \
    [$layer getName] [llength $rects] $area [llength $metal] $placed [llength $pins]]

# The writer's whole-die rectangle on the layer gives way to these
set file [open $views/injector.lef]
set text [read $file]
close $file
set obs [string last "\n  OBS\n" $text]
set pattern "\n    LAYER [$layer getName] ;\n(?:     RECT \[^\n\]*\n)+"
if {$obs < 0 || ![regexp -indices -start $obs $pattern $text found]} {
    error "handoff: no [$layer getName] obstruction in the written abstract"
}
set replacement "\n    LAYER [$layer getName] ;\n[join $rects \n]\n"
if {![llength $rects]} {
    set replacement "\n"
}
set file [open $views/injector.lef w]
puts -nonewline $file [string replace $text {*}$found $replacement]
close $file

mark_generated $views/injector.lef "make injector-views (flow/injector/handoff.tcl)"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/injector.v

# ------------------------------------------------------------------------------
# Constraints of both modes
# ------------------------------------------------------------------------------
# Written from the built tree, so the port delays hold the reference pins
# that put them at the mean clock arrival.

set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_modes {func constraints/injector_func.sdc shift constraints/injector_shift.sdc}

write_sdc -mode func  $views/injector_func.sdc
write_sdc -mode shift $views/injector_shift.sdc
