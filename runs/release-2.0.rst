Release 2.0: revision 3, laid out again from its RTL
====================================================

Release 2.0 is built from commit 1a5ab6e.  A clean clone of the repository
at that commit, with the locked limits beside it and build/ as an empty
folder, ran ``make signoff SIGNOFF_THREADS=8``.  It builds both levels from
the RTL to GDS and hand-off views with the flow's four threads, runs the
sign-off command with ``--record`` on the lane and on the top, and then the
project's own target scripts, among them make sync-stages.  The sign-off
command was then run with ``--release`` on the lane and on the top, each
into a folder of its own, and ``make release-views`` wrote the release
folder.  Every step passed.

An earlier release run, of commit 9573e44, passed sign-off and the release
bars but failed two own scripts: the flat timing missed hold at three of
the top's outputs in shift mode at FF, and the committed offset table
listed a trial run's folders among its inputs.  Commits 9497d45 and 88666a5
fix them, and 1a5ab6e holds both.  The run of 9573e44 is kept below for
comparison.

Changes from release 1.2
------------------------

* Revision 3 of the RTL (*sunlight-inj Specification*, section 15): every
  synchronizer into core_clk has three stages, SYNC_COUNT saturates as in
  revision 2, and ID reads 0x534E4A33.  Its RTL freeze is commit 7e72c5f.
* The crossing entries into core_clk require three stages.
* The flow keeps every synchronizer's stages together
  (*Synchronizers of revision 3: stages, placement and MTBF*), and make
  sync-stages checks their placement and MTBF against the targets of the
  specification's section 9.4.
* The top's clock trees run on M6 and M7 with a lane lead of 85 ps
  (*Core clock tree of revision 3: insertion and skew margins*), the lane
  has an eighth spare group, and the repair on routed wires mends hold to
  3 ps and puts buffers ahead of the top-driven outputs for their hold in
  shift mode (88666a5).
* The testbench checks the moved latencies and runs revision 2's
  saturation sequence in +test=reset_core, and the start rule's race
  replay is fixed.
* Revision 2's patches, configuration, layout script and views left the
  build.  Release 1.2 builds from commit cb4269b.

Sign-off
--------

The verdicts of the two runs of make signoff and of the two release runs
are listed below.  In runs/runs.csv they are lane-signoff-8,
injector-signoff-10, lane-release-5 and injector-release-4.

.. code-block:: text

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, levels,
        faults, record
    SIGNOFF PASS injector: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, antenna, levels,
        faults                                              (--release)
    SIGNOFF PASS injector: 31 passed; not applicable: frozen, antenna, faults
                                                            (--release)

The lock check ran and passed in every run.  make signoff recorded the
figures in runs/signoff.csv, which is committed after the release commit.
The committed abstracts equal the built ones in both runs (rebuilt), and
the top's run judged the lane's GDS through the lane's own run (levels).
The lane's figures equal those of the run of 9573e44 to the last digit,
since its inputs did not change.

The main figures of release 1.2 and of release 2.0 are listed below.

=============================  ===============  ===============  ================================
Figure                         release 1.2      release 2.0      Why it moved
=============================  ===============  ===============  ================================
setup slack, SS, top           +17.0 ps         +100.0 ps        the counters' saturation is
                                                                 synthesized with them, not made
                                                                 of spares; the worst path is
                                                                 ttc_orbit into orbit_q
hold slack, FF, top            +10.8 ps         +5.4 ps          new placement and tree; the worst
                                                                 end is a scan hop of the load port
setup slack, SS, lane          +90.1 ps         +69.2 ps         new layout; the worst path is the
                                                                 core_rst_n input into a FIFO
                                                                 entry's clock gate
hold slack, FF, lane           +8.3 ps          +7.6 ps
cell area, top                 6,036.5 um2      5,550.6 um2      fewer hold and repair buffers;
                                                                 134 output buffers
cell area, lane                2,326.4 um2      2,344.1 um2      29 more spares, third stages
wire length, top               1,149,927 um     1,113,222 um
power, top                     158.7 mW         158.1 mW         the lanes count 8 x 2.06 mW from
                                                                 the lane's own run (below)
