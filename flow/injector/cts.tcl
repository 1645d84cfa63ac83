# ==============================================================================
# cts.tcl    Clock trees with the scheduled offsets, and timing repair
# ==============================================================================

source [file dirname [info script]]/corner_views.tcl
source [file dirname [info script]]/offsets.tcl
source tools/injector_hooks.tcl

read_db $::env(INJECTOR_BUILD)/place.odb
read_modes {func constraints/injector_func.sdc}
source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the trees run on M6 and
# M7, which have two thirds of M5's resistance
set_wire_rc -clock -layer M7

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7

source flow/common/sync_hold.tcl
hold_sync_stages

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

# ------------------------------------------------------------------------------
# Clock mux beside its port
# ------------------------------------------------------------------------------
# The core_clk mux also takes scan_clk from the east edge, and the placer
# leaves it between the two.  The tree starts at the mux, so it is moved
# next to the core_clk port, with any buffers between the two.

lassign [buffers_behind [[$block findBTerm core_clk] getNet]] port_chain port_loads
if {[llength $port_loads] != 1} {
    error "cts: core_clk reaches [llength $port_loads] cells behind its buffers, not one clock mux"
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
foreach inst [concat $port_chain $port_loads] {
    set master [$inst getMaster]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement

# ------------------------------------------------------------------------------
# Groups off the tree
# ------------------------------------------------------------------------------
# The tree builder balances every sink it is given, so it is given only the
# ordinary registers.  The memories and the loop registers are scheduled
# early, and each lane clocks its registers about 120 ps after its core_clk
# pin at SS; on one tree, with the offsets asked as latencies, the builder
# delayed the ordinary registers to meet them, which took their insertion to
# 490 ps.  Each group gets a branch of its own from the tree's root instead.

set lane_insts  {}
set lane_pins   {}
set memory_pins {}
set loop_pins   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lane"} {
        lappend lane_insts $inst
        lappend lane_pins [$inst getName]/core_clk
        [$inst findITerm core_clk] disconnect
    } elseif {$master eq "fakeram7_256x256"} {
        lappend memory_pins [$inst getName]/clk
        [$inst findITerm clk] disconnect
    } elseif {[regexp {^u_slot_sched[./]u_loop[./]} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend loop_pins [$inst getName]/CLK
        [$inst findITerm CLK] disconnect
    }
}
if {[llength $lane_pins] != 8 || [llength $memory_pins] != 16 || [llength $loop_pins] == 0} {
    error "cts: [llength $lane_pins] lanes, [llength $memory_pins] memories and [llength $loop_pins] loop registers"
}

# In shift mode each transmit mux takes scan_clk from its lane's core_clk
# branch (below), so its scan inputs are taken off the scan_clk net here.
set shift_inputs {}
foreach lane $lane_insts {
    regexp {(\d+)$} [$lane getName] -> index
    lassign [buffers_behind [[$block findBTerm tx_clk$index] getNet]] chain loads
    if {[llength $loads] != 1} {
        error "cts: tx_clk$index reaches [llength $loads] cells behind its buffers, not one clock mux"
    }
    set mux [lindex $loads 0]
    set terms {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_port [$iterm getNet] scan_clk]} {
            lappend terms [[$iterm getMTerm] getName]
            $iterm disconnect
        }
    }
    if {![llength $terms]} {
        error "cts: the clock mux of tx_clk$index takes no scan_clk"
    }
    dict set shift_inputs $index [list [$mux getName] $terms]
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Fast buffers keep each level near 30 ps; the clock gates of the load port
# are copied next to their registers.  The tree may spread its registers by
# 35 ps: at 25 ps the builder balanced the far corners with more levels,
# and on one placement the registers came 37 ps later.

set clock_root    BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew 35 -clone_clock_gates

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
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
# Each branch starts at a buffer beside the tree's root buffer, on the net
# behind it, and the tree builder builds the branch below that buffer with
# the functional tree held as it stands.  Buffers ahead of the branch's
# first buffer then delay it to its aim.  A branch buffered by hand, with its
# buffers at the middle of each group, ended 165 ps late: the memories'
# clock pins lie on the array's outer edges, and each group's net was long.

