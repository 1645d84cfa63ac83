# ==============================================================================
# clock_tree_nets.tcl    Wire delay, length and layers of each clock tree net
# ==============================================================================

source flow/common/corners.tcl

# The model's constraints set no driving cell, so the figures compare with
# the clock insertion of the lane's timing model.  TREE_DRIVER puts a cell of
# the top's tree on the clock port, for trees that change the pin's load.
read_db $::env(TREE_DB)
read_sdc constraints/lane_model.sdc
if {[info exists ::env(TREE_DRIVER)]} {
    set_driving_cell -lib_cell $::env(TREE_DRIVER) -pin Y [get_ports $::env(TREE_CLOCK)]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# A tree-stage database is timed on the placement estimates that the tree was
# built with, a routed one on its extracted parasitics.
set spef $::env(TREE_SPEF)
if {$spef eq "estimate"} {
    estimate_parasitics -placement
} else {
    read_spef $spef
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock  $::env(TREE_CLOCK)

# ------------------------------------------------------------------------------
# Tree nets from the clock port
# ------------------------------------------------------------------------------

# Clock gates pass the clock on to trees of their own, so the walk goes
# through them as through a buffer.
proc is_tree_cell {instance} {
    set cell [get_property $instance liberty_cell]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]
                          || [get_property $cell is_clock_gate])}
}

proc cell_name {pin} {
    if {![string match */* [get_full_name $pin]]} {
        return port
    }
    get_property [get_cells -of_objects $pin] ref_name
}

proc routed_layers {net} {
    global micron
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set lengths {}
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    dict map {layer length} $lengths { expr {$length / double($micron)} }
}

proc pin_place {pin} {
    global block micron
    set name [get_full_name $pin]
    if {[regexp {^(.*)/([^/]+)$} $name -> instance terminal]} {
        set box [[[$block findInst $instance] findITerm $terminal] getBBox]
    } else {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

set output [open $::env(TREE_OUT) w]
puts $output [join {net level driver cell driver_x_um driver_y_um fanout sinks hpwl_um routed_um layers \
                    wire_cap_ff pin_cap_ff driver_arrival_ps wire_delay_ps last_arrival_ps} \t]

# Registers one a line, with the net and level that clock them
set sink_output ""
if {[info exists ::env(TREE_SINKS)]} {
    set sink_output [open $::env(TREE_SINKS) w]
    puts $sink_output [join {pin cell net level x_um y_um arrival_ps} \t]
}

set queue [list [list [get_nets -of_objects [get_ports $clock]] [get_ports $clock] 0]]
set registers {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver level

    set loads [get_pins -of_objects $net -filter "direction == input"]
    set start [get_property $driver arrival_max_rise]
    set xs {}
    set ys {}
    foreach point [concat [list $driver] $loads] {
        lassign [pin_place $point] x y
        lappend xs $x
        lappend ys $y
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    set wire_delay 0.0
    set last 0.0
    set sinks 0
    foreach load $loads {
        set arrival [get_property $load arrival_max_rise]
        set wire_delay [expr {max($wire_delay, $arrival - $start)}]
        set last [expr {max($last, $arrival)}]
        set instance [get_cells -of_objects $load]
        if {[is_tree_cell $instance]} {
            set next [get_pins -of_objects $instance -filter "direction == output"]
            lappend queue [list [get_nets -of_objects $next] $next [expr {$level + 1}]]
        } else {
            incr sinks
            lappend registers [list $arrival [get_full_name $load]]
            if {$sink_output ne ""} {
                lassign [pin_place $load] x y
                puts $sink_output [join [list [get_full_name $load] [cell_name $load] [get_full_name $net] $level \
                                              [format %.2f $x] [format %.2f $y] [format %.2f $arrival]] \t]
            }
        }
    }

    with_output_to_variable report [list report_net -digits 4 [get_full_name $net]]
    set capacitance [expr {[regexp {Wire capacitance: ([0-9.]+)} $report -> value] ? $value : "none"}]
    set pin_load    [expr {[regexp {Pin capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> value] ? $value : "none"}]

    set layers [routed_layers [$block findNet [get_full_name $net]]]
    set routed [tcl::mathop::+ 0.0 {*}[dict values $layers]]
    set used   [join [lmap {layer length} $layers { format %s:%.1f $layer $length }] ,]

    lassign [pin_place $driver] driver_x driver_y
    puts $output [join [list [get_full_name $net] $level [get_full_name $driver] [cell_name $driver] \
                           [format %.2f $driver_x] [format %.2f $driver_y] [llength $loads] $sinks \
                           [format %.2f $hpwl] [format %.2f $routed] $used $capacitance $pin_load \
                           [format %.2f $start] [format %.2f $wire_delay] [format %.2f $last]] \t]
}
close $output
if {$sink_output ne ""} {
    close $sink_output
}

# ------------------------------------------------------------------------------
# Insertion at the registers
# ------------------------------------------------------------------------------

if {![llength $registers]} {
    error "clock_tree_nets: no register found on the $clock tree"
}
set sorted [lsort -real -index 0 $registers]
set times  [lmap register $sorted { lindex $register 0 }]
puts [format "clock_tree_nets: %s, %d registers, insertion %.1f to %.1f ps, mean %.1f ps, latest %s" $clock \
          [llength $times] [lindex $times 0] [lindex $times end] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end 1]]
