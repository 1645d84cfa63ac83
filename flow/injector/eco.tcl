# ==============================================================================
# eco.tcl    Last slew and hold misses mended on the routed top
# ==============================================================================

source [file dirname [info script]]/corner_views.tcl
source [file dirname [info script]]/targets.tcl
source [file dirname [info script]]/offsets.tcl
source flow/common/extract.tcl
source flow/common/scene_report.tcl

read_db $::env(INJECTOR_BUILD)/route.odb
set ::clock_tree_built 1
read_modes {func constraints/injector_func.sdc shift constraints/injector_shift.sdc}
source $platform/setRC.tcl
set_wire_rc -clock -layer M7

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-$target(top_layer) -clock M6-$target(top_layer)

source flow/common/sync_hold.tcl
hold_sync_stages

set reports $::env(INJECTOR_BUILD)/eco
file mkdir $reports $reports/before
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routed layout as it stands
# ------------------------------------------------------------------------------

extract_routed $reports/before.spef
report_scenes $reports/before

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Misses
# ------------------------------------------------------------------------------
# The placement's estimates priced a few long nets below the slew limit that
# their routed wires exceed.  Slews are read with test_mode and scan_en free,
# since the timer gives a held net no slew.  A general repair_design here
# split thousands of routed nets that met every limit, so each net over its
# limit gets one buffer instead, halfway to its far loads.

set_mode func
unset_case_analysis [get_ports {test_mode scan_en}]
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set slow_nets {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
        set net [get_nets -of_objects [get_pins $pin]]
        dict set slow_nets [get_full_name $net] 1
    }
}
read_modes {func constraints/injector_func.sdc shift constraints/injector_shift.sdc}
read_spef $reports/before.spef

# Hold is mended to a margin of 3 ps on the flow's own extraction, which
# read 1.0 ps less than sign-off on one shift path at FF in release 1.1.
set hold_margin 3.0
set hold_misses 0
foreach scene [lmap one [get_scenes *] { get_name $one }] {
    incr hold_misses [llength [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]]
}
puts "eco: [dict size $slow_nets] nets over their slew limit, $hold_misses hold endpoints missed"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set index 0
foreach name [dict keys $slow_nets] {
    set net    [[ord::get_db_block] findNet $name]
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $iterm $x $y]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        error "eco: net $name has no driver or no load to split"
    }
    set reach [tcl::mathfunc::max {*}[lmap load $loads { distance $driver [lrange $load 1 2] }]]
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        if {[distance $driver [lrange $load 1 2]] > $reach / 2} {
            lassign $load iterm x y
            lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    set x [expr {([lindex $driver 0] + $sum_x / [llength $far]) / 2}]
    set y [expr {([lindex $driver 1] + $sum_y / [llength $far]) / 2}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $far] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_slew$index -net_name eco_slew$index
    incr index
}

if {$hold_misses} {
    repair_timing -hold -hold_margin $hold_margin
}

# Output hold against the flat reference
# The flat timing of both levels takes each mode's port reference at the
# register nearest the mean clock arrival over both levels.  The lanes'
# registers outnumber the top's seven to one, so that reference lies near
# the lanes' mean and up to 100 ps after the top's own, and an output
# that meets hold here can miss it there, whether the top or a lane drives
# it.  Each output's slack is therefore read flat, in sta, on this routed
# top with the lane's routed netlist, at both corners in both modes.  An
# output short of the margin gets buffers on the top's net ahead of its
# port, each at the net's present driver.  They are added until the
# placement estimate here has gained the shortfall in every scene, since
# the new nets have no routed parasitics yet.
set port_hold_margin 10.0
set port_buffers     0

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $reports/before.v

