Lane core clock tree of release 2.1
===================================

Release 2.1 misses both clock aims of the top, flat at SS, with 316.5 ps of
core_clk insertion against 315 ps and 79.0 ps of skew against 65 ps (*Core
clock entry of release 2.1: candidates and tries*).  The lanes' core_clk
registers are the latest of the clock at the top, so a lane tree that ends
earlier lowers the skew and leaves the top's insertion as it is.  The lane
lead delays the top's ordinary registers in steps of one buffer, and the
two steps either side of the aims are a lead of 71 ps (316.5 / 79.0 ps) and
a lead of 85 ps (307.4 / 91.1 ps).  At 71 ps the insertion aim stays missed
by 1.5 ps whatever the lane gains.  At 85 ps the skew aim needs the lanes'
latest register at least 26.1 ps earlier at SS and 8.3 ps earlier at FF,
where that layout has 73.3 ps of skew.  The plan first aimed at 20 ps from
a sum of the two margins taken as fixed, which section 9 corrects.  It
stops at the tree stage if no change takes at least 15 ps off the lane's
tree without breaking a lane target.

The lane's timing model of release 2.1 puts its latest core_clk register
111.4 ps after the pin at SS (max_clock_tree_path at zero input slew,
113.7 ps at 10 ps).  This record walks the routed tree level by level,
finds where its time goes, and tries three changes at the tree stage.

1. Runs
-------

scripts/clock_tree_nets.tcl was first run on the core_clk tree as it stood
and reported 299 registers from 26.7 ps.  It took the clock pins of the five
clock gates for registers and stopped there, so the 2,364 registers behind
the gates were missing.  The script now walks through clock gates as
through buffers, writes each driver's cell and place and the pin load of
each net, lists every register with its net, level and place when
TREE_SINKS is set, and names the latest register.  TREE_DRIVER puts a
driving cell on the clock port, for trees that change the pin's load.  A
BUFx12 or BUFx16f stands for the top's tree, and a BUFx4 for the driver that
the lane's shift constraints and the stage's own constraints put on every
input.
scripts/hold_cells.tcl counts the hold buffers of one stage's database as
the cell check does on the final DEF.

The walks were run in the router's shell, one at a time, with
PLATFORM_DIR and THREADS=4 set as the make flow sets them.  The routed lane
is timed on the parasitics of its sign-off run at SS and FF, the tree-stage
database on the placement estimates:

::

    env SESSION_CORNERS=SS TREE_CLOCK=core_clk TREE_DB=build/lane/final.odb \
        TREE_SPEF=build/signoff/lane/parasitics/SS.spef TREE_OUT=final_SS.tsv \
        TREE_SINKS=final_SS_sinks.tsv $(PNR) scripts/clock_tree_nets.tcl
    env SESSION_CORNERS=SS TREE_CLOCK=core_clk TREE_DB=build/lane/cts.odb TREE_SPEF=estimate \
        TREE_OUT=cts_SS.tsv TREE_SINKS=cts_SS_sinks.tsv $(PNR) scripts/clock_tree_nets.tcl
    env SESSION_CORNERS=SS TREE_DRIVER=BUFx12_ASAP7_75t_SL TREE_CLOCK=core_clk \
        TREE_DB=build/lane/cts.odb TREE_SPEF=estimate TREE_OUT=cts_SS_driver.tsv \
        $(PNR) scripts/clock_tree_nets.tcl
    env SESSION_CORNERS=SS TREE_DRIVER=BUFx4_ASAP7_75t_R TREE_CLOCK=core_clk \
        TREE_DB=build/lane/cts.odb TREE_SPEF=estimate TREE_OUT=cts_SS_shift.tsv \
        $(PNR) scripts/clock_tree_nets.tcl
    env CELLS_DB=build/lane/cts.odb HOLD_PREFIX=hold $(PNR) scripts/hold_cells.tcl

The same commands ran at FF and for tx_clk.  The walks behind a BUFx4 ran
later on the saved stage database of each trial, with THREADS=2.  The routed walk ends as below
at SS and FF.  The view stage reported the same 116.9 ps at
u_fifo.g_entry[3].stored[41] when it wrote the model, and the model's
111.4 ps is that figure without the 5% derate.

