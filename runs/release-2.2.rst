Release 2.2: a pair whole across a core reset, and the top's M7 abstract
=========================================================================

Release 2.2 is built from commit 1cf1823.  A clean clone of the
repository, with the locked limits beside it, ran ``make signoff
SIGNOFF_THREADS=8``.  It builds both levels from the RTL to GDS and
hand-off views with the flow's four threads, runs the sign-off command with
``--record`` on the lane and on the top, and then the project's own target
scripts.  The sign-off command was then run with ``--release`` on each
level, each into a folder of its own, and ``make release-views`` wrote the
release folder.

Both levels are signed off: SIGNOFF PASS on the lane and on the top, in
make signoff and with ``--release``.

Three release runs were made, each of a commit with the same RTL,
constraints and flow inputs, so the second and third reused the first run's
build: every flow stage's digest was unchanged and no stage ran again.  The
clone's final DEFs and written abstracts equal those of the working build.

=========  ==================================================  =====================================
Commit     Bench                                               Verdict
=========  ==================================================  =====================================
817e156    the pair-cut case and the strict row check in the   lock failed on both levels, levels
           three bench files, which then differed from their   failed on the top (*First run: the
           fixed copies                                        lock*)
bd8ba61    the three files at their fixed text, the case and   SIGNOFF PASS on both levels; the
           the check in a patch over copies of them, run by    sign-off command's bench did not cut
           make sim-strict                                     a pair
1cf1823    the fixed copies of the three files, which now      SIGNOFF PASS on both levels
           hold the case and the check; the patch removed
=========  ==================================================  =====================================

The first run's clone was made at commit 3436913.  The locked files were
copied in, and the three bench files then checked out again from the
commit, since the copy puts back their fixed text.  Four commits that
change only the committed abstracts and models of the top, the offset
table and the pending list followed it while that run went on, and were
pulled into the clone before the checks that read them ran.  No stage of
the flow reads those files.  The clone of the third run was made at
1cf1823 and the locked files copied in, which changed none of its files.

Changes from release 2.1
------------------------

* A core reset no longer tears a row written as a pair.  The chip enable
  of a pair's second write was cleared at the first core_clk edge in reset,
  while its first write had already reached the even bank, so the row kept
  a new first half and an old second half, with a good CRC and no flag,
  until it was loaded again.  The load port now tells the write bus when
  the granted write is the second of a pair, and the write bus keeps that
  enable at the reset edge (*sunlight-inj Interface*, section 4).  The pair
  write is the only write or transfer of more than one cycle that the core
  reset could cut: a read pair that the reset cuts is dropped whole by the
  lane's input register and first-half holder, and the held-word transfers
  are not cut by a reset of their source (*sunlight-inj Interface*,
  section 11).
* reset_core cuts a pair at each core_clk edge from its second beat to its
  second write, at each of the seven write-slot positions, and the
  scoreboard accepts a row near a core reset only whole old or whole new
  (*Pair cut by a core reset*, *Bench*).
* The top's abstract blocks M7 only under the top's own M7 metal, so every
  reserved M7 track is open to the chip's router.  make check-reserved-tracks,
  which make signoff runs, reads the routed GDS and the written abstract
  (*Reserved M7 tracks*).
* CI's early check of the top times the lanes from models written from the
  lane's placement at SS, TT and FF, each in a session of its own (*CI*).
* The RTL change gave a new synthesis and layout of the top.  The lane did
  not change: its views equal the committed ones of release 2.1.
* The interface and specification close gaps and correct statements at
  the ports and registers, with no change to the design.

Sign-off
--------

The verdicts of the run of 1cf1823 are listed below, make signoff first
and the release runs after it.  In runs/runs.csv they are
lane-signoff-13, injector-signoff-15, lane-release-10 and
injector-release-9.

.. code-block:: text

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna,
        levels, faults, record
    SIGNOFF PASS injector: 30 passed; not applicable: frozen, antenna, faults,
        record
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, antenna,
        levels, faults                                             (--release)
    SIGNOFF PASS injector: 31 passed; not applicable: frozen, antenna, faults
                                                                   (--release)

The committed abstracts equal the built ones (rebuilt).  The mutant scores
are listed below with the draws' survivors, against limits of 85 / 70%.
Mutant 9 of the top (mem_write_bus.sv line 31, '!rst_n' stuck at 0 in
enable_q) is caught by reset_core, which survived the bench of bd8ba61.

=====  ===============  ======================  ================================================
Level  all / control    run of bd8ba61          survivors, run of 1cf1823
=====  ===============  ======================  ================================================
lane   93.3 / 90%       93.3 / 90%              29, 30 (all); 91, 101 (control)
top    93.3 / 90%       90.0 / 90%, survivor 9  5, 7 (all); 91, 97 (control)
=====  ===============  ======================  ================================================

