Top level, first route
======================

The top level was taken from placement run i of *Top level, second
placement* through clock trees, global and detailed routing, fill, the GDS
merge and its hand-off views by ``make injector-views``, on the lane's routed
views, then through the sign-off command. The memory view is typical only,
so its figures are estimates.

Clock trees
-----------

The core_clk tree is built from fast buffers with the memories' and loop
registers' offsets asked as latencies, which the tree builder turns into
shorter branches and removes. The lanes are taken off the tree while it is
built and hang on a branch of their own, because their 210 ps of internal
insertion would have set every register near 480 ps. The pclk tree gets
buffers ahead of its root to meet the core tree, and in shift mode the scan
clock reaches each transmit mux through buffers that put the lanes' transmit
registers at the top's mean arrival at FF. Before those, the shift mode took
4,800 hold buffers on the PHY outputs and status words.

Each bank's read select register is clocked 60 ps early on purpose. It sits
alone at the far end of its pin channel, where global routes left its clock
50 ps late, and it starts the gather's slowest path.

Cause and fix
-------------

The first global routes after the tree missed core_clk by 145 ps, all on the
read gather from the north row, whose read outputs faced the top of the
array. The array was turned so that all sixteen banks' read outputs face the
channel between the rows (placement runs h and i). After that the repair on
global routes met setup but was taken back whole for 1 ps of hold left on a
scan input::

    RSZ-9930 The repair is taken back (WNS 29.599, TNS 0.0, area +2.6%):
             it cost hold slack.

Setup is now repaired on global routes with the functional constraints
alone, and hold afterwards in both modes. Sign-off then found the ten clock
ports driving their muxes with no buffer between, after the two-level port
trees of the tree builder were taken out; each clock port now has one buffer.

Results
-------

The figures of the final database are listed below. Timing is the router's
own, on extracted parasitics, and sign-off's where stated.

=========================================  ==============  ==============
Figure                                     SS              FF
=========================================  ==============  ==============
setup WNS / TNS, func                      +2.3 / 0.0 ps   +194.2 / 0.0
hold WNS, func                             +27.1 ps        +8.9 ps
hold WNS, shift                            +27.0 ps        +8.9 ps
setup WNS, sign-off                        +14.0 ps        +199.9 ps
hold WNS, sign-off                         +34.1 ps        +1.5 ps
mean core_clk arrival, top registers       400.8 ps        274.0 ps
mem_sram offset, mean (least, most)        -97.4 (-106.0,  -62.4 (-70.2,
                                           -84.5) ps       -50.3) ps
mem_loop offset, mean (least, most)        -59.0 (-63.6,   -40.7 (-46.9,
                                           -55.9) ps       -36.8) ps
=========================================  ==============  ==============

Every offset lies within 20 ps of its plan (-100 and -60 ps at SS, -60 and
-35 ps at FF). Global routing left 2 gcell edges over their free tracks,
and detailed routing ended with no violation. The cells take 6,474 um2
(45,771 cells, taps included, 9.1% SLVT), of which the hold buffers are
508 um2 (7.8%).

The stages and their run times on 8 threads are listed below.

==========================  ========  ======================================
Stage                       Time      Result
==========================  ========  ======================================
placement                   17 s      core_clk +43.3 ps on placement wires
clock trees and repair      66 s      setup +12.7 ps, hold +8.6 ps
global route and repair     43 s      setup +6.6 ps, hold +8.8 ps
detailed route, extraction  106 s     0 violations
fill and GDS                10 s      938,310 instances in the GDS
views                       30 s      Liberty and SPEF at SS, TT, FF
sign-off                    24 min    SIGNOFF PASS
==========================  ========  ======================================

Sign-off
--------

The second whole run (``signoff run signoff/injector.toml -j 8 --record``,
24 minutes) failed only on crossings, with levels open while the lane's own
run was open. The crossings that failed were the top's pclk handshakes and
held words into the lanes, which the configuration did not list; they are
now listed as taken by the lane's own synchronisers and captures. The first
whole run, before the clock port buffers, had also failed electrical on
those ports and structure on 22 unread APB inputs (byte address bits 1:0
and write data outside any field), which are now allowed with the
interface's reason, and its gate-level simulation failed on the orbit and
reload runs of the testbench, which pass in the later runs. The third whole
run on the same layout passes:

.. code-block:: text

    PASS  crossings    10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed, 1453 s
    PASS  record       18 of 18 items passed
    SIGNOFF PASS injector: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults

Setup is met by 14.0 ps at SS and hold by 1.5 ps at FF, the static drop is
1.0%, the power 157.9 mW, and the registers on port paths lie within
35.8 ps of the mean.

Targets outside sign-off
------------------------

The project's own checks were run on the sign-off command's netlist and
parasitics. The offset table (``make offset-table``) puts every member
within its plan, the threshold and hold-buffer check (``make check-cells``)
passes, and the flat clock check (``make check-clocks``) passes but for two
lines at SS:

.. code-block:: text

    PASS mem_sram   SS -107.9 to -80.2 ps     FF -72.3 to -46.8 ps
    PASS mem_loop   SS -66.5 to -58.1 ps      FF -49.4 to -39.1 ps
    PASS hold_buffers_top       8.41% of 6043.2 um2, 6115 cells named hold*
    PASS slvt_top               9.1% of 45771 cells (limit 35%)
    FAIL core_clk_insertion_top   486.4 ps at u_mem_write_bus.data_q[1][131]$_DFF_P_/CLK (limit 350)
    FAIL core_clk_skew            104.6 ps from u_bank14/read_q$_DFF_P_/CLK to
                                  u_mem_write_bus.data_q[1][131]$_DFF_P_/CLK (limit 100)
    PASS tx_clk0_insertion        293.6 ps        PASS tx_clk0_skew     7.0 ps

The clock enters on the west edge and the farthest registers lie 390 um
east, and the memories' 100 ps offset is built as a shorter branch, so the
register tree ends near 400 ps on average and 486 ps at its latest. The
lanes' registers arrive within a few picoseconds of the top's at SS and
20 ps early at FF. The skew miss comes from the read selects, clocked 60 ps
early, against the write-bus data registers, which ended 36 ps late after
routing; at FF the skew is 87.8 ps. Two trials to narrow it were taken back:
asking for the read selects 50 ps early and the memories 115 ps early left
global routing 167 tracks short in the pin channel of banks 12 and 13, and
55 ps left setup at -5.6 ps and three memories off plan. Both misses stand in
the pending list.

What was not run
----------------

Flat timing across both levels, the scan shift simulation and the
four-state check were not run in this record. The pictures of the placed
and the routed top among the documentation's figures come from this run.
