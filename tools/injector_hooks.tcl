# ==============================================================================
# injector_hooks.tcl    Router options called by the top's layout scripts
# ==============================================================================

# repair_design leaves the nets of ports under case analysis (scan_en and
# test_mode) with all their loads unless told otherwise, by an option of the
# router's own.
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}
