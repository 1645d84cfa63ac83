# ==============================================================================
# late_scan_inputs.sdc    Scan inputs that arrive too late in shift mode
# ==============================================================================

set_input_delay -clock scan_clk -max 9900.0 [get_ports scan_in*]
