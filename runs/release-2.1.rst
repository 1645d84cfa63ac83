Release 2.1: the core_clk entry on the north edge
=================================================

Release 2.1 is built from commit 66f704d.  A clean clone of the repository
at that commit, with the locked limits beside it and build/ as an empty
folder, ran ``make signoff SIGNOFF_THREADS=8``.  It builds both levels from
the RTL to GDS and hand-off views with the flow's four threads, runs the
sign-off command with ``--record`` on the lane and on the top, and then the
project's own target scripts.  The sign-off command was then run with
``--release`` on the lane and on the top, each into a folder of its own,
and ``make release-views`` wrote the release folder.  Sign-off and the
release bars passed on both levels, and every own script passed except the
clock check, which reports the release's two aims missed.  Every target of
the specification holds, but by the project's rule a release that misses
its own aims is not called signed off.

A first release run, of commit 44f2d05, passed sign-off and the release
bars too, but the flat timing also missed hold in shift mode at FF at two
scan outputs driven from lane 7.  Commit 11e00c3 repairs every output
against the flat check's own reference (*Output hold against the flat
reference*), and 66f704d holds it with the top's models written from the
repaired layout.  The run of 44f2d05 is kept below for comparison.

Changes from release 2.0
------------------------

* core_clk enters on the north edge at x = 196.716 um, on the SRAM array's
  centre line, with every other pin at least 2 um away
  (*sunlight-inj Specification*, section 16).  The clock mux and the port's
  buffer stand beside the port.  The tree keeps the branches of release
  2.0, and the lane lead is 71 ps in place of 85 ps.
* The floorplan check holds the entry, and the clock check reports the
  release's aims of 315 ps of insertion and 65 ps of skew beside the limits,
  each with a negative case.
* make power-levels holds the top's power to the lanes' own run.
* The repair on routed wires times every output flat, with the lane's
  routed netlist, at SS and FF in both modes, and buffers each output
  short of 10 ps on the top's net ahead of its port, whoever drives it
  (59 buffers on 36 outputs, against 126 on 34 outputs in 44f2d05).
* make ci runs the lane's flow and the early checks beside the top's
  mutants (*CI stage times*).
* No RTL, testbench, constraint or lane change.  The lane's stage digests
  and final DEF equal release 2.0's.  In both runs the top's final DEF
  equals that of the working build from which the committed views and the
  offset table were written.
* A shorter lane core_clk tree was derived and tried at the tree stage for
  the clock-margin aims.  No structure gained enough behind the top's
  buffer, so the lane stays as it is (*Lane core clock tree of release
  2.1*).

Sign-off
--------

The verdicts of the run of 66f704d are listed below, make signoff first
and the release runs after it.  In runs/runs.csv they are lane-signoff-10,
injector-signoff-12, lane-release-7 and injector-release-6.  The run of
44f2d05 (lane-signoff-9, injector-signoff-11, lane-release-6 and
injector-release-5) gave the same verdicts.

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

The main figures of release 2.0 and of both runs of release 2.1 are
listed below.

=============================  ===============  ===============  ===============  ================================
Figure                         release 2.0      run of 44f2d05   run of 66f704d   Why it moved
=============================  ===============  ===============  ===============  ================================
setup slack, SS, top           +100.0 ps        +104.7 ps        +104.7 ps        the worst path is window_start
                                                                                  into the slot scheduler's
                                                                                  lookup difference
output setup, SS, top          +100.3 ps        +116.1 ps        +116.1 ps        ld_ready, one buffer ahead of
                                                                                  it in both runs of 2.1
hold slack, FF, top            +5.4 ps          +8.8 ps          +8.8 ps          new placement and tree
setup / hold, lane             +69.2 / +7.6 ps  the same         the same         the lane did not change
cell area, top                 5,550.6 um2      5,869.9 um2      5,865.0 um2      repair buffers of the north
                                                                                  placement; 67 fewer output
                                                                                  buffers in 66f704d
