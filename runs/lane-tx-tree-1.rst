Lane transmit clock tree: release 1.0 against release 1.1
=========================================================

The lane's timing model gives its routed tx_clk tree 86.5 ps of insertion
in release 1.0 and 105.1 ps in release 1.1 (max_clock_tree_path at SS, zero
input slew).  The tree stage's log showed only 5 ps of that (113.0 to 114.9
ps against 117.9 to 120.5 ps), so the rest was taken to come from routing.
This record compares the two trees net by net, at the tree stage and after
routing, and finds the cause in the tree's structure, not in the routes.

1. Runs
-------

scripts/clock_tree_nets.tcl walks the tx_clk tree from the port through its
buffers to the registers and writes, for each net, the placement HPWL, the
routed length by layer, the wire capacitance, the arrival at its driver and
its largest wire delay.  It reads constraints/lane_model.sdc, the model's
own constraints, which set no driving cell, so every figure counts from an
ideal edge at the tx_clk pin, at SS with the 5% derate.  A tree-stage
database is timed on the placement estimates of flow/lane/cts.tcl, a routed
one on the SS parasitics of its sign-off run.  The script was run in the
router's shell on the four databases, one at a time:

::

    env SESSION_CORNERS=SS TREE_CLOCK=tx_clk TREE_DB=<lane>/cts.odb TREE_SPEF=estimate \
        TREE_OUT=cts.tsv $(PNR) scripts/clock_tree_nets.tcl
    env SESSION_CORNERS=SS TREE_CLOCK=tx_clk TREE_DB=<lane>/final.odb \
        TREE_SPEF=<sign-off run>/parasitics/SS.spef TREE_OUT=final.tsv $(PNR) scripts/clock_tree_nets.tcl

Each run ends with one line, as below for the routed lane of release 1.1.
The routed figures equal the clock latency that the view stage reported
when it wrote each model (90.8 and 110.3 ps at the last register), and the
model's 86.5 and 105.1 ps are the same figures without the 5% derate.

::

    clock_tree_nets: tx_clk, 1599 registers, insertion 103.9 to 110.3 ps, mean 107.9 ps

2. Insertion
------------

The insertion at the 1,599 transmit registers is listed below.  Release
1.1 is about 18 ps later than release 1.0 at the tree stage already, and
routing takes 6 to 7 ps off the estimate in both.

============  ==============================  ==============================
Release       Tree stage (estimates)          Routed (extracted)
============  ==============================  ==============================
1.0           96.0 to 98.0 ps                 87.3 to 90.8 ps
1.1           113.5 to 116.3 ps               103.9 to 110.3 ps
============  ==============================  ==============================

The tree stage's log measures with constraints/lane_func.sdc, whose BUFx4
driving cell on the port charges the port's own net to that driver.  Timed
that way, the 1.0 tree gives 118.6 to 120.5 ps and the 1.1 tree 123.8 to
126.6 ps, only 6 ps later.  Without the 5% derate these are the figures of
the log.

3. Tree Levels
--------------

The nets of each level are compared below, routed figures first and the
tree-stage estimate in parentheses.  Release 1.1 has one level more: a
fanout-1 buffer, clkbuf_1_0_0_tx_clk, between the root buffer and the five
branch buffers.

=======  =====  ====================  =============  ==========  ========  =======================
Release  Level  Nets                  Driver at      Wire delay  HPWL      Routed length
=======  =====  ====================  =============  ==========  ========  =======================
1.0      0      tx_clk (port)         0.0            2.2 (3.5)   36.2 um   36.2 um, M5
1.0      1      clknet_0_tx_clk       21.8 (25.2)    7.6 (8.9)   84.0 um   96.9 um, M5 and M4
1.0      2      5 branch nets         57.0 (63.1)    5.1 (5.8)   193.6 um  325.0 um, 1.68 x HPWL
1.0      3      58 leaf nets          89.3 (97.1)    2.8 (2.4)   698.8 um  1,452.2 um, 2.08 x HPWL
1.1      0      tx_clk (port)         0.0            0.2 (0.2)   1.4 um    1.4 um
1.1      1      clknet_0_tx_clk       15.4 (15.9)    3.3 (4.0)   32.6 um   32.9 um, M5
1.1      2      clknet_1_0_0_tx_clk   40.0 (42.9)    7.4 (9.2)   86.7 um   93.8 um, M5 and M4
1.1      3      5 branch nets         75.5 (80.8)    4.2 (5.2)   206.5 um  336.9 um, 1.63 x HPWL
1.1      4      58 leaf nets          108.8 (115.5)  3.2 (4.3)   721.7 um  1,481.9 um, 2.05 x HPWL
=======  =====  ====================  =============  ==========  ========  =======================

