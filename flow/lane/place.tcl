# ==============================================================================
# place.tcl    Lane placement at the functional clocks
# ==============================================================================

source flow/common/kit.tcl
source flow/common/scan_stitch.tcl
source flow/lane/targets.tcl
source tools/injector_hooks.tcl

read_db $::env(LANE_IN)
read_sdc constraints/lane_func.sdc
source $platform/setRC.tcl

# The fractional-drive cells have poor pin access on the kit's tracks
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A target density a little above the 58% utilization keeps the logic of a
# stage together and leaves whitespace for the clock tree and hold buffers.
global_placement -timing_driven -density 0.70

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Two chains a clock, as the top numbers them: 0 and 1 on core_clk, 2 and 3
# on tx_clk.

stitch_scan_chains $target(chains) $target(first_stage)

# ------------------------------------------------------------------------------
# Port buffers, repair and legal placement
# ------------------------------------------------------------------------------
# Every port that switches gets a buffer of its own, the scan ports too, so
# port buffers come after stitching.  scan_en and test_mode are held by case
# analysis in these constraints, so their nets are repaired on request.

buffer_ports

estimate_parasitics -placement
repair_design_with_case_ports

detailed_placement
check_placement

write_db $::env(LANE_OUT)
write_def [file rootname $::env(LANE_OUT)].def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

source flow/common/report.tcl
report_stage $::env(LANE_REPORTS) {core_clk tx_clk}
