# ==============================================================================
# place.tcl    Placement of the top level around its lanes
# ==============================================================================

source [file dirname [info script]]/views.tcl
source flow/common/scan_swap.tcl
source flow/common/scan_stitch.tcl
source flow/common/report.tcl
source tools/injector_hooks.tcl

read_db $::env(INJECTOR_BUILD)/pdn.odb
read_sdc constraints/injector_func.sdc
source $platform/setRC.tcl
source [file dirname [info script]]/offsets_ideal.tcl

set block [ord::get_db_block]

# The fractional-drive cells have poor pin access on the kit's tracks
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M2-M7

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

set scan_twins {
    {^DFFHQN(x\d+_ASAP7_75t_\w+)$} {SDFH\1}
    {^DFFLQN(x\d+_ASAP7_75t_\w+)$} {SDFL\1}
}
swap_scan_flops $scan_twins scan_en

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density 0.60

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains 0 to 2 take the core_clk flops in three vertical strips and chain 3
# the pclk flops.  The loop registers are clocked early, so a scan hop from
# one of them into an ordinary flop would miss hold: they close chain 2,
# where only the scan output follows them.

set core_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
set apb_chain   {scan_in[3] scan_out[3]}

set flops_of {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "scan: [$inst getName] has [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    if {$clock eq "core_clk" && [regexp {^u_slot_sched[./]u_loop[./]} [$inst getName]]} {
        set clock loop
    }
    dict lappend flops_of $clock $inst
}
if {[lsort [dict keys $flops_of]] ne {core_clk loop pclk}} {
    error "scan: flops on [dict keys $flops_of], expected core_clk, pclk and loop registers"
}

set core_flops [lsort -command compare_x [dict get $flops_of core_clk]]
set size       [expr {([llength $core_flops] + 2) / 3}]
set loop_flops [lsort -command compare_y [dict get $flops_of loop]]
for {set chain 0} {$chain < 3} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set down  [lsort -command compare_y -decreasing [lrange $strip 0 [expr {$half - 1}]]]
    set up    [lsort -command compare_y [lrange $strip $half end]]
    set order [end_off_first_stage [concat $down $up] {*stage1_q*}]
    if {$chain == 2} {
        set order [concat $order $loop_flops]
    }
    connect_chain $block $order {*}[lindex $core_chains $chain]
    puts "scan: chain $chain, [llength $order] flops on core_clk"
}

set apb_flops [lsort -command compare_x [dict get $flops_of pclk]]
set half      [expr {[llength $apb_flops] / 2}]
set order     [concat [lsort -command compare_y -decreasing [lrange $apb_flops 0 [expr {$half - 1}]]] \
                   [lsort -command compare_y [lrange $apb_flops $half end]]]
connect_chain $block [end_off_first_stage $order {*stage1_q*}] {*}$apb_chain
puts "scan: chain 3, [llength $order] flops on pclk"

# ------------------------------------------------------------------------------
# Port buffers, repair and legal placement
# ------------------------------------------------------------------------------
# scan_en and test_mode are held by case analysis here, so their nets are
# repaired on request.  Setup is repaired at placement already, because the
# write data and the gathered read data cross the whole memory array on
# single nets that only timing repair buffers.

buffer_ports

estimate_parasitics -placement
repair_design_with_case_ports
repair_timing -setup

detailed_placement
check_placement

write_db $::env(INJECTOR_BUILD)/place.odb
write_def $::env(INJECTOR_BUILD)/place.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage $::env(INJECTOR_BUILD)/place {core_clk pclk tx_clk0 tx_clk1 tx_clk2 tx_clk3 tx_clk4 tx_clk5 tx_clk6 tx_clk7}
