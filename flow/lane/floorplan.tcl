# ==============================================================================
# floorplan.tcl    Lane outline, taps and scan flops
# ==============================================================================

source flow/common/kit.tcl
source flow/common/scan_swap.tcl
source flow/lane/targets.tcl

read_verilog $::env(LANE_NETLIST)
link_design lane
read_sdc constraints/lane_func.sdc

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The eight lanes stand in a row under the top's SRAM array with 10 um
# channels.  The top's utilization target (46% of the core left free by the
# SRAMs, lanes counted at their footprint) and its 1.2 aspect fix the top core
# at about 382 x 319 um for the lane area below, so the row of 8 lanes and 7
# channels may be 382 um wide: a lane outline of 39.04 um, a core of 703
# sites with 0.54 um at either side.  The height follows from the placed cell
# area at 58% utilization.  The first placement at WORD_DELAY_DEPTH 16 held
# 2183 um2 of cells and taps:
#   2183 um2 / 0.58 / 37.96 um = 99.2 um, rounded up to 368 rows of 0.27 um.
# 1.08 um above and below the core keep the pins clear of the outer rows, so
# the outline is 39.04 by 101.52 um.

set sites   703
set rows    368
set margins {1.08 1.08 0.54 0.54}

initialize_floorplan -site asap7sc7p5t -sites $sites -rows $rows -core_space $margins

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$target(top_layer) -clock M2-$target(top_layer)

# ------------------------------------------------------------------------------
# Taps and scan flops
# ------------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

set scan_twins {
    {^DFFHQN(x\d+_ASAP7_75t_\w+)$} {SDFH\1}
    {^DFFLQN(x\d+_ASAP7_75t_\w+)$} {SDFL\1}
}
swap_scan_flops $scan_twins scan_en

report_design_area
write_db $::env(LANE_OUT)
