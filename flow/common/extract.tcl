# ==============================================================================
# extract.tcl    Parasitics of a routed layout for the timer
# ==============================================================================

# The kit's rules and technology LEF give the cuts no resistance, so they get
# the platform's wire values, in ohms, as sign-off gives them.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# The layout tool's own extractor reads 5 to 12% more capacitance and 1 to 2%
# less resistance than OpenROAD's, which sign-off runs, from the same rules
# and cuts.  The layout therefore goes to OpenROAD as DEF, and its SPEF is
# read back.
proc extract_routed {spef} {
    global platform cut_ohms lef_files
    set stem [file rootname $spef]
    write_def $stem.def

    set script [open $stem.extract.tcl w]
    foreach lef $lef_files {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $stem.def]
    dict for {layer ohms} $cut_ohms {
        puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
    puts $script [list write_spef $spef]
    close $script

    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $stem.extract.tcl >& $stem.extract.log
    file delete $stem.def
    read_spef $spef
}
