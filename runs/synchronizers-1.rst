Synchronizer stages of the release 1.1 layouts
==============================================

Every synchronizer of the design has two flip-flops in its destination
clock, stage1_q and stage2_q (*sunlight-inj Specification*, sections 8 and
9.2).  The first stage may go metastable, and it has until the second stage
samples it to resolve.  That resolution time is the setup slack of the path
from the first stage to the second, so it shrinks with every picosecond of
wire and buffering between the two.  One first stage of the top,
u_apb_regs.u_sync_lane_loaded.stage1_q[7], was known to stand in the
channel between lanes 6 and 7, far from its second stage.  This record
measures every synchronizer of both levels on the routed layouts of release
1.1, and the lane's also on release 1.0.

1. Synchronizers
----------------

The RTL holds two kinds, and no other two-flop synchronizer.  sync_bit is
used directly by apb_regs and lane_fifo and inside every hs_send and
hs_receive.  reset_sync releases each domain's reset.  The routed netlists
hold them as listed below.

=======  =====  ==========================================================================
Level    Count  Synchronizers
=======  =====  ==========================================================================
top      31     APB side of every configuration and status handshake and of the loaded
                flags (27, pclk), core side of the core handshakes (2, core_clk), and the
                reset synchronizers u_core_reset and u_apb_reset
lane     13     FIFO pointers (3 bits each way), FIFO clear request and acknowledge each
                way, configuration request and status acknowledge (tx_clk), u_tx_reset
=======  =====  ==========================================================================

2. Run
------

scripts/sync_stages.tcl finds the stages by their register names in the
flat design of scripts/flat_design.tcl, pairs each stage1_q with the
stage2_q of the same synchronizer and bit, and times the path between them
at SS in func with both levels' sign-off parasitics.  scripts/sync_places.tcl
reads the placed centres of the stages from each level's DEF first.  Both
run from make sync-stages, here on the release 1.1 databases:

::

    make sync-stages TOP_FINAL_DEF=$R/injector/final.def LANE_FINAL_DEF=$R/lane/final.def \
        TOP_FINAL_V=$S/injector/layout/final.v LANE_FINAL_V=$S/lane/layout/final.v \
        TOP_SPEF_DIR=$S/injector/parasitics LANE_SPEF_DIR=$S/lane/parasitics \
        LANE_ABSTRACT=$R/lane/views/lane.lef

where R is the release 1.1 build and S its sign-off run.  The check fails
when a level has no synchronizer, when a stage has no partner, when a path,
an arrival, a setup time or a placed position cannot be read, when a net of
the path carries no extracted parasitics, or when a slack is negative.
make sync-stages-negative renames the second stages in a copy of the lane
netlist and leaves out the top's parasitics, and the check must fail on
each.  Both targets passed, and the run ended with the line below.  The
table is written to build/targets/sync/sync_stages.tsv.

::

    sync_stages: 31 top and 13 lane synchronizers measured

3. Results
----------

The figures are those of the timed path, in ps and at SS with the 5%
derate.  Apart is the Manhattan distance between the centres of the two
stages.  Between is the delay from the first stage's output to the second
stage's data pin, cells and wire together, and Wire is the part of it on
the wires.  Left is the setup slack of the path with the clock uncertainty
of the constraints, which is the resolution time left to the first stage.
It also counts the clock skew between the two stages.  The top's
synchronizers are listed below, the least time left first.

