# ==============================================================================
# synth.tcl    Synthesis of one level for ASAP7 at the slow corner
# ==============================================================================
# Run by gatesyn from the project's root; make passes the design through the
# environment (SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_NETLIST, SYNTH_REPORTS).

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# RVT is read first, so that units and the default flip-flops, ties and
# clock cells come from it.  LVT and SLVT follow for the late paths of the
# core_clk domain; the SLVT share is held to the specification's limit at
# the end of the run.

set platform $::env(PLATFORM_DIR)
set corner   SS

foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out
# The fractional-drive cells have poor pin access on the kit's tracks.
# Scan flops are put in by the flow, which swaps each DFFHQN for its SDFH
# twin, so the two flops with a Q output and no scan twin are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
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
