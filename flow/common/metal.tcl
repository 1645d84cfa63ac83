# ==============================================================================
# metal.tcl    Metal shapes of wires, straps, vias and pins
# ==============================================================================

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

# Metal of a special wire box or pin box on one layer as {xMin yMin xMax
# yMax}.  Supply vias are placed by their origin, wire vias by their centre.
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