The top's four survivors are the ones that tb/README.rst lists in its
survivor table.  The lane's are in its lane table, which gives the
lane_fifo.sv lines of revision 2 (118, 193 and 222, now 127, 202 and 231).

Coverage is 99.1 / 98.0% (lines / branches) on the top and 97.9 / 95.8% on
the lane.  make signoff recorded the same figures in runs/signoff.csv as
the runs of bd8ba61 and 817e156.

The main figures of release 2.1 and release 2.2 are listed below.

=============================  ===============  ===============  ================================
Figure                         release 2.1      release 2.2      Why it moved
=============================  ===============  ===============  ================================
setup slack, SS, top           +104.7 ps        +102.6 ps        new synthesis and placement
output setup, SS, top          +116.1 ps        +161.3 ps        ld_ready
hold slack, FF, top            +8.8 ps          +9.7 ps
setup / hold, lane             +69.2 / +7.6 ps  the same         the lane did not change
cell area, top                 5,865.0 um2      5,430.1 um2      fewer repair buffers
placed cells, top (function)   44,947           41,667
wire length, top               1,083,635 um     1,167,438 um
power, top                     158.3 mW         158.2 mW         lanes 8 x 2.06 mW in all
clock network power, top       2.88 mW          2.79 mW          the same workload, SS
static IR drop, top VDD / VSS  0.78% / 0.73%    0.91% / 0.81%    an SRAM leaf buffer of the
                                                                 memory clock in both
core_clk mean arrival, top     280.7 / 184.0    276.1 / 184.5
registers, SS / FF (ps)
=============================  ===============  ===============  ================================

First run: the lock
-------------------

The first run, of 817e156, gave:

.. code-block:: text

    SIGNOFF FAIL lane (not signed off): 27 passed; failed: lock
    SIGNOFF FAIL injector (not signed off): 28 passed; failed: lock, levels
    fail files: 3 of 20 locked files are missing or changed: tb/frame_board.svh,
        tb/frame_book.svh, tb/injector_tb.sv

Those three files then carried the pair-cut case of reset_core and the
strict row check.  The locked bench description, which tb/README.rst
equals, described the pair-cut case, but the locked copies of the three
files then predated it.  The sign-off command refuses a pending row for the lock
("the lock can't be left open"), and CI, which has the locked files,
failed the lock check on both levels.

Bench
-----

At bd8ba61 the three bench files were their fixed text again, and a patch
over copies of them (tb/strict/bench.patch, run by make sim-strict) held
the pair-cut case and the strict row check.  The fixed copies of the three
files now hold that patch applied to those files and nothing else, and
1cf1823 copies them in and removes the patch and make sim-strict.  The
sign-off command's bench, gatesim, mutant and coverage checks thus run the
case.  make sim-pair-cut-negative builds the bench on two bad write buses
(tests/cases/pair_cut) and passes only if reset_core fails on each:

.. code-block:: text

    sim-pair-cut-negative: reset_core failed on the bad write bus unmended, as it must
    BENCH FAIL 26988.915 ns: pair cut at slot position 0, reset after edge a+6:
        link 6 row 1 sent versions (2080, 2079) at 26963.965 ns, old 2079 and new 2080
    sim-pair-cut-negative: reset_core failed on the bad write bus reset_ignored, as it must
    BENCH FAIL 25747.652 ns: lane 5: frame BX 2026 flags 0000 at 25723.950 ns: halves
        are versions (2078, 2077): link 5 row 3 holds versions (2078, 2078), not the state sent

The first bad case is the write bus of release 2.1, which clears its chip
enables at the first edge in reset whatever the write; the second never
clears them, which is mutant 9 of the top.  The bench of bd8ba61 passed
reset_core on the first (one run of a bench built by hand from those files
and the bad RTL).  The target runs in CI and in make
signoff-scripts-negative, and was seen to fail when given a failure text
that reset_core does not print.

Pair cut by a core reset
------------------------

The new case of reset_core writes an older pair into a row, drains the
load port, and sends a new pair into the empty port with its beats at
edges a-1 and a.  The write slot accessed at edge a+3 is put at each of
the seven positions of a group, so the first write lands at edge a+3 to
a+8.  A core reset of 100 ns falls at the falling edge after each edge from
a to the second write, 50 resets in all.  After each one the configuration
is loaded again, a BX reset is sent and the row is played.  The frame must
be whole old or whole new, old for the reset after edge a, new for the
reset after the second write, and never old after new.  On the RTL of
release 2.1 (the bad case unmended) every position tore the row at the
reset after its first write; the first failure was:

.. code-block:: text

    BENCH FAIL 26988.915 ns: pair cut at slot position 0, reset after edge a+6:
        link 6 row 1 sent versions (2080, 2079) at 26963.965 ns, old 2079 and new 2080

On the release RTL every case gives whole old or whole new, the change
coming at the reset after the first write:

.. code-block:: text

    pair cut, slot position 0 at edge a+3, first write at edge a+7: reset after
        edge a+offset sent 0:old 1:old 2:old 3:old 4:old 5:old 6:new 7:new 8:new
    pair cut, slot position 4 at edge a+3, first write at edge a+3: reset after
        edge a+offset sent 0:old 1:old 2:new 3:new 4:new

reset_core takes about 12 s.  Every run of make sim passed on the release
RTL at 1cf1823, and every run of make sim-4state in the first run.  The
loose acceptance of the bench of bd8ba61 never flagged the torn row; only
the new case's own check did.

Reserved M7 tracks
------------------

The abstract is written with every used layer blocked over the die, and
its one M7 rectangle is then replaced by the top's M7 metal found in the
database, with no margin: 28,180 rectangles of 3,431.3 um2, all 32 nm wide,
beside the 146 VDD and VSS pin rectangles.  The LEF grows from 170 kB to
1.4 MB.  The lanes and SRAMs have no M7 metal.  The own check passed in the release
run:

.. code-block:: text

    PASS layout_tracks    2050 M7 tracks every 0.192 um in build/injector/final.gds,
        M7 4947.620 um2
    PASS abstract_tracks  2050 M7 tracks every 0.192 um in
        build/injector/views/injector.lef: 28180 OBS and 146 PIN rectangles on M7
    PASS abstract_cover   M7 of the layout under the abstract's OBS and PIN

The abstract_cover item found, in the check's first trial, 360 end-of-wire
patches of the router that a path walk of the wires leaves out; the
abstract is read with the shape iterator for that reason.  Its negative
cases (the old abstract with M7 blocked over the die, an abstract without
M7 shapes, and the GDS with a 2 um wire on the reserved track at 196.816
um) each fail as they must.  No chip route over the abstract was tried.

CI
--

A rehearsal of make ci of 817e156 on a clean clone with an empty HOME,
outside the folder that holds the locked files, passed in 1,558 s.  It
shared the machine with the first run's sign-off and own scripts (load
average about 20 on 15 cores).  CI itself, which has the locked files,
failed that commit on the lock.  A rehearsal of bd8ba61 in a clean clone
beside the locked files, with an empty HOME, passed in 1,415 s (23.6
minutes), with the lock check passing on both levels, while the second
run's sign-off shared the machine.  A rehearsal of 7b321a6, made the same
way once the release runs had ended, passed in 1,364 s (22.7 minutes) on
an otherwise idle machine, the strict bench and its negative cases
included.  A rehearsal of 1cf1823 the same way passed in 1,500 s (25.0
minutes), with the lock check passing on both levels and make
sim-pair-cut-negative failing on both bad cases as it must.  It shared the
machine with the third run's sign-off of the top and own scripts, which
start at most ten threads on 15 cores.  A rehearsal of e49cfee, whose
checks are those of 1cf1823, passed the same way in 1,425 s (23.8 minutes)
on an otherwise idle machine.  The top's early check now reads
the lane's placed models:

.. code-block:: text

    PASS  constrained  19 of 19 items passed, 114 s
    PASS  exceptions   3 of 3 items passed, 114 s

Without the models, on a copy of the functional SDC with one lane pin
renamed, the same check judged 12 constrained and 2 exception items with
684 excepted endpoints, against 19, 3 and 1,580 with them, and gave no
timed-endpoint figure (23,735 with them).  That copy failed the SDC read
both with and without the models.

Own checks
----------

The own target scripts ran on the routed design with the sign-off
command's netlists and parasitics.  The table gives release 2.1 (run of
66f704d) and release 2.2 (run of 1cf1823).  Every figure of the runs of
817e156 and bd8ba61 was the same, but the power check of 817e156.

=============================================  =====================  =====================
Check                                          Release 2.1            Release 2.2
=============================================  =====================  =====================
flat timing, func, setup at SS                 +66.3 ps               +44.5 ps
flat timing, func, hold at SS / FF             +27.1 / +8.1 ps        +26.2 / +8.1 ps
flat timing, shift, hold at SS / FF            +33.1 / +10.3 ps       +26.2 / +9.7 ps
registers clocked, top / lanes                 4,678 / 34,056         4,678 / 34,056
core_clk insertion, top registers, SS / FF     316.5 / 209.5 ps,      313.1 / 213.0 ps,
                                               aim 315 ps missed      aim 315 ps met
