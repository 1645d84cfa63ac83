# ==============================================================================
# injector_synth.tcl    Synthesis of the top level with its hardened lanes
# ==============================================================================
# Run by gatesyn from the project's root; make passes the design through the
# environment (SYNTH_RTL, SYNTH_SDC, SYNTH_NETLIST, SYNTH_REPORTS, INJECTOR_LANE_LIB).
# The lane is a black box timed by its placed Liberty view, and each memory
# is a macro of the kit.

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# RVT is read first, so that units and the default flip-flops, ties and clock
# cells come from it.  The memory's view is in ns and comes last.

set platform $::env(PLATFORM_DIR)
set corner   SS

foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
read_liberty $::env(INJECTOR_LANE_LIB)
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out
# The fractional-drive cells have poor pin access on the kit's tracks.  Scan
# flops are put in by the flow, which swaps each DFFHQN for its SDFH twin, so
# the two flops with a Q output and no scan twin are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each bank wrapper stays whole, so that its read gate is placed at its
# memory's pins and the gather sees only gated data.
set_keep_hierarchy mem_bank

read_rtl -top injector -blackbox lane {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set reports $::env(SYNTH_REPORTS)
file mkdir $reports

synthesize -stages $reports/stages

report_results                    > $reports/results.rpt
report_cell_usage                 > $reports/cells.rpt
report_design_area                > $reports/area.rpt
report_checks -path_count 20      > $reports/timing.rpt

write_netlist $::env(SYNTH_NETLIST)