::

    clock_tree_nets: core_clk, 2658 registers, insertion 109.3 to 116.9 ps, mean 113.6 ps, latest u_fifo.g_entry[3].stored[41]$_DFF_P_/CLK
    clock_tree_nets: core_clk, 2658 registers, insertion 69.0 to 77.9 ps, mean 74.0 ps, latest u_fifo.g_entry[2].stored[57]$_DFF_P_/CLK
    hold_cells: 12010 cells, 2292.3 um2, 1054 hold buffers, 86.8 um2 (3.79%), spares 26.7 um2, core 61.5% full

2. Insertion
------------

The core_clk insertion of release 2.1 is listed below, from an ideal edge
at the pin with the 5% derate.  Routing takes 3 to 6 ps off the tree
stage's estimate.  The tx_clk tree is given for the shift-mode gap of
section 6.

=======================  ====================  ====================  ====================
Tree                     Tree stage, SS        Routed, SS            Routed, FF
=======================  ====================  ====================  ====================
core_clk, 2,658 regs     115.1 to 120.5 ps     109.3 to 116.9 ps     69.0 to 77.9 ps
core_clk mean            118.3 ps              113.6 ps              74.0 ps
tx_clk, 1,599 regs       140.1 to 142.9 ps     129.8 to 134.9 ps     84.0 to 88.6 ps
=======================  ====================  ====================  ====================

The model's max_clock_tree_path is 111.4 ps at SS and 74.2 ps at FF, and
its min_clock_tree_path 95.1 and 60.4 ps.

3. Tree Levels
--------------

The routed levels are listed below, with the tree stage's estimate in
parentheses.  Arrivals are the latest of each level at the driver's output,
wire delay is the largest of the level, and lengths are summed over the
level.  Each path from the pin to a register passes four cells.

=====  ===================  ========  =====================================  ===============  ==========  ==============
Level  Nets                 Fanout    Drivers                                Driver at (ps)   Wire (ps)   Routed length
=====  ===================  ========  =====================================  ===============  ==========  ==============
0      core_clk (pin)       1         pin at x = 24.20 um, north edge        0.0              2.2 (3.1)   32.7 um
1      clknet_0_core_clk    7         root BUFx16f at (19.26, 74.39)         24.5 (26.6)      4.4 (4.3)   37.8 um
2      5 gate nets          2 to 3    ICGx4 (3), ICGx8DC (1, 1 LVT)          53.3 (55.9)      2.8 (3.0)   131.5 um
2      2 ungated nets       1, 2      BUFx8, BUFx4f                          53.7 (55.8)      1.1 (0.9)   20.2 um
3      15 branch nets       3 to 11   BUFx16f (4), BUFx12, BUFx8 (3),        82.0 (85.8)      5.5 (6.0)   740.2 um
                                      BUFx6f (4), BUFx4f (3)
4      77 leaf nets         17 to 58  BUFx16f (33), BUFx6f (31), BUFx8       113.5 (118.4)    5.6 (4.7)   4,080.6 um
                                      (11), BUFx12, BUFx4f
=====  ===================  ========  =====================================  ===============  ==========  ==============

The root buffer drives the five clock gates and two buffers of the
ungated tree, 20.1 fF of pins and 5.0 fF of wire, in 22.3 ps.  The gates
take 19 to 26 ps, the branch buffers 24 to 30 ps and the leaf buffers 26 to
35 ps.  The ungated tree has a fanout-1 BUFx8 at level 2 that keeps its
294 registers level with the gated ones.  The leaf nets run mostly on M3
and M4 (1,320 and 1,731 um) at 2.3 times their HPWL.  At FF the levels'
drivers switch at 16.9, 37.3, 53.1 and 73.4 ps.  The pin's net carries
7.4 fF at the tree stage and 5.8 fF routed.

4. Registers in the Lane
------------------------

The lane is 39.04 um wide and 101.52 um tall.  core_clk enters on M5 at
x = 24.20 um on the north edge.  The read bus enters along the whole
north edge, rd_data between x = 1.3 and 35.2 um, rd_bx between 13.5 and
25.4 um, and rd_valid, rd_half and core_rst_n at 8.7, 5.9 and 2.8 um.  The
core_clk registers of the routed lane are listed below by unit, with their
arrival at SS.

