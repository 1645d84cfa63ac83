# ==============================================================================
# lane_flat.sdc    Lane exceptions restated for flat timing of the top
# ==============================================================================
# Read after injector_func.sdc when the lanes are timed from their netlists
# instead of their abstracts.  Units are the library's: ps and fF.

set core_period 891.1
set tx_period   2495.0

# ------------------------------------------------------------------------------
# Crossings between core_clk and each tx_clkN
# ------------------------------------------------------------------------------
# Inside each lane the clocks meet only at Gray pointers, the FIFO clear
# handshake and FIFO words read once the synchronized pointer shows them, as
# the lane's own constraints state.  Each path is bounded to the core_clk
# period and its hold check is dropped.

foreach lane {0 1 2 3 4 5 6 7} {
    set_max_delay  $core_period -ignore_clock_latency -from [get_clocks core_clk]     -to [get_clocks tx_clk$lane]
    set_max_delay  $core_period -ignore_clock_latency -from [get_clocks tx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold                              -from [get_clocks core_clk]     -to [get_clocks tx_clk$lane]
    set_false_path -hold                              -from [get_clocks tx_clk$lane] -to [get_clocks core_clk]
}

# ------------------------------------------------------------------------------
# Configuration and status handshakes
# ------------------------------------------------------------------------------
# Both levels bound their half of these crossings to half a tx_clk period at
# the lane pins.  Across the whole path the bound is one tx_clk period, and
# the hold checks stay dropped because the far side samples only through
# synchronizers or while a synchronized request holds the word still.

set lane_inputs  [get_pins {u_lane*/cfg_req u_lane*/cfg_delay[*] u_lane*/sts_ack}]
set lane_outputs [get_pins {u_lane*/cfg_ack u_lane*/cfg_loaded u_lane*/sts_req u_lane*/sts_data[*]}]

set_max_delay  $tx_period -ignore_clock_latency -through $lane_inputs
set_false_path -hold                            -through $lane_inputs
set_max_delay  $tx_period -ignore_clock_latency -through $lane_outputs
set_false_path -hold                            -through $lane_outputs
