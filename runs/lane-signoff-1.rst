Lane, whole sign-off run after the bench fixes
==============================================

The lane's routed database of run lane-route-1b (commit b8f9368, unchanged
since) was signed again with the bench of commit d6a29a8, after the bench's
APB race, the model cases and the mutant tests were settled.  The command
was ``signoff run signoff/lane.toml -j 6 --record``.  Run lane-route-1b had
been open only on coverage, because the coverage build of the bench failed
its reset_apb run; that failure was a race in the bench's APB master.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 85 s
    PASS  crossings    8 of 8 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  drc          3 of 3 items passed, 585 s
    PASS  gatesim      24 of 24 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 833 s
    SIGNOFF PASS lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The main figures of the run are below; runs/signoff.csv holds all of them.

==========================  ===============
Figure                      Value
==========================  ===============
setup slack, worst corner   +80.4 ps
hold slack, worst corner    +6.2 ps
placed cells                11,893
cell area                   2,286.5 um2
die                         39.04 x 101.52 um
utilization at sign-off     61.3%
power at the workload       1.97 mW
static IR drop              0.18% (limit 1.0%)
router violations           0
==========================  ===============

The utilization figure here counts the clock tree and hold buffers; the
specification's 58% is measured on the placed lane (58.3%).
