# ==============================================================================
# model.tcl    Top timing model and parasitics at one corner
# ==============================================================================
# One session for each corner: with several loaded, every model would get
# the slow corner's clock-to-output and hide hold misses at the chip.

set functional_only 1
source [file dirname [info script]]/corner_views.tcl
source flow/common/extract.tcl
source flow/common/generated.tcl

set corner [lindex $corners 0]
set views  $::env(INJECTOR_VIEWS)
file mkdir $views

read_db $::env(INJECTOR_BUILD)/final.odb
source $platform/setRC.tcl
extract_routed $views/injector_$corner.spef

# The constraints are the functional ones without the driving cell of the
# inputs, whose delay the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(INJECTOR_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name injector_$corner -cell_name injector $views/injector_$corner.lib
mark_generated $views/injector_$corner.lib "make injector-views (flow/injector/model.tcl)"
report_clock_latency -digits 1