set root_net    [[[dict get $mux_of core_clk] findITerm Y] getNet]
set root_buffer [lindex [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set source_net  [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] root_x root_y
set root_xy [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Pins are named as INSTANCE/PIN.  Returns the input pin of the branch's
# first buffer.
proc build_branch {name source_net pins {buffers {}}} {
    global root_xy clock_root clock_buffers
    if {![llength $buffers]} {
        set buffers $clock_buffers
    }
    foreach pin $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst term
        [[[ord::get_db_block] findInst $inst] findITerm $term] connect $source_net
    }
    set head [insert_buffer -buffer_cell $clock_root -load_pins [get_pins $pins] -location $root_xy \
        -buffer_name $name -net_name $name]
    detailed_placement
    estimate_parasitics -placement
    set standing [get_cells {clkbuf_* *_clock* *u_icg*}]
    set_dont_touch $standing
    set net [[[[ord::get_db_block] findInst [get_full_name $head]] findITerm Y] getNet]
    clock_tree_synthesis -clk_nets [list [$net getName]] \
        -root_buf $clock_root -buf_list $buffers -max_skew 20
    unset_dont_touch $standing
    return [get_full_name $head]/A
}

# The lanes' branch reaches lanes 0 and 7, about 400 um from the root.
# Built from the two strongest buffers only, it took 10 ps less than with
# the full list.
set lane_head   [build_branch lane_clock   $root_net $lane_pins {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}]
set memory_head [build_branch memory_clock $root_net $memory_pins]
set loop_head   [build_branch loop_clock   $root_net $loop_pins]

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

proc arrivals {scene} {
    global lane_pins
    set groups  [offset_groups]
    set top     [mean [lmap pin [dict get $groups registers] { clock_arrival $pin $scene core_clk }]]
    set inside  [lane_insertion [lindex [split $scene _] 0]]
    set lane    [mean [lmap pin $lane_pins { expr {[clock_arrival [get_pins $pin] $scene core_clk] + $inside} }]]
    list $top $lane
}

# Buffers ahead of a branch's first cell until its pins' mean arrival at SS
# reaches aim less 5 ps; each adds about 15 ps.  Returns that mean.
proc delay_branch {name head_pin pins aim} {
    for {set step 0} {$step < 16} {incr step} {
        set now [mean [lmap pin $pins { clock_arrival [get_pins $pin] SS core_clk }]]
        if {$now >= $aim - 5.0} {
            break
        }
        set head [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins $head_pin] \
            -buffer_name ${name}_delay -net_name ${name}_delay]
        set head_pin [get_full_name $head]/A
        detailed_placement
        estimate_parasitics -placement
    }
    return $now
}

# The lanes' registers come last: their branch is the longest, and each lane
# adds about 120 ps inside.  The ordinary registers are delayed, by buffers
# ahead of the tree's root buffer, until the lanes' registers are at most
# lane_lead after them.  The lead splits the margin between the two clock
# limits: on the routed top, flat at SS, a lead of 75 ps gave 343.7 ps of
# insertion (limit 350) and 71.7 ps of skew (limit 100), and 85 ps gave
# 331.5 and 92.6 ps.  The aims of the scheduled groups then count from the
# ordinary registers' mean at SS.  A branch that comes out later than its
# aim is not cut back here: the offset report and the own checks show it.
set lane_lead 71.0
lassign [arrivals SS] register_mean lane_mean
set register_aim [expr {max($register_mean, $lane_mean - $lane_lead)}]
set register_pins [dict get [offset_groups] registers]
set register_mean [delay_branch register_clock [get_full_name [get_pins [$root_buffer getName]/A]] \
    [lmap pin $register_pins { get_full_name $pin }] $register_aim]
puts [format "cts: SS registers at %.1f ps, aim %.1f ps, lane registers %.1f ps" $register_mean $register_aim $lane_mean]

set inside_SS [lane_insertion SS]
foreach {name head pins aim} [list \
        memory_clock $memory_head $memory_pins [expr {$register_mean + [lindex [dict get $offset_plan mem_sram] 0]}] \
        loop_clock   $loop_head   $loop_pins   [expr {$register_mean + [lindex [dict get $offset_plan mem_loop] 0]}] \
        lane_clock   $lane_head   $lane_pins   [expr {$register_mean - $inside_SS}]] {
    set now [delay_branch $name $head $pins $aim]
    puts [format "cts: SS %s at %.1f ps, aim %.1f ps, registers %.1f ps" $name $now $aim $register_mean]
}

foreach scene {SS FF} {
    lassign [arrivals $scene] top lane
    puts [format "cts: %s registers %.1f ps, lane registers %+.1f ps" $scene $top [expr {$lane - $top}]]
}

# ------------------------------------------------------------------------------
# Transmit clocks in shift mode
# ------------------------------------------------------------------------------
# A lane's two clock pins must receive scan_clk within the window that the
# specification gives and the lane's shift constraints allow.  Each
# transmit mux takes its scan inputs from the net that drives its lane's
# core_clk pin, through an AND with test_mode placed beside that pin, so
# the two paths share all but their last cells and track over corners.  The
# AND keeps core_clk off the mux in the functional mode, where the mux's
# scan inputs would pass it whenever tx_clk is high.

set test_net [[$block findBTerm test_mode] getNet]
foreach iterm [$test_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set test_net [[[$iterm getInst] findITerm Y] getNet]
        break
    }
}

