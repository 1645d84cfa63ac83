Release 1.2: revision 2 made in metal on release 1.1
====================================================

Release 1.2 is built from commit cb4269b.  A clean clone of the repository
at that commit, with the locked limits beside it and build/ as an empty
folder, ran ``make signoff SIGNOFF_THREADS=12``.  It builds both levels of
release 1.1 from the RTL to GDS and hand-off views with the flow's four
threads, applies the patches of eco/rev2 to a copy, synthesizes the patched
RTL, makes revision 2 on the routed release 1.1 top with
flow/injector/rev2.tcl and writes its views.  It then runs the sign-off
command with ``--record`` on the lane, on the release 1.1 top and on the
changed top, and the project's own target scripts on the released design,
the changed top with the lanes.  The sign-off command was then run with
``--release`` on the lane and on the changed top, each into a folder of its
own, and ``make release-views`` wrote the release folder.

A first release run, of commit a8a683a, was stopped during the top's
sign-off, after a rehearsal of the own checks on the working tree's build
found that the floorplan check failed the spare INV that holds inputs high
for having every input on its tie net.  That INV's input stays tied by
design, and commit cb4269b lets the check pass such a spare only when the
list names it as holding inputs high.

Changes from release 1.1
------------------------

* Revision 2 (*sunlight-inj Specification*, section 14): both SYNC_COUNT
  fields saturate at 0xFFFF, and ID reads 0x534E4A32.  RTL and testbench
  changes are patches in eco/rev2, and the layout change is
  flow/injector/rev2.tcl on the routed release 1.1 top
  (*Revision 2: metal-only change on the release 1.1 top*).
* Its own sign-off configuration, signoff/injector_rev2.toml, with the
  top's limits, a frozen table and goals.
* The floorplan and cell checks read the list of spares in use.
* The offset table is regenerated from the changed top.
* The synchronizer stages of both levels are measured
  (*Synchronizer stages of the release 1.1 layouts*), and the lane's
  transmit tree is explained (*Lane transmit clock tree: release 1.0
  against release 1.1*).  Neither changes the layouts.

The base stays buildable
------------------------

Between f421dc1 and cb4269b no input of the release 1.1 build changed:
the RTL, the testbench, the constraints, the flow scripts of both levels,
the tool scripts, the design files of both levels, the sign-off
configurations and limits of release 1.1 and its committed views.  The
only changed file under those folders is tools/README.rst, whose step
table gained two rows, and the additions are flow/injector/rev2.tcl and
flow/injector/rev2_cones.tcl.  The command below gave that list:

::

    git diff --stat f421dc1 cb4269b -- rtl tb constraints flow tools designs/injector.json \
        designs/lane.json signoff/injector.toml signoff/lane.toml signoff/injector.limits.toml \
        signoff/lane.limits.toml views/injector views/lane model tests/xcheck

Every stage digest of both levels in the release build equals the digest
of the release 1.1 build, and the top's final DEF is the same file, so make
rebuilt the release 1.1 databases exactly.

Sign-off
--------

The verdicts of the three runs of make signoff and of the two release
runs are listed below.  In runs/runs.csv they are lane-signoff-6,
injector-signoff-8, injector-rev2-signoff-2, lane-release-3 and
injector-rev2-release-1.  The release bars leave out the saturation run,
an extra bench, and passed on the twelve runs of the design file.

.. code-block:: text

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, levels,
        faults, record
    SIGNOFF PASS injector: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS injector_rev2: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, antenna, levels,
        faults                                              (--release)
    SIGNOFF PASS injector_rev2: 32 passed; not applicable: antenna, faults
                                                            (--release)

The lock check ran and passed in every run.  make signoff recorded the
figures in runs/signoff.csv, which gained the rows of injector_rev2 and is
committed after the release commit; the rows of the lane and of the
release 1.1 top were recorded unchanged.  In the changed top's run the
frozen check passed all seven items (base layers, placement, clock tree,
ports, pins, pin order, outline: 0 changes), equivalence proved the changed
netlist against the resynthesized patched RTL, the random runs against the
patched RTL passed, and crossings, structure, DRC and LVS passed with the
allow entries of release 1.1 alone.  The goals gave cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 114
against its bound of 120.

The main figures of release 1.1 and of the changed top are listed below.
The lane is the same in both releases.

