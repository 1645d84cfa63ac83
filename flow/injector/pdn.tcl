# ==============================================================================
# pdn.tcl    Power grid of the top level
# ==============================================================================

source [file dirname [info script]]/views.tcl
read_db $::env(INJECTOR_BUILD)/floorplan.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M7 allows 32 nm wires or 160 nm and wider ones, and the wide ones need 72 nm
# of space, which no gap between two reserved tracks can give.  The M7 straps
# are therefore single tracks: VSS on the first and VDD on the second free
# track of one 192 nm period, every 28 periods.  The offset gives the first
# strap's centre from the core's west edge, so both land on free tracks.

set core_x0     [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_period   0.192
set m7_first    0.080
set m7_width    0.032
set m7_offset   [expr {$m7_first - $core_x0}]
set m7_offset   [expr {$m7_offset - floor($m7_offset / $m7_period) * $m7_period}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.032 \
    -pitch [expr {28 * $m7_period}] -offset [expr {$m7_offset + 2 * $m7_period}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default V6 arrays put cuts 34 nm apart, under the 45 nm that the
# rule deck wants, so the cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Memories and lanes
# ------------------------------------------------------------------------------
# The memories' supply pins are M4 bars across the whole macro, reached by the
# core's M5 straps above them.  Each lane's M5 straps meet the core's M6 straps.

define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram7_256x256 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memory -layers {M4 M5}

define_pdn_grid -name lane -voltage_domains CORE -macro -cells lane \
    -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid lane -layers {M5 M6}

pdngen

write_db $::env(INJECTOR_BUILD)/pdn.odb