=============================  =====  ============  ============  ============  ================
Registers                      Count  x (um)        y (um)        Centroid      Arrival (ps)
=============================  =====  ============  ============  ============  ================
u_fifo entry 0                 527    0.7 to 37.1   45.5 to 94.9  19.1, 70.8    111.8 to 115.2
u_fifo entry 1                 527    0.7 to 37.1   45.2 to 96.2  18.9, 71.3    109.8 to 115.6
u_fifo entry 2                 527    0.7 to 37.1   46.3 to 96.5  18.8, 71.4    112.1 to 116.4
u_fifo entry 3                 527    0.7 to 37.1   46.3 to 95.2  19.0, 70.5    109.3 to 116.9
u_in first half                257    0.7 to 36.4   47.1 to 99.2  18.2, 71.4    111.1 to 115.9
u_in input registers           273    0.7 to 34.6   49.0 to 99.8  17.4, 79.9    110.6 to 114.2
u_fifo write side control      20     0.7 to 5.9    73.0 to 98.4  2.8, 90.9     111.4 to 112.5
all core_clk registers         2,658  0.7 to 37.1   45.2 to 99.8  18.6, 72.1    109.3 to 116.9
=============================  =====  ============  ============  ============  ================

The core side fills the northern half of the lane.  The four FIFO entries
are interleaved bit by bit over the whole of it, since the framer's word
select takes each bit from all four entries, so the tree of every clock
gate spans the whole core side.  The transmit side lies beneath and among
them: the delay line from y = 7 to 99 um with its centroid at 24 um, the
framer's registers around y = 55 um, and the status transfer under the
north edge.  The pin stands 5.6 um east of the registers' centroid and
29.4 um north of it, and the root buffer stands at the centroid.

5. Latest Register
------------------

The latest register, u_fifo.g_entry[3].stored[41] at (1.34, 69.25), is
reached as listed below.

==============================  ====================  ==============  ===========  ==========
Cell                            Place (um)            Load            Delay (ps)   Wire (ps)
==============================  ====================  ==============  ===========  ==========
root BUFx16f                    19.26, 74.39          7 pins          22.3         2.2 ahead
entry 3 gate, ICGx8DC (LVT)     19.49, 68.98          3 branches      22.7         4.0 ahead
branch BUFx6f                   17.48, 69.25          5 leaves        26.2         0.4 ahead
leaf BUFx16f                    9.43, 76.00           51 registers    31.0         3.0 ahead
register                        1.34, 69.25                                        5.2 ahead
==============================  ====================  ==============  ===========  ==========

The four cells take 102 of the 117 ps and the wires 15 ps.  The registers
of the whole tree lie within 7.6 ps of each other, so no single wire,
gate or fanout sets the latest arrival.  Its path is a little slower than
the rest because its gate is the one LVT gate, its branch is a BUFx6f with
five leaves, and its leaf drives 51 registers at the lane's west edge over
78 um of route.  The insertion comes from the depth, four cells of 22 to
31 ps each.  The lane has no clock mux, and the five gates sit at level
2, right behind the root.

6. Tree-Stage Trials
--------------------

Three changes were made in flow/lane/cts.tcl, each a step right after
clock_tree_synthesis, and run with ``make lane-cts THREADS=4`` on the
placement of release 2.1, which the stage digests kept.  Each took 37 to 39
s.  The scripts were restored after each trial, and the stage's database
of release 2.1 was put back.

* 1a, root off: the root buffer is removed, and the pin drives the gates
  and the ungated heads.
* 1b, gates at the pin: as 1a, and the seven cells that the root drove are
  moved into a row 3 um under the pin, so the trunk runs on their outputs.
* 1c, gates split: each gate is copied once, the gate and its copy drive
  the southern and northern half of its leaves directly, and the branch
  buffers and the ungated tree's level-2 buffers are removed.

The figures after the stage are listed below against the tree stage of
release 2.1.  Insertions are earliest to latest with the 5% derate.  They
are given from an ideal edge, as the model is made, behind a BUFx12 of the
top's lanes' branch with no input slew, and behind the BUFx4 that the
lane's shift constraints and the stage's own constraints put on every
input.  The stage log's mean is the flow's own figure after the change,
under the stage's constraints.  The gap is the mean tx_clk arrival plus the
80 ps of scan_clk_tx less the mean core_clk arrival.  It is given from
ideal edges and behind a BUFx4 on both pins, which is where the shift
constraints place the two clocks.

