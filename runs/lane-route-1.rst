Lane, first route to GDS and sign-off
=====================================

The placed lane of lane-place-2 was taken through ``make lane-views``: clock
trees and timing repair in both modes (``lane-cts``), global and detailed
routing on M2 to M5 (``lane-route``), fill, final database, netlist and GDS
(``lane-finish``), and the hand-off views (``lane-views``).  Every stage ran
on 8 threads.  The clock tree and routing stages time SS and FF together,
with func and shift as modes, so hold was repaired at FF in shift mode too,
and each corner's view was written in a session of its own.  Two whole
sign-off runs were made on ``build/lane/final.def`` and ``final.gds``.  Run a
is the first layout, run b the layout after the fix below.

Clock trees
-----------

Both trees are built from BUFx12, BUFx8, BUFx6f and BUFx4f with the clock
wires priced on M5.  The core_clk tree has four levels for 2,653 sinks, four
of whose branches pass the FIFO's clock gates.  The tx_clk tree has five
levels for 1,599 sinks and came out 31 ps later at SS:

.. code-block:: text

    Clock net "core_clk"  Latency 183.7 - 186.6 ps, skew 2.9 ps, largest slew at a register 37.8 ps
    Clock net "tx_clk"    Latency 212.9 - 215.1 ps, skew 2.2 ps, largest slew at a register 37.0 ps

Hold in shift mode
------------------

Run a failed sign-off on hold in shift mode at every corner, at the
read-bus inputs:

.. code-block:: text

    FAIL  slack  33 of 36 items passed
      fail hold/shift/SS: -0.001036 ns, rd_data[48] to u_in.input_data[48]$_DFF_P_/D
      fail hold/shift/FF: -0.001766 ns, rd_data[48] to u_in.input_data[48]$_DFF_P_/D; 2 of 8498 endpoints miss

The flow had seen 21.6 ps of hold on that path.  In shift mode scan_clk
drives both trees, so its mean arrival (177 ps at SS) fell in the gap
between the core_clk registers (165 to 170 ps) and the tx_clk registers (190
to 196 ps).  The port delays take the register nearest that mean as their
reference pin.  With SS and FF loaded together the flow chose a tx_clk
register, while sign-off, with one corner in each session, chose a FIFO
register behind a clock gate whose early arrival is 21.6 ps sooner.  Timing
the layout with SS alone in the flow gave sign-off's -1.06 ps exactly.

The fix removes the gap.  After the tree is built, ``cts.tcl`` puts one
BUFx4 ahead of the core_clk root, which delays that tree by 31 ps, and
prints the mean arrivals of both clocks:

.. code-block:: text

    cts: mean arrival at SS, core_clk 208.9 ps, tx_clk 208.5 ps, apart -0.4 ps
    cts: mean arrival at FF, core_clk 110.8 ps, tx_clk 109.1 ps, apart -1.7 ps

The flow and single-corner timing of run b then agree within 2.3 ps on hold
at FF in shift mode (8.5 and 6.2 ps).  The hold repair now pads the 256
read-bus inputs in shift mode as sign-off sees them, which took the hold
buffers from 613 to 893.

Results
-------

The figures of both runs are listed below.  Slack is sign-off's, on
extracted parasitics with 5% derates, and area counts cells without fill,
decap or taps.

==============================  ============  ============
Figure                          Run a         Run b
==============================  ============  ============
Setup WNS, func SS (ps)         +81.2         +80.4
Setup WNS, func FF (ps)         +213.8        +213.0
Setup WNS, shift SS (ps)        +1030.3       +1028.7
Hold WNS, func SS (ps)          +15.5         +35.2
Hold WNS, func FF (ps)          +8.3          +9.1
Hold WNS, shift SS (ps)         -1.0          +26.2
Hold WNS, shift FF (ps)         -1.8          +6.2
Setup and hold TNS (ps)         0 / -2.7      0 / 0
Global route overflow           0             0
Router violations               0             0
KLayout deck violations         0             0
Placed cells                    11,614        11,893
Cell area (um2)                 2,264.7       2,286.5
Utilization                     60.8%         61.3%
Hold buffers                    613           893 (71.2 um2, 3.1%)
SLVT share of cells             1.9%          0.5%
Clock pin slew at TT (ps)       25.8          25.9
Power at SS (mW)                1.97          1.97
Static IR drop                  0.18%         0.18%
==============================  ============  ============

The clock figures of run b against the specification's targets are listed
below, from the route stage's clock report with the 5% derates on both
sides, so that skew counts the early and late spread as well.

==============================  ============  ============  ============
Figure                          SS            FF            Limit
==============================  ============  ============  ============
core_clk insertion (ps)         245.1         125.6         600
tx_clk insertion (ps)           232.1         116.1         350
tx_clk skew (ps)                42.8          21.7          80
==============================  ============  ============  ============

Without derates sign-off measured a skew of 13.9 ps over every clock, and
no port register more than 4.9 ps from its clock's mean arrival (44.6 ps
allowed for core_clk).  Global routing used 28.4% of M2 to M5, with M4 the
fullest layer at 39.9%, and the detailed route was clean after its sixth
iteration.

Sign-off
--------

Run b gives SIGNOFF OPEN: every check passes but coverage, which stands in
the pending list because of the testbench.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 44 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    OPEN  coverage     1 of 2 items passed
            error run: run test=reset_apb of injector_tb does not pass: BENCH FAIL 21043.417 ns:
            APB reset 2: lane 0 sent 1 of 6 scheduled frames in 1672 ns
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lane (not signed off): 25 passed; open: coverage

The same reset_apb test passes in the bench check of the same run, so the
fault lies in the coverage build of the testbench, not in the layout.  Run b
was made with ``--record``, which wrote the lane's figures to
``runs/signoff.csv``.

Run times
---------

The stages take little time at this size.  From the placed database, the
make chain took about 50 s on 8 threads: clock trees and repair 15 s,
routing 15 s (2 s of it detailed routing), fill and final database 3 s, GDS
2 s, and each of the four view sessions 3 to 4 s.  The whole sign-off runs
took 713 s (run a) and 674 s (run b) with 8 cores, the mutants check the
longest.

Not checked
-----------

The kit has no antenna rules, so antenna repair and the antenna check had
nothing to judge.  The DRC deck ran on 36 of the lane's 44 windows.  The
coverage check is open for the testbench's reason above.  The Liberty models
and the abstract were not yet checked against the routed lane from the top,
and flat timing across the hierarchy was not run.  The tx_clk insertion and
skew above come from the flow's own report, not from the project's
measuring script.