placed cells, top (function)   42,126           45,014           44,947
wire length, top               1,113,222 um     1,083,755 um     1,083,635 um
power, top                     158.1 mW         158.3 mW         158.3 mW         lanes 8 x 2.06 mW in all
clock network power, top       2.79 mW          2.88 mW          2.88 mW          the same workload, SS
static IR drop, top VDD / VSS  0.79% / 0.81%    0.78% / 0.73%    0.78% / 0.73%
core_clk mean arrival, top     291.7 / 194.8    280.7 / 184.0    280.7 / 184.0
registers, SS / FF (ps)
=============================  ===============  ===============  ===============  ================================

Own checks
----------

The own target scripts ran on the routed design with the sign-off
command's netlists and parasitics.  The table gives release 2.0 and both
runs of release 2.1.

=============================================  =====================  =====================  =====================
Check                                          Release 2.0 (1a5ab6e)  Run of 44f2d05         Run of 66f704d
=============================================  =====================  =====================  =====================
flat timing, func, setup at SS                 +34.1 ps               +66.2 ps               +66.3 ps
flat timing, func, hold at SS / FF             +24.1 / +5.4 ps        +27.1 / +8.1 ps        +27.1 / +8.1 ps
flat timing, shift, hold at SS / FF            +24.1 / +7.4 ps        +27.5 / -5.9 ps,       +33.1 / +10.3 ps
                                                                      failed
registers clocked, top / lanes                 4,678 / 34,056         4,678 / 34,056         4,678 / 34,056
core_clk insertion, top registers, SS / FF     331.5 / 223.3 ps       316.5 / 209.5 ps,      316.5 / 209.5 ps,
                                                                      aim 315 ps missed      aim 315 ps missed
core_clk skew, SS / FF                         92.6 / 78.5 ps         79.0 / 65.4 ps,        79.0 / 65.4 ps,
                                                                      aim 65 ps missed       aim 65 ps missed
core_clk insertion, lane registers, SS / FF    404.6 / 281.4 ps       374.7 / 257.8 ps       374.7 / 257.8 ps
tx_clk insertion, SS / FF                      222.5 to 223.4 /       222.2 to 223.7 /       222.2 to 223.7 /
                                               141.2 to 141.8 ps      141.1 to 142.0 ps      141.1 to 142.0 ps
shift lag, SS / FF                             90.4 to 95.6 / 58.1    92.1 to 95.8 / 59.2    92.1 to 95.8 / 59.2
                                               to 62.4 ps             to 62.8 ps             to 62.8 ps
offsets, SRAMs at SS / FF                      -32.6 to -28.6 /       -36.9 to -33.0 /       -36.9 to -33.0 /
                                               -16.7 to -14.0 ps      -18.6 to -15.9 ps      -18.6 to -15.9 ps
offsets, loop registers at SS / FF             -11.7 to -11.2 /       -24.5 to -19.4 /       -24.5 to -19.4 /
                                               -8.9 to -8.5 ps        -12.9 to -6.2 ps       -12.9 to -6.2 ps
offset table                                   equal                  equal                  equal
SLVT share, lane / top / all                   1.9 / 9.5 / 4.1%       1.9 / 9.3 / 4.2%       1.9 / 9.3 / 4.2%
hold buffers, lane / top                       4.80 / 5.39%           4.80 / 4.40%           4.80 / 4.40%
spares, share and reach, top                   1.20%, 66.1 um         1.14%, 66.8 um         1.14%, 66.8 um
synchronizer stages apart, at most             2.3 um                 2.3 um                 2.3 um
MTBF, one injector / chip of four              1.2e14 / 3.0e13 years  1.1e14 / 2.7e13 years  1.1e14 / 2.7e13 years
scan shift, 36 chains                          38,697 flops           38,697 flops           38,697 flops
shift mode entered and left                    20,952 words, 271      20,952 words, 271      20,952 words, 271
                                               frames                 frames                 frames
four-state check after reset                   16,314 checks,         16,314 checks,         16,314 checks,
                                               0 unknown              0 unknown              0 unknown