# flat_port_slack CORNER MODE: {port {setup hold}} in ps, "-" where unchecked
proc flat_port_slack {corner mode} {
    global reports
    set lane_views $::env(INJECTOR_LANE_VIEWS)
    foreach file [list $lane_views/lane.v $lane_views/lane_$corner.spef] {
        if {![file exists $file]} {
            error "eco: $file is missing, so the outputs cannot be timed flat"
        }
    }
    set table $reports/flat_${corner}_$mode.tsv
    file delete $table
    exec env TARGET_CORNER=$corner TIMING_MODE=$mode \
        TOP_NETLIST=$reports/before.v TOP_SPEF=$reports/before.spef \
        LANE_NETLIST=$lane_views/lane.v LANE_SPEF=$lane_views/lane_$corner.spef \
        PORT_SLACK=$table {*}$::env(FLAT_STA) flow/injector/flat_ports.tcl \
        >& $reports/flat_${corner}_$mode.log
    set file [open $table]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "# end" || ![string match "*\textracted" [lindex $lines 0]]} {
        error "eco: flat port slack at $corner in $mode is incomplete or not extracted"
    }
    set slack {}
    foreach line [lrange $lines 1 end-1] {
        lassign [split $line \t] port setup hold
        dict set slack $port [list $setup $hold]
    }
    return $slack
}

set flat_scenes {FF_shift {FF shift} SS_shift {SS shift} FF {FF func} SS {SS func}}
dict for {scene corner_mode} $flat_scenes {
    set flat($scene) [flat_port_slack {*}$corner_mode]
}

proc port_hold {port scene} {
    set path [find_timing_paths -path_delay min -scenes $scene -to $port]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# Shortfall of each output in each scene
set shortfall {}
foreach port [lsort [dict keys $flat(FF_shift)]] {
    set needs {}
    foreach scene [dict keys $flat_scenes] {
        set hold [lindex [dict get $flat($scene) $port] 1]
        if {$hold ne "-" && $hold < $port_hold_margin} {
            dict set needs $scene [expr {$port_hold_margin - $hold}]
        }
    }
    if {[dict size $needs]} {
        dict set shortfall $port $needs
    }
}

estimate_parasitics -placement
dict for {port needs} $shortfall {
    set start {}
    dict for {scene need} $needs {
        dict set start $scene [port_hold $port $scene]
    }
    set step 0
    while {$step < 8} {
        set short 0
        dict for {scene need} $needs {
            if {[port_hold $port $scene] - [dict get $start $scene] < $need} {
                set short 1
            }
        }
        if {!$short} {
            break
        }
        set driver [[[[$block findBTerm $port] getNet] getFirstOutput] getAvgXY]
        set location [lmap dbu [lrange $driver 1 2] { ord::dbu_to_microns $dbu }]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port -location $location \
            -buffer_name port_hold -net_name port_hold
        estimate_parasitics -placement
        incr port_buffers
        incr step
    }
    set gains [lmap {scene need} $needs {
        format "%s need %.1f gain %.1f" $scene $need [expr {[port_hold $port $scene] - [dict get $start $scene]}]
    }]
    puts "eco: $port $step buffers, [join $gains {, }]"
}
puts "eco: $port_buffers buffers ahead of [dict size $shortfall] outputs for hold against the flat reference"

# New cells and cells of another size
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    }
}
puts "eco: [llength $touched] cells new or resized"

# ------------------------------------------------------------------------------
# Placement and routing of the changes
# ------------------------------------------------------------------------------
# Only new and resized cells may move, and every net on them loses its wires
# and is routed again.

if {[llength $touched]} {
    set moving [dict create {*}[concat {*}[lmap inst $touched { list [$inst getName] 1 }]]]
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $nets] nets routed again"

    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    $target(top_layer) \
        -output_drc           $reports/drc.rpt \
        -verbose              1
} else {
    global_route -end_incremental
    puts "eco: routing left no miss, the layout is kept"
}

write_db $::env(INJECTOR_BUILD)/eco.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_routed $reports/eco.spef
report_scenes  $reports
report_offsets $reports/offsets.txt {SS FF}
