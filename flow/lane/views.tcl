# ==============================================================================
# views.tcl    Lane timing model and parasitics at one corner
# ==============================================================================
# One session for each corner: with several loaded, every model would get
# the slow corner's clock-to-output and hide hold misses at the top.

source flow/common/corners.tcl
source flow/common/extract.tcl
source flow/common/generated.tcl

set corner [lindex $corners 0]
set views  $::env(LANE_VIEWS)

read_db $::env(LANE_IN)
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A routed lane is extracted with the kit's rules.  An unrouted one, for an
# early model, is estimated from the placement.

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

if {[is_routed]} {
    extract_routed $views/lane_$corner.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model's constraints leave scan_en free, so the arcs of both modes are
# written, and set no driving cell on the inputs.

set ::clock_tree_built 1
read_sdc $::env(LANE_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name lane_$corner -cell_name lane $views/lane_$corner.lib
mark_generated $views/lane_$corner.lib "make lane-views (flow/lane/views.tcl)"

report_clock_latency -digits 1

# Largest slew at a register clock pin, which sign-off holds to 60 ps at TT
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    foreach edge {rise fall} {
        set slew [expr {[$pin slew $edge max] * 1e12}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "views: clock pin slew at %s at most %.1f ps (%s)" $corner $worst $worst_pin]
