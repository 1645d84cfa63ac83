# ==============================================================================
# cts.tcl    Clock trees with the scheduled offsets, and timing repair
# ==============================================================================

source [file dirname [info script]]/corner_views.tcl
source [file dirname [info script]]/offsets.tcl
source tools/injector_hooks.tcl

read_db $::env(INJECTOR_BUILD)/place.odb
read_modes {func constraints/injector_func.sdc}
source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]

# Buffers behind a net and the other cells that they and the net reach
proc buffers_behind {net} {
    set buffers {}
    set cells   {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lassign [buffers_behind [[$inst findITerm Y] getNet]] more reached
            lappend buffers $inst {*}$more
            lappend cells {*}$reached
        } else {
            lappend cells $inst
        }
    }
    list $buffers [lsort -unique $cells]
}

# ------------------------------------------------------------------------------
# Lanes off the tree
# ------------------------------------------------------------------------------
# Each lane clocks its registers about 210 ps after its core_clk pin at SS.
# Balanced against that in one tree, the far lanes would set every
# register's latency near 480 ps, so the lanes are taken off while the tree
# is built and get a short branch of their own from its root afterwards.

set lane_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
        lappend lane_insts $inst
        [$inst findITerm core_clk] disconnect
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The memory clock pins and the loop registers carry their offsets as
# latencies, which the tree builder turns into shorter branches and then
# removes, so only the tree holds them.  Fast buffers keep each level near
# 30 ps; the clock gates of the load port are copied next to their
# registers.

# The builder lands the memories about 10 ps later than it is asked to, so
# they are asked for 10 ps more than the plan.  The loop registers come out
# near their plan on placement wires and about 10 ps earlier on global
# routes, so they are asked for 2 ps more.
set aim {mem_sram -110.0 mem_loop -62.0}
set groups [offset_groups]
foreach group {mem_sram mem_loop} {
    set_clock_latency -clock core_clk [dict get $aim $group] [dict get $groups $group]
}

# Each bank's read select register sits alone at the far end of its pin
# channel, where global routes left its clock 50 ps late, and it starts the
# gather's slowest path.  It is clocked 60 ps early on purpose, which keeps
# it near the 100 ps skew of the ordinary registers; its own input is the
# memory's enable, which the memory takes 100 ps earlier still.
set read_selects [get_pins -hierarchical u_bank*/read_q*/CLK]
set_clock_latency -clock core_clk -60.0 $read_selects

set clock_root    BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew 40 \
    -latency_as_skew -clone_clock_gates

# The builder gives each memory clock pin a leaf buffer of its own, and the
# BUFx8 leaves left the memories 20 ps later than planned at SS.  The
# strongest buffer takes them to the plan; at FF the offset moves by about
# half as much, which stays inside its window.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set net    [[$inst findITerm clk] getNet]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set loads  [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$loads == 1 && [string match BUF* [[$driver getMaster] getName]]} {
        replace_cell [$driver getName] $clock_root
    }
}

