# ==============================================================================
# extract.tcl    Parasitics of a routed layout for the timer
# ==============================================================================

# The kit's rules and technology LEF give the cuts no resistance, so they get
# the platform's wire values, in ohms, as sign-off gives them.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

proc extract_routed {spef} {
    global platform cut_ohms
    dict for {layer ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
