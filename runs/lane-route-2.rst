Lane, second route: fast clock trees
====================================

The lane's core_clk registers set the top's clock insertion: the top
balances its own registers to within 70 ps of them, under a limit of 350 ps
at SS (*Top level, second route*).  In the first route the lane took 209 ps
from its core_clk pin to its registers at SS, through a balance buffer and
a tree of regular threshold buffers.  The tree was built again from the
placement of run lane-place-2, which did not change.

Tries
-----

Each try was judged on the mean clock arrival after the tree, on
placement wires.

=====================================================  ============  ===========
Tree                                                   core_clk SS   tx_clk SS
=====================================================  ============  ===========
regular threshold buffers and a balance buffer          208.9 ps      208.5 ps
fast buffers (BUFx12 root), balance buffer              143.5 ps      130.4 ps
fast buffers (BUFx12 root), no balance buffer           127.5 ps      130.4 ps
fast buffers, BUFx16f root, no balance buffer           120.5 ps      110.2 ps
the same with sink clusters of 60 and 40 um             121.3 ps      110.0 ps
the same with a slew aim of 50 ps                       123.3 ps      126.4 ps
=====================================================  ============  ===========

The balance buffer was there to keep the two trees together in shift mode,
where both carry scan_clk and the port delays count from the mean over
both; with fast buffers on both trees they end 10 ps apart without it.  The
fourth tree was kept (commit d98d04d).

Run
---

The run of record is that of ``make signoff`` from a clean checkout of
commit 102ad41, on 8 threads; the clean run of commit 65da793 gave the same
lane, with the same figures:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 82 s
    PASS  clocks       13 of 13 items passed, 209 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  drc          3 of 3 items passed, 509 s
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 642 s
    SIGNOFF PASS lane: 25 passed; not applicable: lock, frozen, macros,
        antenna, rebuilt, levels, goals, faults, record

==========================  ===============  ===============
Figure                      This run         First route
==========================  ===============  ===============
setup slack, worst corner   +97.9 ps         +80.4 ps
hold slack, worst corner    +3.0 ps          +6.2 ps
                            (shift, FF)
core_clk latency, SS        115.5 ps         about 209 ps
clock skew                  22.4 ps          not recorded
placed cells                11,698           11,893
cell area                   2,266.4 um2      2,286.5 um2
power                       2.03 mW          1.97 mW
static IR drop              0.24%            0.18%
==========================  ===============  ===============

"record" is not applicable because the run writes its figures to
runs/signoff.csv.  Hold in shift mode at FF keeps only 3.0 ps, against the
4 to 6 ps by which hold inside a block can read worse when the top is
timed flat; the flat timing script of ``make signoff`` reads it there.