===================================================  ========  ==========  ==========  =======  =====  ====  =====  ======
Synchronizer                                         Clock     Apart (um)  Clock to Q  Between  Cells  Wire  Setup  Left
===================================================  ========  ==========  ==========  =======  =====  ====  =====  ======
u_core_cfg.u_config_receive.u_sync_req               core_clk         8.7       115.2     22.2      1   0.7   33.2   680.5
u_core_cfg.u_status_send.u_sync_ack                  core_clk         1.8       115.9     22.5      1   0.3   25.2   700.6
u_core_reset                                         core_clk         1.8        95.9     28.6      1   0.4   18.6   720.5
u_apb_regs.u_sync_lane_loaded[6]                     pclk           131.6        96.7    328.4      5  33.0   46.8  9217.5
u_apb_regs.u_sync_lane_loaded[7]                     pclk           230.1        89.6    264.1      7  20.5   33.0  9294.6
u_apb_regs.u_sync_lane_loaded[5]                     pclk            86.6       130.9    213.7      3  18.6   43.0  9294.7
u_apb_regs.u_sync_lane_loaded[4]                     pclk            43.8       129.5    123.7      2   8.5   44.2  9381.0
u_apb_regs.u_sync_lane_loaded[0]                     pclk            61.7       102.0     92.4      2  11.8   40.7  9447.4
u_apb_regs.lane_config[7].u_send.u_sync_ack          pclk            31.3       115.1     94.1      2   7.7   33.9  9453.6
u_apb_regs.u_sync_lane_loaded[1]                     pclk            26.3        69.3     98.8      2   4.4   34.7  9487.5
u_apb_regs.lane_config[6].u_send.u_sync_ack          pclk             8.3        96.4     47.7      1   1.7   42.9  9505.0
u_apb_regs.lane_config[2].u_send.u_sync_ack          pclk            13.0       120.3     25.7      1   1.5   33.5  9509.7
u_apb_regs.lane_status_copy[7].u_receive.u_sync_req  pclk            19.3        73.9     73.2      2   1.8   41.1  9511.6
u_apb_regs.lane_status_copy[3].u_receive.u_sync_req  pclk             2.1       131.6     27.7      1   0.6   24.9  9515.2
u_apb_regs.u_config_send.u_sync_ack                  pclk             8.3        95.2     29.1      1   0.4   34.9  9517.5
u_apb_regs.lane_config[3].u_send.u_sync_ack          pclk             4.7       115.5     23.3      1   0.3   33.7  9527.0
u_apb_regs.lane_status_copy[6].u_receive.u_sync_req  pclk             2.5        93.3     32.7      1   1.2   36.8  9529.9
u_apb_regs.u_sync_lane_loaded[3]                     pclk             4.7       105.7     22.9      1   0.3   33.6  9529.9
u_apb_regs.u_sync_lane_loaded[2]                     pclk             1.0       103.1     26.5      1   0.6   34.3  9535.6
u_apb_regs.lane_status_copy[1].u_receive.u_sync_req  pclk             1.1       106.8     23.2      1   0.2   33.9  9536.1
u_apb_regs.lane_status_copy[0].u_receive.u_sync_req  pclk             2.3       103.3     25.1      1   0.4   32.8  9537.8
u_apb_regs.lane_config[0].u_send.u_sync_ack          pclk             1.9       100.7     26.6      1   0.8   34.2  9538.2
u_apb_regs.lane_status_copy[5].u_receive.u_sync_req  pclk             1.3        94.2     21.9      1   0.6   34.5  9541.6
u_apb_regs.lane_config[1].u_send.u_sync_ack          pclk             6.6        71.1     42.3      1   1.4   40.6  9546.6
u_apb_regs.lane_status_copy[4].u_receive.u_sync_req  pclk             1.4        95.3     23.6      1   0.5   33.6  9547.2
u_apb_regs.lane_config[4].u_send.u_sync_ack          pclk             1.4        96.6     21.4      1   0.4   33.2  9548.7
u_apb_regs.u_status_receive.u_sync_req               pclk             1.5        94.8     22.3      1   0.5   33.3  9549.1
u_apb_regs.lane_config[5].u_send.u_sync_ack          pclk             1.7        91.9     22.0      1   0.1   34.6  9550.8
u_apb_regs.lane_status_copy[2].u_receive.u_sync_req  pclk             0.8        93.6     21.5      1   0.8   33.3  9551.0
u_apb_regs.u_sync_core_loaded                        pclk             1.0        94.0     19.9      1   0.4   32.9  9552.7
u_apb_reset                                          pclk             0.6        93.5     18.8      1   0.1   22.5  9564.3
===================================================  ========  ==========  ==========  =======  =====  ====  =====  ======

The lane's synchronizers follow.  Each row gives the worst of the eight
lane copies, and the distance is the lane's own, the same in every copy.

===========================  ========  ==========  ==========  =======  =====  ====  =====  ======
Synchronizer                 Clock     Apart (um)  Clock to Q  Between  Cells  Wire  Setup  Left
===========================  ========  ==========  ==========  =======  =====  ====  =====  ======
u_fifo.u_release_sync[1]     core_clk        33.3       114.4     54.6      1   2.0   42.8   642.4
u_fifo.u_release_sync[0]     core_clk        22.9       112.0     47.3      1   1.5   40.1   658.6
u_fifo.u_release_sync[2]     core_clk        23.2        94.6     48.6      1   2.4   44.4   667.3
u_fifo.u_tx_request_sync     core_clk         5.0       105.6     27.5      1   0.3   35.4   690.0
u_fifo.u_tx_ack_sync         core_clk         1.6        99.6     23.4      1   0.2   34.4   706.5
u_fifo.u_write_sync[1]       tx_clk          21.0       107.8     36.2      1   1.1   36.3  2232.6
u_fifo.u_write_sync[0]       tx_clk          22.6       108.5     34.8      1   1.2   35.5  2234.9
u_fifo.u_write_sync[2]       tx_clk          21.7       107.5     34.1      1   1.1   35.3  2236.8
u_fifo.u_core_request_sync   tx_clk          10.4        96.0     32.8      1   0.6   37.0  2246.3
u_fifo.u_core_ack_sync       tx_clk          10.5        93.8     33.0      1   0.6   37.0  2248.3
u_config_receive.u_sync_req  tx_clk           4.4       103.1     22.3      1   0.2   33.9  2254.0
u_status_send.u_sync_ack     tx_clk           4.2        94.1     20.3      1   0.2   33.7  2265.1
u_tx_reset                   tx_clk           0.5        91.9     18.9      1   0.1   24.1  2284.8
===========================  ========  ==========  ==========  =======  =====  ====  =====  ======

4. Worst Cases
--------------

