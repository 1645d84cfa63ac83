# ==============================================================================
# lane_shift.sdc    Lane constraints in scan shift mode
# ==============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The top's clock muxes put scan_clk on both clock ports in this mode.  The
# top takes the transmit mux's scan clock from the lane's core_clk branch,
# so it reaches tx_clk 40 to 120 ps after core_clk at every corner.  The copy
# at tx_clk is a clock of its own, scan_clk_tx, 80 ps late, and the paths
# between the two take the other 40 ps each way as uncertainty.  An early
# and late source latency would also part launch and capture inside
# scan_clk_tx and at its ports.

create_clock -name scan_clk    -period 10000.0 [get_ports core_clk]
create_clock -name scan_clk_tx -period 10000.0 [get_ports tx_clk]

set_clock_latency -source 80.0 [get_clocks scan_clk_tx]

set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk scan_clk_tx}]
set_clock_uncertainty -hold    8.0 [get_clocks {scan_clk scan_clk_tx}]

# Lag window between the two
set_clock_uncertainty -setup 340.0 -from [get_clocks scan_clk]    -to [get_clocks scan_clk_tx]
set_clock_uncertainty -setup 340.0 -from [get_clocks scan_clk_tx] -to [get_clocks scan_clk]
set_clock_uncertainty -hold   48.0 -from [get_clocks scan_clk]    -to [get_clocks scan_clk_tx]
set_clock_uncertainty -hold   48.0 -from [get_clocks scan_clk_tx] -to [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, the clock gates are
# held open and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         5.0                               [all_outputs]

# ------------------------------------------------------------------------------
# Scan and functional ports against scan_clk
# ------------------------------------------------------------------------------
# The test controller gives 3.0 ns each way.  The functional ports come
# from or go to registers of the top that shift on the same clock, and
# take the same budget.

# Ports of the core_clk chains and the read bus
set scan_outside [at_mean_arrival scan_clk]
set core_in      [get_ports {scan_in[0] scan_in[1] scan_en test_mode rd_* core_rst_n}]
set core_out     [get_ports {scan_out[0] scan_out[1]}]

set_input_delay  {*}$scan_outside -max 3000.0 $core_in
set_input_delay  {*}$scan_outside -min    0.0 $core_in
set_output_delay {*}$scan_outside -max 3000.0 $core_out
set_output_delay {*}$scan_outside -min    0.0 $core_out

# Ports of the tx_clk chains and the PHY word
set tx_outside [at_mean_arrival scan_clk_tx]
set tx_in      [get_ports {scan_in[2] scan_in[3]}]
set tx_out     [get_ports {scan_out[2] scan_out[3] phy_data*}]

set_input_delay  {*}$tx_outside -max 3000.0 $tx_in
set_input_delay  {*}$tx_outside -min    0.0 $tx_in
set_output_delay {*}$tx_outside -max 3000.0 $tx_out
set_output_delay {*}$tx_outside -min    0.0 $tx_out

# ------------------------------------------------------------------------------
# Asynchronous ports
# ------------------------------------------------------------------------------
# The handshake ports and tx_rst_n keep their functional bounds, which are
# tighter than any shift path needs.  Their hold checks stay dropped for the
# reasons given in the functional constraints.

set async_in  [get_ports {tx_rst_n cfg_req cfg_delay* sts_ack}]
set async_out [get_ports {cfg_ack cfg_loaded sts_req sts_data*}]

# Functional bounds kept, no hold check on these asynchronous ports
set_max_delay  1247.5 -ignore_clock_latency -from $async_in
set_max_delay  1247.5 -ignore_clock_latency -to   $async_out
set_false_path -hold                        -from $async_in
set_false_path -hold                        -to   $async_out