=============================  ===============  ===============  ================================
Figure                         top, 1.1         top, 1.2         Why it moved
=============================  ===============  ===============  ================================
setup slack, SS                +98.9 ps         +17.0 ps         the BX counter's new enable, from
                                                                 bit 0 through the tree, the AO22
                                                                 and the head of the chain to bit 8
hold slack, FF                 +10.8 ps         +10.8 ps         same path, untouched
hold slack, shift mode, FF     +10.8 ps         +10.8 ps
placed cells, function         44,705           44,705
spare cells, used / free       0 / 580          22 / 558         the change
cell area, spares included     6,036.5 um2      6,036.5 um2
wire length                    1,149,137 um     1,149,927 um     the 50 touched nets and 64
                                                                 neighbours routed again
power                          158.7 mW         158.7 mW
static IR drop                 0.87%            0.87%
coverage, lines / branches     99.1% / 97.9%    99.1% / 97.9%
mutants, all / control         96.7% / 90%      96.7% / 90%
header latency spread          0.026 ns         0.026 ns
=============================  ===============  ===============  ================================

Own checks
----------

The own target scripts ran on the released design: the changed top's DEF
and list of spares in use, and the sign-off command's netlists and
parasitics of the changed top's run and of the lane's, with the patched
RTL for the four-state check and the patched testbench package for the
netlist run through shift mode.  Every one passed.  Their figures equal
those of release 1.1 except where listed below.

=============================================  ===========================  ===========================
Check                                          Release 1.1                  Release 1.2
=============================================  ===========================  ===========================
flat timing, func, setup at SS                 +42.8 ps                     +17.0 ps, the BX counter's
                                                                            new enable
flat timing, func, hold at SS / FF             +30.7 / +8.3 ps              +30.7 / +8.3 ps
flat timing, shift, hold at SS / FF            +30.7 / +12.0 ps             +30.7 / +12.0 ps
registers clocked, top / lanes                 4,675 / 34,016               4,675 / 34,016
core_clk insertion, top registers, SS          336.8 ps                     336.8 ps
core_clk skew, SS / FF                         77.5 / 67.8 ps               77.5 / 67.8 ps
tx_clk insertion, lane 7, SS                   201.4 ps                     201.4 ps
shift lag, SS / FF                             93.4 to 95.7 / 60.2 to       93.4 to 95.7 / 60.2 to
                                               62.5 ps                      62.5 ps
offsets, SRAMs at SS                           -31.0 to -27.2 ps            -31.1 to -27.2 ps
offsets, loop registers at SS                  -18.1 to -10.1 ps            -18.2 to -10.1 ps
spares, top, used / free                       0 / 580                      22 / 558
spare share and reach, top                     1.11%, 133.9 um              1.11%, 133.9 um
scan shift, 36 chains                          38,655 flops, no miss        38,655 flops, no miss
shift mode entered and left                    20,952 words, 271 frames     20,952 words, 271 frames
four-state check after reset                   16,314 checks, 0 unknown     16,314 checks, 0 unknown
=============================================  ===========================  ===========================

The offsets moved by 0.1 ps at two ends, and doc/offsets.rst was
regenerated from the changed top before the release commit.  The floorplan
check of the changed top reads the list of spares in use and passed every
check, spares_used among them (22 used and 558 free).  The models of the
changed top time every scan port in shift mode at SS, TT and FF, and their
functional and shift arcs equal those of each mode's own model.

Release folder
--------------

make release-views wrote 22 files into build/release: the changed top's
GDS, LEF, netlist, Liberty at SS, TT and FF with both modes' arcs, SPEF at
the three corners and both SDCs, and the lane's views as in release 1.1,
with MANIFEST.tsv naming cb4269b5b252.  runs/signoff.csv was put back to
the committed file before it ran, so the manifest names a clean commit.

Not checked
-----------

* The saturation run runs on the patched RTL only.  The netlists are held
  to the patched RTL by equivalence, and the release bars leave extra
  benches out.
* The synchronizer table (make sync-stages) was measured on release 1.1
  and is not part of make signoff; revision 2 moves no register.
* The local rehearsal of the CI ran only its new step, the lock, design and
  bench checks of revision 2 on a clean clone with an empty HOME, which
  passed.