top models, both modes                         pass                   pass                   pass
=============================================  =====================  =====================  =====================

The two aims are missed by 1.5 ps of insertion at SS and by 14.0 ps (SS)
and 0.4 ps (FF) of skew in both runs, and both stand in signoff/pending.
The attempts to meet them are in *Core clock entry of release 2.1:
candidates and tries* and *Lane core clock tree of release 2.1*.

In the run of 44f2d05 the flat timing missed hold in shift mode at FF at
two scan outputs driven from lane 7's input registers, shown below from
the check's report.  The check takes the ports' reference at a register
near the mean scan_clk arrival over both levels' registers, here a
transmit-side register of lane 6 at 390.0 ps, while the launching
register is clocked at 322.4 ps.  The repair on routed wires of 88666a5
put buffers only ahead of outputs that the top's own registers drive.  In
the run of 66f704d the repair reads every output flat against that same
reference, and the worst flat hold in shift mode at FF is +10.3 ps at
apb_prdata[7] (*Output hold against the flat reference*).

.. code-block:: text

    Startpoint: u_lane7/u_in.input_data[229]$_DFF_P_
    Endpoint: scan_out[33] (output port clocked by scan_clk)
                          322.4  322.4   clock network delay (propagated)
                                 392.1   data arrival time
                          390.0  390.0   clock network delay (propagated)
                                 398.0   data required time
                                  -5.9   slack (VIOLATED)
    Startpoint: u_lane7/u_in.input_data[79]$_DFF_P_
    Endpoint: scan_out[32] (output port clocked by scan_clk)
                                  -4.9   slack (VIOLATED)

Negative cases
--------------

Before the release run, the whole make signoff-scripts-negative set ran on
the working build of 66f704d, whose final DEFs equal the release run's.
Each of its 16 cases failed on its bad input, as it must.  The cases that
read the top's netlist and parasitics read those of a sign-off run with
``--only parasitics`` on that build, whose netlist and parasitics equal the
full run's but for the SPEF's date line.  The set was not run on the
release build itself.

Power
-----

make power-levels passed in the run of 66f704d as in that of 44f2d05:

.. code-block:: text

    power: top 158.3 mW = cells 11.4 + SRAMs 130.5 (16 x (3.16 Liberty + 5.0 added))
        + lanes 16.48 (8 x 2.060 from the lane's run)
    PASS power_levels: every lane counts with its own run's power, on the GDS that the top read

The clock network draws 2.88 mW at SS on the workload, against 2.79 mW in
release 2.0 on the same activity, from the clock-power figure of each
top's sign-off run.

Release folder
--------------

make release-views wrote 22 files into build/release: both levels' GDS,
LEF, netlist, Liberty at SS, TT and FF with both modes' arcs, SPEF at the
three corners and both SDCs, with MANIFEST.tsv naming 66f704d5043c.
runs/signoff.csv was put back to the committed file before it ran.  The
run of 44f2d05 wrote the same 22 files, with a manifest naming
44f2d0550857.

CI
--

*CI stage times* gives the time of each stage of make ci.  The rehearsals
of 44f2d05 passed in 21.1 and 20.8 minutes while its release run shared
the machine.  A rehearsal of ec876c2 took 1,320 s, with the functional
sign-off checks the longest stage.  From c86789c the lane's flow and the
early checks run beside the top's mutants, and a rehearsal of 66f704d,
sharing the machine with this release run, took 972 s (16.2 minutes).  No
rehearsal was made on an idle machine.

Not checked
-----------

* The testbench cannot tell the lane's clear-acknowledge and read-pointer
  synchronizers at two stages from three at its ports.  The crossing
  check's stage count and make sync-stages cover them.
* The latency checks of the testbench hold at the nominal clock periods,
  and the header latency is printed by the runs at nominal clocks only.
* make signoff-scripts-negative is not part of make signoff.  It ran on
  the working build of 66f704d, not on the release build.
* The sign-off report names only the worst place of each rail for IR drop,
  so the drop at the clock mux beside the new entry is not given apart.
