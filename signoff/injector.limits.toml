# ==============================================================================
# injector.limits.toml    Specification limits of the injector top level
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Twice the estimate of 15,000 cells of the top's own logic
cells = 30000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The first entry that matches a clock binds, so every entry names its mode.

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
name           = ["tx_clk*"]
modes          = ["func"]
period_ns      = 2.495
uncertainty_ns = [0.008, 0.0748]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name      = ["ld_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name     = ["ttc_*"]
modes    = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The PHY captures with the serializer's own clock, so the budget counts
# from the tx_clk pin edge and the block's insertion delay is spent from it.
[[timing.port]]
name      = ["phy*"]
modes     = ["func"]
output_ns = [0.0, 0.87]
against   = "pin"

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------
# Static IR drop of 3% per rail is shared as 2.0% here and 1.0% in a lane,
# and is judged at the slow corner like the other targets.

[limits]
ir_drop_pct = 2.0

[power]
corner                    = "SS"
macro_mw.fakeram7_256x256 = 5.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ------------------------------------------------------------------------------
# Throughput and header latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_payload_bits_per_crossing"
min    = 512

[[goal]]
figure = "bench_max_header_latency_ns"
max    = 30.0

[[goal]]
figure = "header_latency_spread_ns"
value  = "bench_max_header_latency_ns - bench_min_header_latency_ns"
max    = 2.495

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Fixed at RTL freeze from the 46% utilization of the area left free by the
# SRAMs: top cells and the eight lane footprints (37,842 um2) over 0.46, the
# 16 SRAMs (44,688 um2) and the core margins give about 130,000 um2.

[[goal]]
figure = "die_area_um2"
max    = 130000