Arrivals and delays are in ps, the largest of each level, and lengths are
summed over the level.  The leaf nets run on M2 and M3 (about 1,200
um of their length in both releases) and the trunks and branches on M4 and
M5, as the estimate prices them.  The leaf nets' routes are about twice
their HPWL in both releases, so no detour is new in release 1.1.

4. Cause
--------

The tree builder placed the two roots differently.  In release 1.0 the root
buffer (BUFx16f) stands at the branch point, 35.9 um north of the tx_clk pin,
and the 36 um trunk up to it is the port's own net.  In release 1.1 the root
buffer stands at the pin and drives the 32.6 um trunk to a second BUFx16f at
the branch point, which drives the five branches.  From an ideal edge at the
pin, as the model is made, the trunk's wire costs 2 to 4 ps either way, but
the second buffer costs about 18 ps.  After routing, the branch drivers see
the edge at 75.5 ps against 57.0 ps.  The branch and leaf levels below are the
same in both releases within 2 ps.

The tree builder's log confirms the depth (path depth 3 in release 1.0, 4 in
release 1.1).  flow/lane/cts.tcl and its options are the same in both
releases, and the tree builder, run again on each release's placement with
the same options, builds 3 levels on release 1.0's and 4 on release 1.1's.
The placement with spare cells therefore decides the depth.  The tree
builder's -distance_between_buffers (60 and 100 um) and
-branching_point_buffers_distance (60 um) left the 1.1 tree as it was.

The same tree looks only 5 ps later in the tree stage's log because of its
BUFx4 port driver.  The 1.0 tree loads the port with 5.55 fF (the trunk and
the root buffer's input) and the 1.1 tree with 2.44 fF, as the models' tx_clk
pin capacitances show.  Behind a weak driver the 1.0 trunk is slow, behind an
ideal edge it is nearly free.

5. Effect on the Whole Design
-----------------------------

The top drives each lane's tx_clk pin from a buffer of its own tree.  With
the top of release 1.1 and its SS parasitics, and the lane netlist and
parasitics of either release under it, the flat session gives the figures
below for lane 7, the latest lane.  The top's driver sees the edge at 88.7
ps with either lane, and the last register comes 22.9 ps later with the 1.1
lane, so the growth reaches the registers whole.

==============  ======================  ====================
Lane netlist    Top driver output       Lane 7 registers
==============  ======================  ====================
release 1.0     88.7 ps                 175.0 to 178.5 ps
release 1.1     88.7 ps                 195.0 to 201.4 ps
==============  ======================  ====================

The tx_clk insertion limit is 350 ps and the skew limit 80 ps, so the release
1.1 tree meets both.

6. Fix
------

The 1.0 structure can be restored after the tree is built.  The fanout-1
buffer behind the root buffer is removed and the root buffer is moved to its
place, so the trunk is again the port's own net.  Both steps were tried on the
1.1 tree-stage database in the router's shell (remove_buffers, then a new
location for the root buffer) and timed by scripts/clock_tree_nets.tcl, with
the figures below.

=========================================  ==================  ====================
1.1 tree stage                             Ideal edge          BUFx4 port driver
=========================================  ==================  ====================
as built                                   113.5 to 116.3 ps   123.8 to 126.6 ps
fanout-1 buffer removed                    96.7 to 108.1 ps    106.9 to 118.3 ps
fanout-1 buffer removed, root moved there  95.1 to 97.9 ps     117.1 to 119.9 ps
release 1.0 as built                       96.0 to 98.0 ps     118.6 to 120.5 ps
=========================================  ==================  ====================

Removing the buffer alone leaves the root at the pin with the whole trunk
and 11 ps of skew.  Moving the root as well gives back the 1.0 figures.  In
a full layout this is a step of flow/lane/cts.tcl right after
clock_tree_synthesis and ahead of the timing repair.  A clock buffer with a
single load that sits directly behind the root buffer is removed, and the
root buffer takes its location.  The lane's pin then carries the trunk again
(about 5.5 fF), which the top's tree must drive.

7. What Was Not Checked
-----------------------

* The fix was timed at the tree stage only.  The repair, routing,
  extraction and sign-off of a lane built that way were not run, and the
  top's tree was not rebuilt for the heavier pin.
* Why the tree builder put the root at the pin on the 1.1 placement was not
  found.  The builder's two distance options were the only ones tried.
* The tree builder, run again on the 1.0 placement, gives 104.0 to 109.7 ps
  in its own log where the 1.0 run gave 113.0 to 114.9 ps, so a rerun does
  not repeat the 1.0 tree exactly.  Its depth is the same.
* In the flat session, the top driver's output and the lane root buffer's
  input arrive at the same time in both releases, so the 36 um port net of
  release 1.0 appears to carry no delay there.  The lane parasitics are read
  under each lane instance with read_spef -path, and whether the port net's
  parasitics are kept that way was not examined.
* Only tx_clk and only SS were compared.  The core_clk tree was not.