set gate_master [[ord::get_db] findMaster AND2x6_ASAP7_75t_SL]
foreach lane $lane_insts {
    regexp {(\d+)$} [$lane getName] -> index
    lassign [dict get $shift_inputs $index] mux_name terms
    set mux      [$block findInst $mux_name]
    set core_pin [$lane findITerm core_clk]

    set gate [odb::dbInst_create $block $gate_master tx_shift_gate$index]
    set net  [odb::dbNet_create $block tx_shift_clock$index]
    $net setSigType CLOCK
    [$gate findITerm A] connect [$core_pin getNet]
    [$gate findITerm B] connect $test_net
    [$gate findITerm Y] connect $net
    foreach term $terms {
        [$mux findITerm $term] connect $net
    }

    set pin_box [$core_pin getBBox]
    $gate setLocation [$pin_box xMin] [expr {[[$lane getBBox] yMax] + 540}]
    $gate setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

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
# scan_clk reaches the core_clk mux at the north edge and the pclk mux on
# the west edge on one net from the east edge, and a tree on that net alone
# carries it there.

# The functional trees are held as they are, or the builder resizes them
# for the scan clock.

set functional_tree [get_cells {clkbuf_* lane_clock* memory_clock* loop_clock* apb_clock_delay* tx_shift_gate* *u_icg*}]
set_dont_touch $functional_tree

set scan_net [[$block findBTerm scan_clk] getNet]
read_modes {func constraints/injector_func.sdc shift constraints/injector_shift.sdc}
set_mode shift
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$scan_net getName]] -root_buf $clock_root -buf_list $clock_buffers -max_skew 40
set_mode func
unset_dont_touch $functional_tree
estimate_parasitics -placement

# Each lane's tx_clk pin after its core_clk pin in shift mode
proc shift_windows {} {
    global lane_insts
    set_mode shift
    foreach scene {SS_shift FF_shift} {
        set lags {}
        foreach lane $lane_insts {
            set core [clock_arrival [get_pins [$lane getName]/core_clk] $scene scan_clk]
            set tx   [clock_arrival [get_pins [$lane getName]/tx_clk]   $scene scan_clk]
            lappend lags [format %.1f [expr {$tx - $core}]]
        }
        puts "cts: $scene tx_clk pin after core_clk pin, lanes 0 to 7: $lags ps"
    }
    set_mode func
}
shift_windows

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

# test_mode is held in both modes, so the estimate gives the nets behind it
# no wires and repair leaves them.  Its inverted copy reaches all ten clock
# muxes, and with the core_clk mux at its port that net read 457 ps of slew
# at sign-off against a limit of 320.  Its nets are repaired once more with
# test_mode free in the functional mode, and the constraints are read again
# afterwards.
#
# The placement's estimates also price long nets far below their routed
# slew: a flop's output that feeds its own logic and, 87 um away, the next
# flop of a pclk scan chain read at most 235 ps here and 373 ps routed,
# against a limit of 320.  This pass therefore also buffers every net
# longer than 100 um.
set_mode func
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -max_wire_length 100
read_modes {func constraints/injector_func.sdc shift constraints/injector_shift.sdc}
estimate_parasitics -placement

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
shift_windows