clock network power, top       not recorded     2.79 mW
power, lane                    2.02 mW          2.06 mW
static IR drop, top / lane     0.87% / 0.18%    0.81% / 0.23%
coverage, top                  99.1% / 97.9%    99.1% / 98.0%
mutants, top                   96.7% / 90%      93.3% / 90%      a new draw on the changed RTL
header latency, every run      17.796 to        17.822 ns        the bench prints the figure in
                               17.822 ns                         the runs at nominal clocks only
=============================  ===============  ===============  ================================

Own checks
----------

The own target scripts ran on the routed design with the sign-off
command's netlists and parasitics, and every one passed.  The table gives
release 1.2, the run of 9573e44 and the release run of 1a5ab6e.

=============================================  =====================  =====================  =====================
Check                                          Release 1.2            Run of 9573e44         Release 2.0 (1a5ab6e)
=============================================  =====================  =====================  =====================
flat timing, func, setup at SS                 +17.0 ps               +34.1 ps               +34.1 ps
flat timing, func, hold at SS / FF             +30.7 / +8.3 ps        +24.1 / +5.4 ps        +24.1 / +5.4 ps
flat timing, shift, hold at SS / FF            +30.7 / +12.0 ps       +10.4 / -6.8 ps,       +24.1 / +7.4 ps
                                                                      failed
registers clocked, top / lanes                 4,675 / 34,016         4,678 / 34,056         4,678 / 34,056
core_clk insertion, top registers, SS / FF     336.8 / 226.9 ps       331.5 / 223.3 ps       331.5 / 223.3 ps
core_clk skew, SS / FF                         77.5 / 67.8 ps         92.6 / 78.5 ps         92.6 / 78.5 ps
core_clk insertion, lane registers, SS         391.1 ps               404.6 ps               404.6 ps
tx_clk insertion and skew, SS                  201.4 ps, 5.1 ps       222.5 to 223.8 ps,     222.5 to 223.4 ps,
                                                                      4.1 ps                 4.1 ps
shift lag, SS / FF                             93.4 to 95.7 / 60.2    90.4 to 95.6 / 58.1    90.4 to 95.6 / 58.1
                                               to 62.5 ps             to 62.4 ps             to 62.4 ps
offsets, SRAMs at SS / FF                      -31.1 to -27.2 /       -32.6 to -28.6 /       -32.6 to -28.6 /
                                               -13.5 to -9.9 ps       -16.7 to -14.0 ps      -16.7 to -14.0 ps
offsets, loop registers at SS / FF             -18.2 to -10.1 /       -11.7 to -11.2 /       -11.7 to -11.2 /
                                               -14.1 to -4.8 ps       -8.9 to -8.5 ps        -8.9 to -8.5 ps
offset table                                   equal                  failed: list of        equal
                                                                      inputs
SLVT share, lane / top / all                   1.5 / 9.7 / 4.1%       1.9 / 9.5 / 4.2%       1.9 / 9.5 / 4.1%
hold buffers, lane / top                       4.53 / 5.35%           4.80 / 5.40%           4.80 / 5.39%
spares, share and reach, lane                  1.00%, 42.1 um         1.14%, 34.8 um         1.14%, 34.8 um
spares, share and reach, top                   1.11%, 133.9 um        1.21%, 66.1 um         1.20%, 66.1 um
synchronizer stages apart, at most             230.1 um               2.3 um                 2.3 um
MTBF, one injector / chip of four              0.095 / 0.024 years    1.2e14 / 3.0e13 years  1.2e14 / 3.0e13 years
scan shift, 36 chains                          38,655 flops           38,697 flops           38,697 flops
shift mode entered and left                    20,952 words, 271      20,952 words, 271      20,952 words, 271
                                               frames                 frames                 frames
four-state check after reset                   16,314 checks,         16,314 checks,         16,314 checks,
                                               0 unknown              0 unknown              0 unknown
top models, both modes                         pass                   pass                   pass
=============================================  =====================  =====================  =====================