=================================  ===============  ===============  ===============  ===============
Figure at the tree stage           Release 2.1      1a root off      1b gates at pin  1c gates split
=================================  ===============  ===============  ===============  ===============
core_clk SS, ideal edge (ps)       115.1 to 120.5   93.0 to 110.3    84.2 to 102.4    107.2 to 126.8
core_clk SS, behind BUFx12 (ps)    121.7 to 127.1   105.2 to 120.7   100.2 to 116.8   113.8 to 133.4
core_clk SS latest, BUFx16f (ps)   125.2            117.6            113.1            131.4
core_clk FF, ideal edge (ps)       71.5 to 80.9     62.0 to 80.3     53.1 to 68.7     70.7 to 89.8
core_clk FF, behind BUFx12 (ps)    74.7 to 84.1     67.0 to 85.3     61.0 to 76.0     73.9 to 92.9
core_clk mean SS / FF (ps)         118.3 / 77.1     107.1 / 75.8     96.7 / 63.4      115.7 / 78.1
stage log mean SS / FF (ps)        128.2 / 78.9     139.3 / 83.9     131.6 / 77.8     123.2 / 77.8
core_clk SS, behind BUFx4 (ps)     136.8 to 142.1   148.2 to 159.7   136.0 to 153.4   128.8 to 148.3
core_clk FF, behind BUFx4 (ps)     80.1 to 89.5     79.9 to 98.2     78.2 to 92.0     79.3 to 98.3
core_clk mean BUFx4 SS / FF (ps)   139.9 / 85.7     155.9 / 93.6     147.6 / 86.4     137.3 / 86.7
tx_clk SS, ideal edge (ps)         140.1 to 142.9   140.1 to 142.9   140.1 to 142.9   140.1 to 142.9
tx_clk mean BUFx4 SS / FF (ps)     151.8 / 96.2     151.8 / 96.2     151.8 / 96.2     151.8 / 96.2
shift gap ideal SS / FF (ps)       103.1 / 94.2     114.3 / 95.5     124.7 / 107.9    105.7 / 93.2
shift gap BUFx4 SS / FF (ps)       91.9 / 90.5      75.9 / 82.6      84.2 / 89.8      94.5 / 89.5
core_clk pin load (fF)             7.4              27.7             22.6             7.4
hold buffers, share of area        1,054, 3.79%     2,420, 7.74%     1,221, 4.33%     1,183, 4.48%
cell area and utilization, taps    2,345.9 um2,     2,444.2 um2,     2,359.7 um2,     2,366.4 um2,
                                   62.2%            64.8%            62.6%            62.7%
crossing bound slack, SS (ps)      +58.3            -0.04            +27.3            +47.6
hold slack FF / FF shift (ps)      +6.5 / +1.1      +2.0 / +2.0      +0.9 / +0.9      +0.9 / +0.9
=================================  ===============  ===============  ===============  ===============

The tx_clk tree is the same in all four, and so is its mean behind a
BUFx4.

Trial 1a takes 10.2 ps off the latest register from an ideal edge, but
only 6.4 ps behind a BUFx12.  The 32.7 um trunk then hangs on the pin with
the gates' 20 fF behind it and costs 17.5 ps from an ideal edge.  Behind a
BUFx4 the core_clk tree comes 16.0 ps later on average at SS than that of
release 2.1, and its spread at FF grows from 9.4 to 18.3 ps.  The repair
put 1,258 hold buffers on the scan links between FIFO entries.  The
crossing bound from the FIFO entries to the framer's word select was left
at -0.04 ps, which fails.  Part of that loss comes from the threshold that
the repair chose for the launching register (section 9), so the failure
cannot be laid on the tree alone.

