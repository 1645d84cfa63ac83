# ==============================================================================
# model.tcl    Top timing model of one mode at one corner
# ==============================================================================
# One session for each corner: with several loaded, every model would get
# the slow corner's clock-to-output and hide hold misses at the chip.  Each
# mode gets a session of its own too, since the clock muxes give the timer
# no way to time one mode's clock while the other's is held.

# One mode, read as the corners' own, so no shift scenes
set functional_only 1
source [file dirname [info script]]/corner_views.tcl
source flow/common/extract.tcl
source flow/common/generated.tcl

set corner [lindex $corners 0]
set model  $::env(INJECTOR_MODEL_LIB)
set spef   $::env(INJECTOR_MODEL_SPEF)
file mkdir [file dirname $model] [file dirname $spef]

read_db $::env(INJECTOR_BUILD)/final.odb
source $platform/setRC.tcl

# The functional session extracts the layout, and the shift session of the
# same corner reads the SPEF that it wrote.
switch $::env(INJECTOR_MODEL_PARASITICS) {
    extract { extract_routed $spef }
    read    { read_spef $spef }
    default { error "model: INJECTOR_MODEL_PARASITICS must be extract or read" }
}

# The constraints are the mode's own without the driving cell of the
# inputs, whose delay the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(INJECTOR_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name injector_$corner -cell_name injector $model
mark_generated $model "make injector-views (flow/injector/model.tcl)"
report_clock_latency -digits 1