The least resolution time is left in core_clk, whose period is 891.1 ps.
The lane's read-pointer synchronizer u_fifo.u_release_sync has 642.4 to
667.3 ps left, its stages 22.9 to 33.3 um apart with 47.3 to 54.6 ps
between them.  Its bit 1 is the worst of the design.  The top's core_clk
synchronizers, whose stages stand 1.8 to 8.7 um apart, keep 680.5 to 720.5
ps with 22 to 29 ps between their stages, so the 33 um of bit 1 cost it
about 30 ps.  Most of that delay is in the inverter that drives the wire,
not in the wire, which carries 2.0 ps.

The longest distances are at the top, in the loaded-flag synchronizers of
the lanes.  u_apb_regs.u_sync_lane_loaded[7] has its first stage in the
channel between lanes 6 and 7, 230.1 um from its second stage, with seven
cells and 264.1 ps between them.  Bit 6, 131.6 um apart, has five cells and
328.4 ps.  These are in pclk and keep more than 9.2 ns, so their time is not
short, but their first stages drive long buffered nets.

Whether that time is enough was estimated once, outside the flow and the
repository, by a circuit simulation of the kit's SDFHx1 netlist at SS
(0.63 V, 100 C): clock to output against the data's offset from the
capturing edge, with rising data, 10 ps slews and a 1 fF load.  It gave a
resolution time constant of 20.7 ps and a window of 4.4 ps (SDFHx4: 14.7
ps).  With the read pointers stepping at up to 40.079 MHz in each lane and
the times left above, the core_clk synchronizers together fail about once
in 0.56 years at SS and 100 C, and about 760 ps would be needed for a
hundred years.  Even stages side by side leave only about 720 ps, so
placement alone cannot close it.  The change rates are estimates from the
RTL and TT was not simulated, so the figure is an estimate.  The
specification now states a placement rule for synchronizer stages and
leaves a third core_clk stage to the next full release (*sunlight-inj
Specification*, section 9.3).

5. Release 1.0
--------------

The release 1.0 lane was measured by the same target with its own DEF,
netlist and SS parasitics, under the release 1.1 top, since the release 1.0
top's databases are not at hand.  The lane's figures depend on the top only
through the clock path the two stages share.  The top's figures of release
1.0 were not measured, and the 104 um of its farthest synchronizer comes
from the layout record of release 1.1 (*Both levels, fourth layout: spare
cells*).  The lane's figures of both releases are compared below.

===========================  ========  ===========  ===========  ============  ============
Synchronizer                 Clock     Apart, 1.0   Apart, 1.1   Left, 1.0     Left, 1.1
===========================  ========  ===========  ===========  ============  ============
u_fifo.u_release_sync[0]     core_clk  21.6 um      22.9 um      654.1 ps      658.6 ps
u_fifo.u_release_sync[1]     core_clk  24.1 um      33.3 um      668.5 ps      642.4 ps
u_fifo.u_release_sync[2]     core_clk  25.0 um      23.2 um      673.8 ps      667.3 ps
u_fifo.u_tx_ack_sync         core_clk  13.1 um      1.6 um       681.5 ps      706.5 ps
u_fifo.u_tx_request_sync     core_clk  2.0 um       5.0 um       709.6 ps      690.0 ps
u_fifo.u_write_sync[0]       tx_clk    13.8 um      22.6 um      2257.0 ps     2234.9 ps
u_fifo.u_write_sync[1]       tx_clk    12.6 um      21.0 um      2251.8 ps     2232.6 ps
u_fifo.u_write_sync[2]       tx_clk    13.0 um      21.7 um      2251.8 ps     2236.8 ps
u_fifo.u_core_request_sync   tx_clk    15.2 um      10.4 um      2244.3 ps     2246.3 ps
u_fifo.u_core_ack_sync       tx_clk    15.5 um      10.5 um      2251.4 ps     2248.3 ps
u_config_receive.u_sync_req  tx_clk    6.9 um       4.4 um       2252.7 ps     2254.0 ps
u_status_send.u_sync_ack     tx_clk    3.6 um       4.2 um       2269.5 ps     2265.1 ps
u_tx_reset                   tx_clk    0.4 um       0.5 um       2282.8 ps     2284.8 ps
===========================  ========  ===========  ===========  ============  ============

Release 1.0 already had its read-pointer stages 22 to 25 um apart.  Release
1.1 moved bit 1 to 33.3 um and lost 26 ps on it, and moved the write-pointer
stages from 13 to 22 um apart, at no cost that matters in tx_clk.

6. What Was Not Checked
-----------------------

* Only SS in func was timed.  FF leaves more time, and shift mode moves no
  synchronized data.
* The resolution time is reported and not judged.  The specification sets
  no limit on it, on the distance between stages or on the mean time
  between failures, so the check fails only on a negative slack.
* Most first stages also drive the scan input of the next flop in their
  chain, directly or through a buffer, so the first stage does not feed the
  second alone (*sunlight-inj Specification*, section 9.2).  Its clock to Q
  in the tables includes that load.
* The check is not part of make signoff-scripts.