Trial 1b takes 18.1 ps off from an ideal edge, or 17.2 ps without the
derate as the model counts it.  Behind a BUFx12 it gains 10.3 ps at SS and
8.1 ps at FF, and behind a BUFx16f 12.1 ps at SS.  The pin's load grows
from 7.4 to 22.6 fF at the tree stage, so the top's buffer takes back 6 to
8 ps of the gain.  Behind the BUFx4 of the shift constraints the core_clk
tree comes later, not earlier.  Its mean at SS is 147.6 ps against
139.9 ps, and its latest register at FF comes at 92.0 ps against 89.5 ps.
The gap in shift mode thus shrinks by 7.7 ps at SS and 0.7 ps at FF.  The
stage log shows the same, with a core_clk mean at SS of 131.6 ps against
128.2 ps.  The 167 added hold buffers come from the wider spread of the
core side at FF, 13.8 ps against 9.4 ps behind the BUFx4, and not from the
gap.  The crossing bound keeps 27.3 ps where it had 58.3 ps, but most of
that loss is the launching register's threshold and not the tree
(section 9).  No lane target breaks at the tree stage, but the gain behind
the top's buffer is under 15 ps.

Trial 1c is 6.3 ps later.  The root then drives ten ICGx8DC clock pins of
5.9 fF each and three branch heads, 62 fF of pins.  It switches at 34.6 ps
against 26.6 ps at the tree stage of release 2.1, 8.0 ps later, and its
net adds 16.9 ps of wire.  The gates take longer with five to eleven
leaves each, which together cost more than the branch level saved.

The stop rule counts the gain that the top sees behind its own driver,
because that gain is what enters the two margins.  The gain from an ideal
edge leaves out the load that the pin hands to the top.  A BUFx12 with no
input slew stands in for the driver here, and it still leaves out the
top's wire to the pin, the input of the transmit mux's AND gate, the
driver's input slew, and a top buffer that may drive two lane pins 49 um
apart.  Each of these adds its resistance times the 15.2 fF that the pin
gains in 1b, so the gains of 10.3 and 12.1 ps are upper bounds.

No trial shortens the tree by 15 ps behind the top's buffer without
costing a lane target its margin, and none comes near the 26.1 ps that the
skew aim needs at a lead of 85 ps.

7. Tree-Builder Runs
--------------------

Before the trials, the tree was built on the same placed database in the
router's shell with the stage's tree commands and one change each, without
the repair that follows.  These scripts are not kept in the repository.
The figures are the core_clk insertion at SS from an ideal edge on the
placement estimates, against 115.5 to 119.8 ps for the tree as built.

===================================================  =====================================
Change                                               core_clk at SS
===================================================  =====================================
gate copies allowed to the builder                   110.7 to 118.7 ps, six gate copies,
                                                     tx_clk tree 16 ps earlier
a slew aim of 60 ps at the registers                 109.4 to 120.3 ps, ungated tree one
                                                     level less, gated trees unchanged
inverters added to the buffer list                   unchanged, no inverter picked
inverters alone                                      149.8 to 154.5 ps, up to 10 levels
gates marked as leaves of the tree                   189.5 to 434.4 ps
gates copied per 48 registers before the tree        118.1 to 126.0 ps, a level added above
branch buffers behind the gates removed              96.0 to 165.8 ps
gates copied into the branch buffers' places         105.5 to 137.5 ps
FIFO entries and lane_in in five placement regions   138.9 to 198.3 ps, tree cells pushed
                                                     south of the core side
all gates and the buffers above the leaves upsized   108.7 to 125.8 ps
gates split in two as ICGx5, no branch level         99.6 to 126.9 ps
gates split in three as ICGx5, no branch level       101.9 to 122.2 ps
gates split in three as ICGx8DC, no branch level     108.0 to 135.0 ps
root removed, gates moved under the pin              83.9 to 102.7 ps, trial 1b before its
                                                     repair
===================================================  =====================================

Every change that takes a level out of the gated path hands its fanout to
the level above it, and the ICGx8DC's 5.9 fF clock pin or the ICGx4's weak
drive gives back what the level saved.  Larger gates and buffers take the
earliest register 6.8 ps earlier but the latest 6.0 ps later.  The gates
split as ICGx5 or into three parts leave the latest register 2.4 to
15.2 ps later than the tree as built.  Only the root can go without
loading another lane cell, and then its load falls on the top's buffer.

8. What Was Not Checked
-----------------------

