# ==============================================================================
# cts.tcl    Lane clock trees and timing repair in both modes
# ==============================================================================

source flow/common/corners.tcl

read_db $::env(LANE_IN)
read_modes {func constraints/lane_func.sdc}
source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# core_clk and tx_clk get trees of their own from strong buffers.  The skew
# limit keeps the port registers well inside the 44.6 ps of the core_clk
# mean that sign-off allows them.

set clock_root    BUFx12_ASAP7_75t_R
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}

estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew 40

# ------------------------------------------------------------------------------
# Balance of the two trees in shift mode
# ------------------------------------------------------------------------------
# In shift mode both trees carry scan_clk.  The tx_clk tree is one level
# deeper, and at SS its registers were 31 ps later than the core_clk ones,
# so the mean arrival fell in the gap between the trees.  The register that
# the port delays take as their reference then depended on the corners
# loaded, and sign-off, with one corner a session, saw 21 ps less hold at
# the read-bus inputs than this flow.  A buffer ahead of the core_clk root
# delays that tree by about the same amount.  The core_clk insertion stays
# far below its 600 ps limit.

set ::clock_tree_built 1
estimate_parasitics -placement

insert_buffer -net core_clk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clock_balance -net_name core_clk_balanced
detailed_placement
estimate_parasitics -placement

foreach corner $corners {
    set core [mean_clock_arrival core_clk $corner]
    set tx   [mean_clock_arrival tx_clk $corner]
    puts [format "cts: mean arrival at %s, core_clk %.1f ps, tx_clk %.1f ps, apart %.1f ps" $corner $core $tx [expr {$tx - $core}]]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, so the
# functional constraints are read again once the tree stands.  The shift
# constraints come in only now, so the trees are built for the functional
# clocks alone.

read_modes {func constraints/lane_func.sdc shift constraints/lane_shift.sdc}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup and hold are repaired at both corners in both modes.  Most hold
# buffers go on the scan links and on the read-bus inputs, whose earliest
# arrival is at the mean clock arrival in shift mode.

# Margins for the step from estimated to extracted wires
set setup_margin 20
set hold_margin  10

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
check_placement

estimate_parasitics -placement

write_db $::env(LANE_OUT)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

source flow/common/report.tcl
source flow/common/scene_report.tcl
report_stage  $::env(LANE_REPORTS) {core_clk tx_clk}
report_scenes $::env(LANE_REPORTS)
