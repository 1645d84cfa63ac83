# ==============================================================================
# lane_model.sdc    Lane constraints for its timing models
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 891.1  [get_ports core_clk]
create_clock -name tx_clk   -period 2495.0 [get_ports tx_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The model serves the top in both modes, so scan_en is left free and the
# scan ports and the D inputs of the scan flops both get their arcs.  The
# top holds scan_en by case analysis in each mode.  test_mode only releases
# the reset synchronizer and stays low.

set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------
# No driving cell on the inputs: the model would count its delay into every
# arc, the clock ports' too, and the top's own drivers stand there.  The
# asynchronous ports keep their hold arcs, which the top's functional
# constraints drop and its shift constraints time.

set_load 5.0 [all_outputs]
