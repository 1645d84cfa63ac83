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
# channels, and the row of 8 lanes and 7 channels must stay within the top's
# 413 um core: a lane outline is 42.12 um wide, a core of 760 sites with
# 0.54 um at either side.  The height follows from the placed cell area at
# 58% utilization.  The first placement at WORD_DELAY_DEPTH 16 held 2183 um2
# of cells and taps:
#   2183 um2 / 0.58 / 41.04 um = 91.7 um, rounded up to 340 rows of 0.27 um.
# 1.08 um above and below the core keep the pins clear of the outer rows, so
# the outline is 42.12 by 93.96 um.

set sites   760
set rows    340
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
