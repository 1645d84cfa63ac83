# ==============================================================================
# injector_shift.sdc    Scan shift constraints of the top level
# ==============================================================================
# Units are the library's: ps and fF.

set scan_period     10000.0

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0                          [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every clock mux selects scan_clk and every scan flop takes its scan input,
# so scan_clk alone clocks the whole block.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks reach only the deselected side of the clock muxes
# here, so no path starts from them; they are held at 0 for the analysis.
set_case_analysis 0 [get_ports {core_clk pclk tx_clk*}]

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
# Ports (scan_clk)
# ------------------------------------------------------------------------------
# The tester drives and samples every data port against scan_clk.

set scan_outside  [at_mean_arrival scan_clk]
set data_inputs   [get_ports {scan_in[*] ld_valid ld_addr[*] ld_data[*] ttc_orbit ttc_bx_reset
                              apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set reset_ports   [get_ports {core_rst_n presetn tx_rst*_n}]

set_input_delay  {*}$scan_outside -max 3000.0 $data_inputs
set_input_delay  {*}$scan_outside -min    0.0 $data_inputs
set_output_delay {*}$scan_outside -max 3000.0 [all_outputs]
set_output_delay {*}$scan_outside -min    0.0 [all_outputs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The reset synchronizers are clocked by scan_clk here and held released by
# test_mode, so a reset pin is still bounded by the scan period.
set_max_delay -ignore_clock_latency $scan_period -from $reset_ports
set_false_path -hold                             -from $reset_ports
