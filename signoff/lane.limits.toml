# ==============================================================================
# lane.limits.toml    Specification limits of the lane partition
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Twice the corrected estimate of about 10,000 synthesized cells
cells = 20000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The first entry that matches a clock binds, so every entry names its mode.
# In shift mode scan_clk is created on both clock ports.

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.8911
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = ["tx_clk"]
modes          = ["func"]
period_ns      = 2.495
uncertainty_ns = [0.008, 0.0748]

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------
# Static IR drop of 3% per rail is shared as 2.0% at the top and 1.0% here,
# and is judged at the slow corner like the other targets.

[limits]
ir_drop_pct = 1.0

[power]
corner = "SS"

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Fixed at RTL freeze from the 58% utilization of the placed lane: about
# 2,200 um2 of placed cells over 0.58 and the core margins give 4,000 um2.

[[goal]]
figure = "die_area_um2"
max    = 4000