The repair on routed wires put 134 BUFx2 cells ahead of the top-driven
outputs in this run, as on the working build, and rerouted 168 nets.  The
flat check's hold in shift mode at FF went from -6.8 to +7.4 ps.  The flat
check puts the ports' reference at the mean clock arrival over both
levels' registers, about 98 ps after the top's own, so the top's outputs
need that much more hold there than in the top's sign-off.  The buffers
cost the outputs setup, and the table below gives the outputs' slack in
the functional mode before (the run of 9573e44) and after (this run), at
the top's sign-off (read from its timing reports) and flat (a session of
the flat design over ld_ready, apb_pready, apb_pslverr, apb_prdata[31:0]
and scan_out[3:0]).

=================================================  ===============  ===============
Outputs, func mode, worst                          Run of 9573e44   Release 2.0
=================================================  ===============  ===============
setup at SS, top's sign-off                        +195.3 ps        +100.3 ps
                                                   (ld_ready)       (ld_ready)
hold at FF, top's sign-off                         +55.9 ps         +101.0 ps
                                                   (apb_prdata[5])  (apb_prdata[5])
hold at FF in shift mode, top's sign-off           +91.4 ps         +129.0 ps
                                                   (ld_ready)       (ld_ready)
setup at SS, flat                                  +261.1 ps        +166.2 ps
                                                   (ld_ready)       (ld_ready)
hold at FF, flat                                   +55.9 ps         +101.0 ps
                                                   (apb_prdata[5])  (apb_prdata[5])
hold at FF in shift mode, flat                     -6.8 ps          +30.7 ps
                                                   (ld_ready)       (ld_ready)
=================================================  ===============  ===============

ld_ready's setup at the top's sign-off, +100.3 ps, is now level with the
top's worst path (+100.0 ps, ttc_orbit into orbit_q).

Power
-----

The top's sign-off power read 141.6 mW in the working runs of revision 3
and 158.1 mW in both release runs, on the same layout.  The cell and SRAM
parts were equal in all of them (11.1 and 130.5 mW), and the difference is
the macro figure's lane part: 16.48 mW, eight lanes of 2.060 mW, against
0 mW.  Sign-off adds each hardened block's power from the block's own run,
and only where the top's levels check finds that run passed on the GDS that
the top reads.  The working top runs were made beside a lane run that had
failed (its rebuilt check, before the committed lane views were written
again), so their levels check failed and the lanes counted 0 mW.  In make
signoff the lane's run always comes first on the same build.  make
power-levels, added after the release commit in 3bbd669, checks that the
top's figure holds eight lanes of the lane's own run on the same GDS.  Run
afterwards on this release run's reports it passes:

.. code-block:: text

    power: top 158.1 mW = cells 11.1 + SRAMs 130.5 (16 x (3.16 Liberty + 5.0 added))
        + lanes 16.48 (8 x 2.060 from the lane's run)
    PASS power_levels: every lane counts with its own run's power, on the GDS that the top read

On the working run injector-signoff of 26 December (141.6 mW) it fails on
the lane run's verdict, the levels check and the 0 mW lane share.

Release folder
--------------

make release-views wrote 22 files into build/release: both levels' GDS,
LEF, netlist, Liberty at SS, TT and FF with both modes' arcs, SPEF at the
three corners and both SDCs, with MANIFEST.tsv naming 1a5ab6ed5a06.
runs/signoff.csv was put back to the committed file before it ran.

Not checked
-----------

* The testbench cannot tell the lane's clear-acknowledge and read-pointer
  synchronizers at two stages from three at its ports.  The crossing
  check's stage count and make sync-stages cover them.
* The MTBF figures rest on a circuit simulation of SDFHx1 alone and on data
  rates that are upper bounds from the specification.
* The latency checks of the testbench hold at the nominal clock periods,
  and the header latency is printed by the runs at nominal clocks only.
* The clock margins of 18.5 ps (insertion) and 7.4 ps (skew) at SS are
  smaller than the 35 ps by which the tree has moved between placements
  (*Core clock tree of revision 3: insertion and skew margins*); both limits
  hold.
* The negative cases of the own checks (make signoff-scripts-negative) are
  not part of make signoff and were not run on this build.
