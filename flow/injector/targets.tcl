# ==============================================================================
# targets.tcl    Top floorplan and scan targets
# ==============================================================================
# Read by the floorplan, its check, the abstract and the reserved-track check,
# so all hold the same values.

# Placed cells and lane footprints over the core free of memories, in percent
set target(utilization)         46.0
set target(utilization_band)    2.0
set target(utilization_free_of) {fakeram7_256x256}

# Lanes in one row, west to east (a regular expression), channels in um
set target(channel_blocks) {^u_lane\d+$}
set target(channel_max)    12.0

# Ports by edge, as get_ports patterns
set target(north) {ld_* core_clk}
set target(south) {phy*_data* tx_clk* tx_rst*}
set target(west)  {ttc_* apb_* core_rst_n pclk presetn}
set target(east)  {scan_* test_mode}

# core_clk enters on the north edge within 0.5 um of the memory array's
# centre line, with every other pin at least 2 um away
set target(clock_entry) {core_clk fakeram7_256x256 0.5 2.0}

# Signal and supply metal
set target(top_layer)    M7
set target(supply_layer) M7

# Every third M7 track stays free for the chip: {layer offset pitch} in um
set target(reserved_tracks) {M7 0.016 0.192}

# Pins stay this far from the die corners, in um
set target(corner_keepout) 1.0

# Lanes upright, memories in mirrored pairs with their pins facing a 12 um
# channel and their read outputs facing the channel between the rows
set target(macro_orient) {u_lane* {R0} *u_sram {R0 MY MX R180}}
set target(facing)       {fakeram7_256x256 rd_out[0]}
set target(facing_gap)   12.0

# Scan chains: clock, scan input, scan output
set target(chains) {
    {core_clk scan_in[0] scan_out[0]}
    {core_clk scan_in[1] scan_out[1]}
    {core_clk scan_in[2] scan_out[2]}
    {pclk     scan_in[3] scan_out[3]}
}
set target(first_stage) {*stage1_q*}

# The early-clocked loop registers close chain 2, but for one ordinary flop
# that drives the scan output at the mean clock arrival
set target(chain_tail) {scan_in[2] u_slot_sched?u_loop?* 1}

# Spare groups by region, and where each region lies against the macros
set target(spare_groups) {loop 8 readbus 6 load 4 apb 1 ttc 1}
set target(spare_area) {
    loop    {between_rows fakeram7_256x256}
    readbus {between lane fakeram7_256x256}
    load    {above fakeram7_256x256}
    apb     {west_of fakeram7_256x256}
    ttc     {west_of fakeram7_256x256}
}