core_clk skew, SS / FF                         79.0 / 65.4 ps,        72.0 / 57.4 ps,
                                               aim 65 ps missed       aim missed at SS
core_clk insertion, lane registers, SS / FF    374.7 / 257.8 ps       367.6 / 251.8 ps
tx_clk insertion, SS / FF                      222.2 to 223.7 /       221.6 to 223.5 /
                                               141.1 to 142.0 ps      140.9 to 141.9 ps
shift lag, SS / FF                             92.1 to 95.8 / 59.2    93.1 to 97.0 / 60.4
                                               to 62.8 ps             to 63.6 ps
offsets, SRAMs at SS / FF                      -36.9 to -33.0 /       -30.6 to -24.7 /
                                               -18.6 to -15.9 ps      -18.3 to -12.9 ps
offsets, loop registers at SS / FF             -24.5 to -19.4 /       -5.1 to +4.6 /
                                               -12.9 to -6.2 ps       -10.0 to -0.1 ps
offset table                                   equal                  equal
SLVT share, lane / top / all                   1.9 / 9.3 / 4.2%       1.9 / 9.8 / 4.2%
hold buffers, lane / top                       4.80 / 4.40%           4.80 / 5.35%
spares, share and reach, top                   1.14%, 66.8 um         1.23%, 67.2 um
synchronizer stages apart, at most             2.3 um                 2.3 um
MTBF, one injector / chip of four              1.1e14 / 2.7e13 years  1.15e14 / 2.87e13
                                                                      years
scan shift, 36 chains                          38,697 flops           38,697 flops
shift mode entered and left                    20,952 words, 271      20,952 words, 271
                                               frames                 frames
four-state check after reset                   16,314 checks,         16,314 checks,
                                               0 unknown              0 unknown
top models, both modes                         pass                   pass
reserved M7 tracks                             not checked            pass
power of both levels                           pass                   pass
=============================================  =====================  =====================

The clock check fails only on the skew aim at SS, which stands in
signoff/pending.  The new layout of the top meets the insertion aim by 1.9
ps and misses the skew aim by 7.0 ps at SS, where release 2.1 missed the
two by 1.5 and 14.0 ps.  The loop registers sit 9.9 to 19.6 ps later than
their plan of -15 ps at SS, inside the 20 ps tolerance by 0.4 ps.  The flat
functional setup at SS fell by 21.8 ps with the new layout.  The check
writes path reports only on a failure, so the worst path was read in a
session of its own on the working build, with the same netlists,
parasitics and constraints.  It runs from the input ttc_bx_reset, whose
budget counts from the clock pin of a lane register (358.1 ps at SS),
through its input buffer (39 ps) and five hold buffers (148 ps) to
u_slot_sched.bx_reset_q, and meets its edge by 44.5 ps.

make power-levels passed in the runs of bd8ba61 and 1cf1823; in the run of
817e156 it failed on the lane's failed run, with the same powers:

.. code-block:: text

    power: top 158.2 mW = cells 11.2 + SRAMs 130.5 (16 x (3.16 Liberty + 5.0 added))
        + lanes 16.48 (8 x 2.060 from the lane's run)
    PASS power_levels: every lane counts with its own run's power, on the GDS that the top read

Negative cases
--------------

While the third run went on, the whole make signoff-scripts-negative set
ran at 1cf1823 on the working build, whose final DEFs and written
abstracts equal the release run's.  Each of its 18 targets failed on its
bad inputs as it must, make sim-pair-cut-negative on both bad write buses.
The set was not run on the release build itself.

Release folder
--------------

make release-views wrote 22 files into build/release: both levels' GDS,
LEF, netlist, Liberty at SS, TT and FF with both modes' arcs, SPEF at the
three corners and both SDCs, with MANIFEST.tsv naming 1cf1823e5d75.
runs/signoff.csv was put back to the committed file before it ran, and no
flow stage ran again.  The make signoff of the clone wrote the same
runs/signoff.csv as the committed one.  The clone's final DEFs and written
abstracts equal the working build's.

Not checked
-----------

* Only reset_core loads a row near a core reset, so only it exercises the
  strict row check.  The scoreboard takes every load accepted within 100 ns
  before a core reset as possibly lost, and the edge at which a cut pair
  turns from old to new is not checked, since the interface leaves it
  free.
* No chip route over the top's abstract was tried.  make
  check-reserved-tracks needs the routed build, so CI checks the
  reservation on the placed DEF alone.
* Three of the five CI rehearsals shared the machine with a release run.

