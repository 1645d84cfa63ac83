# ==============================================================================
# floorplan.tcl    Outline, macros, pins and reserved tracks of the top
# ==============================================================================

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/targets.tcl
read_verilog $::env(INJECTOR_NETLIST)
link_design injector

set db    [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# ------------------------------------------------------------------------------
# Blocks by query
# ------------------------------------------------------------------------------

set lanes {}
set banks {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "lane"} {
        regexp {u_lane(\d+)$} [$inst getName] -> index
        dict set lanes $index $inst
    } elseif {[$master getName] eq "fakeram7_256x256"} {
        set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
        dict set banks $index $inst
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: expected lanes u_lane0 to u_lane7, found [dict keys $lanes]"
}
if {[lsort -integer [dict keys $banks]] ne [lsort -integer [lsearch -all [lrepeat 16 x] x]]} {
    error "floorplan: expected banks 0 to 15, found [lsort -integer [dict keys $banks]]"
}

set lane_master [$db findMaster lane]
set lane_w      [um [$lane_master getWidth]]
set lane_h      [um [$lane_master getHeight]]
set sram_master [$db findMaster fakeram7_256x256]
set sram_w      [um [$sram_master getWidth]]
set sram_h      [um [$sram_master getHeight]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Utilization counts the top's placed cells and the eight lane footprints over
# the core area that the 16 SRAMs leave free, and the target is 46%.  Scan
# flops, taps, port buffers and the repair of the long write, gather and
# read-bus nets make the placed cells about 2.35 times the netlist's area
# (2450 um2 in the netlist, 5763 um2 placed in the second placement).  With
# the 39.04 x 101.52 um lane:
#   lanes + cells   8 x 3963 + 2.35 x 2450       = 37,470 um2
#   free core       37,470 / 0.46                 = 81,450 um2
#   core            81,450 + 16 x 33.25 x 84      = 126,140 um2
#   core width      sqrt(126,140 x 1.2)           = 389.1 um, height 324.2 um
# The lane row (eight lanes, seven 10.01 um channels) is 382.4 um, so the
# target rather than the row sets the width, and the row is centred.  Where
# the row is wider, the outline follows it at the same aspect and
# utilization comes out lower.

set site_w        0.054
set row_h         0.270
set target_util   [expr {$target(utilization) / 100.0}]
set aspect        1.2
set lane_channel  10.0
set core_margin   2.16
set placed_growth 2.35

set m5_pitch    0.048

# The lane step is a whole number of M5 pitches, so that every lane's pins
# land on the top's M5 tracks once the first lane is on track.
set lane_step   [expr {ceil(($lane_w + $lane_channel) / $m5_pitch) * $m5_pitch}]
set lane_row_w  [expr {7 * $lane_step + $lane_w}]
set sram_area   [expr {16 * $sram_w * $sram_h}]
set lane_area   [expr {8 * $lane_w * $lane_h}]
set placed_area [expr {$placed_growth * $cell_area}]
set core_area   [expr {($lane_area + $placed_area) / $target_util + $sram_area}]
set die_w       [expr {sqrt($core_area * $aspect) + 2 * $core_margin}]
set die_w       [expr {max($die_w, $lane_row_w + 2 * $core_margin)}]
set die_h       [expr {($die_w - 2 * $core_margin) / $aspect + 2 * $core_margin}]

set core_w      [expr {ceil(($die_w - 2 * $core_margin) / $site_w / 2) * 2 * $site_w}]
set core_h      [expr {ceil(($die_h - 2 * $core_margin) / $row_h / 2) * 2 * $row_h}]
set die_w       [expr {$core_w + 2 * $core_margin}]
set die_h       [expr {$core_h + 2 * $core_margin}]
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_w}]
set core_y1     [expr {$core_y0 + $core_h}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, core aspect %.3f" \
    $die_w $die_h $core_w $core_h [expr {$core_w / $core_h}]]
set free_area [expr {$core_w * $core_h - $sram_area}]
puts [format "floorplan: lane %.3f x %.3f um, row %.3f um, channel %.3f um" \
    $lane_w $lane_h $lane_row_w [expr {$lane_step - $lane_w}]]
puts [format "floorplan: netlist cells %.1f um2, placed estimate %.1f um2, free area %.1f um2" \
    $cell_area $placed_area $free_area]
puts [format "floorplan: utilization %.1f%% of the free area (target %.0f%%), %.1f%% by the top's own cells" \
    [expr {100.0 * ($lane_area + $placed_area) / $free_area}] [expr {100.0 * $target_util}] \
    [expr {100.0 * $placed_area / $free_area}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# The chip keeps every third M7 track over the block for its trigger buses.
# On the kit's M7 grid (64 nm pitch, 16 nm offset from the die's west edge)
# tracks 0, 3, 6 and so on are reserved.  M7 gets tracks only at offsets of 80
# and 144 nm on a 192 nm pitch, and the layer allows preferred-direction wires
# on tracks alone.  Each reserved track is also a routing obstruction over the
# whole die, which stops wrong-way M7 and supply metal.

source $platform/openRoad/make_tracks.tcl
set m7 [[$db getTech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.144 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064

# The obstruction is drawn 1 nm inside the 32 nm wire on each side, because
# the grid builder drops a strap that lies at exactly the least spacing from
# an obstruction.
lassign $target(reserved_tracks) m7_name m7_offset m7_period
set keep_width  0.030
set die_h_dbu   [ord::microns_to_dbu $die_h]
for {set x $m7_offset} {$x + $keep_width / 2 < $die_w} {set x [expr {$x + $m7_period}]} {
    odb::dbObstruction_create $block $m7 \
        [ord::microns_to_dbu [expr {$x - $keep_width / 2}]] 0 \
        [ord::microns_to_dbu [expr {$x + $keep_width / 2}]] $die_h_dbu
}

# ------------------------------------------------------------------------------
# Lane row
# ------------------------------------------------------------------------------
# Lanes sit on the south edge in lane order, west to east, centred, with 10 um
# channels.

set lane_x0   [expr {$core_x0 + round(($core_w - $lane_row_w) / 2 / $m5_pitch) * $m5_pitch}]
place_macro -macro_name [[dict get $lanes 0] getName] -location [list $lane_x0 $core_y0] -orientation R0
set lane_x0   [um [lindex [[dict get $lanes 0] getLocation] 0]]
for {set index 1} {$index < 8} {incr index} {
    set inst [dict get $lanes $index]
    set x    [expr {$lane_x0 + $index * $lane_step}]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0 -exact
}

# ------------------------------------------------------------------------------
# Memory array
# ------------------------------------------------------------------------------
# Two rows of eight banks, north centre.  Link L's banks 2L and 2L+1 form a
# pair mirrored about a 12 um pin channel, with their pins facing it; links 0
# to 3 are in the north row and 4 to 7 in the south row, west to east.  The
# south row is also flipped north to south, so that the read outputs of all
# sixteen banks face the 20 um channel between the rows, where the gather,
# the read register and the loop sit.  With the address and clock pins on
# that channel instead, the north row's outputs left at the top of the array
# and its gather crossed the whole row, which missed by 145 ps on global
# routes.  The channel is 20 um wide: at 16 um the gather's wires overflowed
# its horizontal tracks where the pin channels open into it (2,891 nets
# across 2,608 tracks on global routes).  A 10 um band above the array holds the load port under its pins,
# and the band between the array and the lanes takes the slot counters and
# the read-bus distribution.

set pin_channel   12.0
set pair_gap      8.0
set row_channel   20.0
set north_band    10.0

set pair_w    [expr {2 * $sram_w + $pin_channel}]
set array_w   [expr {4 * $pair_w + 3 * $pair_gap}]
set array_x0  [expr {$core_x0 + ($core_w - $array_w) / 2}]
set north_y   [expr {$core_y1 - $north_band - $sram_h}]
set south_y   [expr {$north_y - $row_channel - $sram_h}]
set middle_band [expr {$south_y - $core_y0 - $lane_h}]
if {$middle_band < 20.0} {
    error "floorplan: $middle_band um between the lanes and the memories, under 20 um"
}
puts [format "floorplan: middle band %.2f um, array %.2f x %.2f um" \
    $middle_band $array_w [expr {2 * $sram_h + $row_channel}]]

for {set link 0} {$link < 8} {incr link} {
    set column [expr {$link % 4}]
    set north  [expr {$link < 4}]
    set x      [expr {$array_x0 + $column * ($pair_w + $pair_gap)}]
    set y      [expr {$north ? $north_y : $south_y}]
    set first  [dict get $banks [expr {2 * $link}]]
    set second [dict get $banks [expr {2 * $link + 1}]]
    place_macro -macro_name [$first getName] -location [list $x $y] \
        -orientation [expr {$north ? "MY" : "R180"}]
    place_macro -macro_name [$second getName] \
        -location [list [expr {$x + $sram_w + $pin_channel}] $y] \
        -orientation [expr {$north ? "R0" : "MX"}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each lane's PHY, transmit clock and reset pins lie straight above the top's
# ports of the same lane on the south edge.

foreach {lane_pin port_format} {phy_data phy%d_data tx_clk tx_clk%d tx_rst_n tx_rst%d_n} {
    foreach mterm [$lane_master getMTerms] {
        set name [$mterm getName]
        if {![regexp "^${lane_pin}(\\\[\\d+\\\])?$" $name -> bit]} continue
        set box [$mterm getBBox]
        set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        dict for {index inst} $lanes {
            set lane_x [um [lindex [$inst getLocation] 0]]
            place_pin -pin_name "[format $port_format $index]$bit" -layer M5 \
                -location [list [expr {$lane_x + $x}] 0.25] -pin_size {0.024 0.5}
        }
    }
}

# core_clk enters at one of the candidate entries of the specification's
# section 16.1, each found by query from the floorplan.  Release 2.1 takes
# the north entry, release 2.0 and earlier the west one.
#   west   the west edge, level with the channel between the memory rows
#   north  the north edge, on the array's centre line, among the load port's pins
#   south  the south edge, in the channel between lanes 3 and 4
#   north_regs  the north edge, over the middle of the top's registers
set clock_entry north
set array_x1  [expr {$array_x0 + $array_w}]
set channel_y [expr {$south_y + $sram_h + $row_channel / 2}]
switch $clock_entry {
    west {
        place_pin -pin_name core_clk -layer M4 -location [list 0.25 $channel_y] -pin_size {0.5 0.024} \
            -force_to_die_boundary
    }
    north {
        set entry_x [expr {round(($array_x0 + $array_x1) / 2 / $m5_pitch) * $m5_pitch}]
        place_pin -pin_name core_clk -layer M5 -location [list $entry_x [expr {$die_h - 0.25}]] -pin_size {0.024 0.5} \
            -force_to_die_boundary
    }
    north_regs {
        set entry_x [expr {round(150.0 / $m5_pitch) * $m5_pitch}]
        place_pin -pin_name core_clk -layer M5 -location [list $entry_x [expr {$die_h - 0.25}]] -pin_size {0.024 0.5} \
            -force_to_die_boundary
    }
    south {
        set west_box [[dict get $lanes 3] getBBox]
        set east_box [[dict get $lanes 4] getBBox]
        set entry_x [expr {round(([um [$west_box xMax]] + [um [$east_box xMin]]) / 2 / $m5_pitch) * $m5_pitch}]
        place_pin -pin_name core_clk -layer M5 -location [list $entry_x 0.25] -pin_size {0.024 0.5} \
            -force_to_die_boundary
    }
    default { error "floorplan: no core_clk entry $clock_entry" }
}
puts "floorplan: core_clk enters at $clock_entry"

set lanes_top [expr {$core_y0 + $lane_h}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $array_x0 $array_x1] \
    -pin_names [get_ports {ld_*}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $lanes_top $core_y1] \
    -pin_names [get_ports {ttc_* apb_* core_rst_n pclk presetn}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $lanes_top $core_y1] \
    -pin_names [get_ports {scan_* test_mode}]
# The other pins keep 2 um from the core_clk pin on each side.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x   [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set clock_y   [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
set clock_keep [switch $clock_entry {
    west    { format "left:%.2f-%.2f" [expr {$clock_y - 2.0}] [expr {$clock_y + 2.0}] }
    south   { format "bottom:%.2f-%.2f" [expr {$clock_x - 2.0}] [expr {$clock_x + 2.0}] }
    default { format "top:%.2f-%.2f" [expr {$clock_x - 2.0}] [expr {$clock_x + 2.0}] }
}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -exclude $clock_keep

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows keep 1 um from every macro.  Pieces under 7 um wide are dropped: the
# backs of neighbouring memory pairs and the strips beside the lane row carry
# supply straps only, while the lane channels (8 um of rows) keep theirs.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 7.0

write_db $::env(INJECTOR_BUILD)/floorplan.odb
