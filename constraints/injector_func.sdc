# ==============================================================================
# injector_func.sdc    Functional mode constraints of the top level
# ==============================================================================
# Units are the library's: ps and fF.

set core_period     891.1
set tx_period       2495.0
set apb_period      10000.0
set lanes           {0 1 2 3 4 5 6 7}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk     -period $apb_period  [get_ports pclk]
foreach lane $lanes {
    create_clock -name tx_clk$lane -period $tx_period [get_ports tx_clk$lane]
}

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}]  [get_clocks pclk]
set_clock_uncertainty -setup [expr {0.03 * $tx_period}]   [get_clocks tx_clk*]
set_clock_uncertainty -hold  8.0                          [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The clock muxes at the clock ports pass the functional clocks, and the
# scan flops and clock gates take functional data, only while both are 0.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk reaches only the deselected side of the clock muxes here, so no
# path starts from it; it is held at 0 for the analysis.
set_case_analysis 0 [get_ports scan_clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory has a typical view only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         5.0                               [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Load port (core_clk)
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set load_inputs  [get_ports {ld_valid ld_addr[*] ld_data[*]}]

set_input_delay  {*}$core_outside -max 445.0 $load_inputs
set_input_delay  {*}$core_outside -min   0.0 $load_inputs
set_output_delay {*}$core_outside -max 445.0 [get_ports ld_ready]
set_output_delay {*}$core_outside -min   0.0 [get_ports ld_ready]

# ------------------------------------------------------------------------------
# Timing inputs (core_clk)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 490.0 [get_ports {ttc_orbit ttc_bx_reset}]
set_input_delay  {*}$core_outside -min   0.0 [get_ports {ttc_orbit ttc_bx_reset}]

# ------------------------------------------------------------------------------
# APB (pclk)
# ------------------------------------------------------------------------------

set apb_outside  [at_mean_arrival pclk]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 4000.0 $apb_inputs
set_input_delay  {*}$apb_outside -min    0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000.0 $apb_outputs
set_output_delay {*}$apb_outside -min    0.0 $apb_outputs

# ------------------------------------------------------------------------------
# PHY outputs (tx_clk0 to tx_clk7)
# ------------------------------------------------------------------------------
# The PHY captures with the serializer's own clock, so these budgets count
# from the tx_clk pin edge and the lane's insertion delay is spent from them.

foreach lane $lanes {
    set_output_delay -clock tx_clk$lane -max 870.0 [get_ports phy${lane}_data[*]]
    set_output_delay -clock tx_clk$lane -min   0.0 [get_ports phy${lane}_data[*]]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through a synchronizer
# in its own domain, so its pin is bounded by that domain's period alone.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold                             -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $apb_period  -from [get_ports presetn]
set_false_path -hold                             -from [get_ports presetn]
set_max_delay -ignore_clock_latency $tx_period   -from [get_ports tx_rst*_n]
set_false_path -hold                             -from [get_ports tx_rst*_n]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Configuration words go from pclk to core_clk as held words behind a
# synchronized request, and status comes back the same way, so each path only
# needs to settle within the faster period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk]     -to [get_clocks core_clk]
set_false_path -hold                             -from [get_clocks pclk]     -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold                             -from [get_clocks core_clk] -to [get_clocks pclk]

set lane_inputs  [get_pins {u_lane*/cfg_req u_lane*/cfg_delay[*] u_lane*/sts_ack}]
set lane_outputs [get_pins {u_lane*/cfg_ack u_lane*/cfg_loaded u_lane*/sts_req u_lane*/sts_data[*]}]

# Each lane takes its word delay, its request and the status acknowledge
# from pclk registers, and returns its acknowledge, loaded flag, status and
# status request to pclk synchronizers and held-word captures.  The lane
# bounds its half of every such path to half a tx_clk period, and these
# lines bound the top's half alike, so a crossing settles within one tx_clk
# period end to end.
set_max_delay -ignore_clock_latency [expr {$tx_period / 2}] -to      $lane_inputs
set_false_path -hold                                        -to      $lane_inputs
set_max_delay -ignore_clock_latency [expr {$tx_period / 2}] -through $lane_outputs
set_false_path -hold                                        -through $lane_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Each scan port is timed against the clock of its chain, so that cutting
# the scan paths below leaves no crossing unbounded: chains 0 to 2 shift on
# core_clk and chain 3 on pclk at the top, and in lane N chains 4N+4 and
# 4N+5 on core_clk and chains 4N+6 and 4N+7 on tx_clkN.

set chain_clocks {core_clk core_clk core_clk pclk}
foreach lane $lanes {
    lappend chain_clocks core_clk core_clk tx_clk$lane tx_clk$lane
}
foreach clock [lsort -unique $chain_clocks] {
    set outside($clock) [at_mean_arrival $clock]
}
for {set chain 0} {$chain < 36} {incr chain} {
    set outside_chain $outside([lindex $chain_clocks $chain])
    set_input_delay  {*}$outside_chain -max 445.0 [get_ports scan_in[$chain]]
    set_input_delay  {*}$outside_chain -min   0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside_chain -max 445.0 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside_chain -min   0.0 [get_ports scan_out[$chain]]
}

# The scan flops keep their scan input check with scan_en at 0, and the last
# flop of each chain still drives its scan output, but scan data moves only
# in shift.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to   [get_ports scan_out[*]]