* No trial was routed, extracted or signed off, and none was timed flat
  with the top.  The top's tree was not rebuilt for a heavier pin.
* The top's driver was stood in for by a BUFx12 and a BUFx16f with no
  input slew, which give upper bounds of the gain (section 6).
* The flat hold in shift mode at FF at lane 7's scan outputs, -5.9 ps in
  release 2.1, was not timed for any trial.  The review estimates it at
  about -19 ps for trial 1b (section 9).
* The delivered shift lag was not measured on a routed top.  In the
  review's runs at the lane pins it moves by only 1 to 2 ps between the
  trials, from 92.1 to 95.8 ps at SS and 59.2 to 62.8 ps at FF, inside the
  window of 40 to 120 ps.
* Hold in shift mode inside the lane with the top's driver on both clock
  pins was timed only in the review's runs, at a lag of 120 ps and at the
  delivered lag (section 9).
* The tree-builder runs of section 7 were not repaired, and the
  placement-region run was not carried past its tree.
* Neither an area pin over the gates with the top's drop wire modelled nor
  a sweep of the lane lead in finer steps was run.

9. Review
---------

A review by a reviewer with no part in the plan worked the plan through
from the statement of work, the specification and the plan, with the
trials above at hand.  Its findings H1 to H7 are listed with their failing
cases in *sunlight-inj Design Review*, section 1, and are summed up below.

* H1, serious.  The 20 ps target and the 15 ps threshold took the sum of
  the two margins as fixed, while it runs from 48.0 to 61.5 ps over the
  tries and falls about 0.8 ps per picosecond of lead.  From the steps that
  the lead can take, the skew aim needs the lanes' latest register at
  least 26.1 ps earlier at SS and 8.3 ps at FF with a lead of 85 ps, or
  about 16 ps with a lead that could move in finer steps, so the stop
  stands and is stronger.
* H2, moderate.  The shift-gap row had been timed from ideal edges and not
  as the shift constraints place the clocks, and section 6 now gives both.
  With a BUFx12 or BUFx16f on both pins, a lag of 120 ps and 8 ps of hold
  uncertainty, hold at FF at u_framer.select_data[16]/D falls to
  -0.03 / -0.61 ps in 1b, against +9.2 / +9.0 ps in release 2.1.  The
  delivered lag of at most 62.8 ps at FF still passes by 57 ps, so no
  target breaks today.
* H3, moderate.  1b would deepen the flat shift-hold miss at lane 7's scan
  outputs at FF from -5.9 ps to about -19 ps.  The launching registers
  move 17.4 ps earlier behind a BUFx12, while the flat check's reference
  moves only about 4.3 ps.  The repair on routed wires now buffers every
  output of the top that misses the flat check's margin, whoever drives it
  (commit 11e00c3).
* H4, moderate.  The scan flops keep a hold check on D in shift mode, so
  the repair pads paths from the FIFO to the framer inside the crossing
  bound.  Of the 31.3 ps that the worst crossing path lost in 1b, 22.7 ps
  is the launching register's clock-to-output.  The repair chose an LVT
  cell for it in release 2.1 and an RVT cell in all three trials.
* H5, note.  A pin over the gates with the root removed gives 104.6 ps
  behind a BUFx12 in 1a's database, 22.5 ps better than release 2.1.  It
  needs an area pin, and with the trunk in the top's M6 it leaves about
  114.5 ps, a gain of about 12.6 ps.
* H6, note.  The record now states the measure that the stop rule uses,
  the gain behind the top's driver, and that the BUFx12 gives an upper
  bound of it.
* H7, note.  Several figures did not agree and five tree-builder runs were
  missing.  Sections 3, 6 and 7 now correct and list them.

The fixes of H2 and H4 change the lane's constraints and the top's.  They
were not made, since no layout follows.

10. Outcome
-----------

No structure takes 15 ps off the lanes' latest core_clk register behind
the top's driver without breaking a lane target, and none reaches the
26.1 ps at SS that the skew aim needs at a lead of 85 ps.  The plan
therefore ends at the tree stage.  No layout follows, the flow scripts stay
as they are, and the lane keeps the core_clk tree of release 2.1.  The two
clock aims of release 2.1 stay listed among the release's open items.
