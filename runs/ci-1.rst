CI stage times
==============

make ci runs the reference model tests, the functional sign-off checks of
both levels, the lane's flow through placement with its early check,
floorplan checks and equivalence proof, the top's early check, and the
floorplan checks of the top with their negative cases.  Its aim is 20
minutes on a clean clone.  This record gives the time of each stage in two
rehearsals and the change that brought the total under the aim.

1. Runs
-------

Each rehearsal cloned the repository into a new folder and ran the steps
of ``.ci/run`` with an empty HOME, ``env -i HOME=<empty folder> PATH=...
FLOW_HOME=...``, with THREADS=8 as ``.ci/run`` sets it.  Each prerequisite
of make ci was run as its own make call in make's order, so that its time
could be taken.  Both rehearsals shared the machine with other runs: the
first with the repair on routed wires of the working build (four threads)
and its four flat sessions, the second with the release run of 66f704d,
which was building the lane and the top at four threads.  No rehearsal was
made on an idle machine.

2. Stage Times
--------------

The stage times of the two rehearsals are listed below in seconds.

==============================================  ==============  ==============
Stage                                           Rehearsal 1,    Rehearsal 2,
                                                ec876c2         66f704d
==============================================  ==============  ==============
pip install of pytest                           2               3
model-test                                      10              10
signoff-function (both levels, 4 cores each)    743
lane-ci                                         140
lane-equiv                                      7
lane-equiv-negative                             28
early (lane and top)                            141
ci-function (all of the above, side by side)                    726
check-floorplan-ci                              249             233
total                                           1,320           972
==============================================  ==============  ==============

In rehearsal 1 the functional sign-off checks were the longest stage.
Within it the top's mutants took 739 s at four cores, while the lane's
checks had ended after about 420 s and left their four cores idle.

3. Change
---------

Commit c86789c makes ci run ci-function in place of signoff-function,
lane-ci, lane-equiv, lane-equiv-negative and early.  The top's functional
checks start first, and beside them the lane's functional checks are
followed by the lane's flow through placement, its early check, floorplan
checks, equivalence proof and its negative case, and the top's early
check.  Every check of rehearsal 1 runs in rehearsal 2.  The lane's early
check ran twice in rehearsal 1, once in lane-ci and once in early, and
runs once now.  In rehearsal 2 the top's mutants took 723 s and the lane's
side ended before them, so ci-function took 726 s.

4. Not Checked
--------------

* No rehearsal ran on an idle machine, and the CI machine's core count is
  not known here.  The second rehearsal's total is 16.2 minutes on a
  machine shared with a release run.
* The rehearsals ran make's prerequisites one by one, not ``make ci`` as a
  whole, so make's own start-up is counted once a stage.
* Rehearsal 1 ran make ci once more as a whole after its stages, in the
  same folder, and passed in 1,182 s.  Rehearsal 2 was stopped after its
  last stage, so its make ci as a whole was not run.