# The builder buffers each port's short net into its clock mux with two
# levels, which only adds delay ahead of the whole tree, so one buffer
# takes their place: sign-off wants a buffer between a port and logic.
set mux_of {}
foreach port {core_clk pclk tx_clk0 tx_clk1 tx_clk2 tx_clk3 tx_clk4 tx_clk5 tx_clk6 tx_clk7} {
    lassign [buffers_behind [[$block findBTerm $port] getNet]] chain loads
    if {[llength $loads] != 1} {
        error "cts: $port reaches [llength $loads] cells behind its buffers, not one clock mux"
    }
    dict set mux_of $port [lindex $loads 0]
    if {[llength $chain]} {
        remove_buffers {*}[lmap inst $chain { $inst getName }]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_port -net_name ${port}_port
}

set ::clock_tree_built 1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Lane branch
# ------------------------------------------------------------------------------
# It hangs on the net behind the tree's root buffer: a buffer above the
# middle of the lane row drives one for each half of the row, near its four
# lanes.

set root_net    [[[dict get $mux_of core_clk] findITerm Y] getNet]
set root_buffer [lindex [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set source_net  [[$root_buffer findITerm Y] getNet]

# Pins are named as INSTANCE/PIN
proc iterm_of {name} {
    regexp {^(.*)/([^/]+)$} $name -> inst pin
    [[ord::get_db_block] findInst $inst] findITerm $pin
}

proc mean_location {names} {
    set xs {}
    set ys {}
    foreach name $names {
        lassign [[iterm_of $name] getAvgXY] found x y
        lappend xs [ord::dbu_to_microns $x]
        lappend ys [ord::dbu_to_microns $y]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# groups: lists of pin names; the branch's buffers are named after name
proc hang_branch {name source_net groups cell} {
    set drivers {}
    set index 0
    foreach group $groups {
        foreach pin $group {
            [iterm_of $pin] connect $source_net
        }
        set driver [insert_buffer -buffer_cell $cell -load_pins [get_pins $group] -location [mean_location $group] \
            -buffer_name ${name}_$index -net_name ${name}_$index]
        lappend drivers [get_full_name $driver]/A
        incr index
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $drivers] -location [mean_location $drivers] \
        -buffer_name $name -net_name $name
}

set lane_insts [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $lane_insts]
set lane_pins [lmap lane $lane_insts { string cat [$lane getName] /core_clk }]
hang_branch lane_clock $source_net [list [lrange $lane_pins 0 3] [lrange $lane_pins 4 7]] $clock_root

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Lane registers: pin arrival and the lane's own insertion from its model
proc lane_insertion {corner {pin core_clk}} {
    set text [read [set file [open $::env(INJECTOR_LANE_VIEWS)/lane_$corner.lib]]][close $file]
    set start [string first "pin(\"$pin\")" $text]
    set at    [string first max_clock_tree_path $text $start]
    regexp {values\("([0-9.]+)} [string range $text $at end] -> delay
    return $delay
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc arrivals {scene} {
    global lane_pins
    set groups  [offset_groups]
    set top     [mean [lmap pin [dict get $groups registers] { clock_arrival $pin $scene core_clk }]]
    set inside  [lane_insertion [lindex [split $scene _] 0]]
    set lane    [mean [lmap pin $lane_pins { expr {[clock_arrival [get_pins $pin] $scene core_clk] + $inside} }]]
    list $top $lane
}

foreach scene {SS FF} {
    lassign [arrivals $scene] top lane
    puts [format "cts: %s registers %.1f ps, lane registers %+.1f ps" $scene $top [expr {$lane - $top}]]
}

# ------------------------------------------------------------------------------
# APB tree against the core tree
# ------------------------------------------------------------------------------
# In shift mode scan_clk runs down both trees, and every port register must
# lie within 5% of a period of the mean over all registers.  The pclk tree
# is shallower, so buffers ahead of its root bring it to the core tree.
# They are of the tree's own kind, so that the two trees also meet at FF.

proc pclk_mean {scene} {
    set times {}
    foreach pin [all_registers -clock pclk -clock_pins] {
        set time [clock_arrival $pin $scene pclk]
        if {$time ne ""} {
            lappend times $time
        }
    }
    mean $times
}

set apb_net  [[[dict get $mux_of pclk] findITerm Y] getNet]
set apb_root [lindex [lmap iterm [$apb_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set core_mean [lindex [arrivals SS] 0]
for {set step 0} {$step < 16} {incr step} {
    set apb_mean [pclk_mean SS]
    puts [format "cts: SS pclk registers %.1f ps, core_clk registers %.1f ps" $apb_mean $core_mean]
    if {$apb_mean > $core_mean - 5.0} {
        break
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins [$apb_root getName]/A] \
        -buffer_name apb_clock_delay -net_name apb_clock_delay
    set apb_root [lindex [lmap iterm [$apb_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------
# scan_clk reaches the ten clock muxes, two on the west edge and eight along
# the south edge, on one net from the east edge.  In shift mode a tree on
# that net alone delivers it so that the registers behind all muxes,
# lanes included, are clocked together.

# The functional trees are held as they are, or the builder resizes them
# for the scan clock.

set functional_tree [get_cells {clkbuf_* lane_clock* apb_clock_delay* *u_icg*}]
set_dont_touch $functional_tree

set scan_net [[$block findBTerm scan_clk] getNet]
read_modes {func constraints/injector_func.sdc shift constraints/injector_shift.sdc}
set_mode shift
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$scan_net getName]] -root_buf $clock_root -buf_list $clock_buffers -max_skew 40
set_mode func
unset_dont_touch $functional_tree
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Lanes in shift mode
# ------------------------------------------------------------------------------
# The scan clock reaches the muxes together, but behind its mux each lane's
# transmit registers come 200 ps after their pin, and the top's registers
# 400 ps after theirs.  In shift mode the PHY outputs and the status words are
# then launched far ahead of the mean, which took 4,800 hold buffers.  Buffers
# on the scan clock ahead of each transmit mux bring the lane's registers to
# the top's mean at FF, where hold binds.

set_mode shift

# Whether a net is driven from a port, through buffers only
proc from_port {net port} {
    while 1 {
        if {[lsearch [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc shift_mean {scene} {
    set times {}
    foreach pin [all_registers -clock scan_clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in {lane fakeram7_256x256}} {
            continue
        }
        set time [clock_arrival $pin $scene scan_clk]
        if {$time ne ""} {
            lappend times $time
        }
    }
    mean $times
}

set top_shift [shift_mean FF_shift]
set inside    [lane_insertion FF tx_clk]
foreach lane $lane_insts {
    regexp {(\d+)$} [$lane getName] -> index
    set mux [dict get $mux_of tx_clk$index]
    for {set step 0} {$step < 16} {incr step} {
        set arrival [expr {[clock_arrival [get_pins [$lane getName]/tx_clk] FF_shift scan_clk] + $inside}]
        if {$arrival > $top_shift - 10.0} {
            break
        }
        # The mux takes scan_clk on two pins, which may hang on two nets
        foreach iterm [$mux getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_port [$iterm getNet] scan_clk]} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$mux getName]/[[$iterm getMTerm] getName]] \
                    -buffer_name shift_delay_$index -net_name shift_delay_$index
            }
        }
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "cts: FF_shift lane %d transmit registers %.1f ps, top registers %.1f ps" $index $arrival $top_shift]
}
set_mode func

# The tree is final: with no skew limit left, timing repair keeps it, and
# with it the offsets.
clock_tree_synthesis -keep_tree

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, so the
# functional constraints are read again once the tree stands, with the
# shift constraints beside them.

read_modes {func constraints/injector_func.sdc shift constraints/injector_shift.sdc}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup is repaired at SS, hold at SS and FF in both modes.  The memories'
# inputs need about 50 ps of hold at every corner, which their early clock
# covers but for the loop registers' paths.  A hold margin just under zero
# pads no end that meets hold narrowly: with 5 ps the padding alone took the
# hold buffers to 9.8% of the cell area, against a limit of 10%.

set setup_margin 20
set hold_margin  -1

repair_design_with_case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(INJECTOR_BUILD)/cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

source flow/common/report.tcl
source flow/common/scene_report.tcl
set reports $::env(INJECTOR_BUILD)/cts
report_stage  $reports {core_clk pclk tx_clk0 tx_clk1 tx_clk2 tx_clk3 tx_clk4 tx_clk5 tx_clk6 tx_clk7}
report_scenes $reports
report_offsets $reports/offsets.txt {SS FF}
foreach scene {SS FF} {
    lassign [arrivals $scene] top lane
    puts [format "cts: %s registers %.1f ps, lane registers %+.1f ps, pclk registers %.1f ps" $scene $top \
        [expr {$lane - $top}] [pclk_mean $scene]]
}
