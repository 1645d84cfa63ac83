Output hold against the flat reference
======================================

The release run of 44f2d05 passed sign-off on both levels, but the flat
timing of both levels missed hold in shift mode at FF at two scan outputs,
-5.9 ps at scan_out[33] and -4.9 ps at scan_out[32] (*Release 2.1: the
core_clk entry on the north edge*).  Both are driven from lane 7's input
registers through the lane's output buffer and one top buffer.  This record
gives the cause, the change to the repair on routed wires, and each
repaired output before and after.

1. Cause
--------

Each mode's output delays count from a reference register near the mean
clock arrival (*sunlight-inj Specification*, section 12).  In the top's own
runs the lanes are timing models, so the mean is over the top's registers.
The flat check links both netlists, and its mean is over 38,734 registers,
of which the lanes hold 34,056.  In shift mode at FF its reference was a
lane 6 transmit-side register at 390.0 ps, against 322.4 ps at the
launching register of scan_out[33]:

::

    322.4  322.4 ^ u_lane7/u_in.input_data[229]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
     37.0  359.4 ^ u_lane7/u_in.input_data[229]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
     15.0  374.4 ^ u_lane7/output2704/Y (BUFx3_ASAP7_75t_R)
     15.3  389.7 ^ output132463/Y (BUFx3_ASAP7_75t_R)
    390.0  390.0   clock network delay (propagated)
      8.0  398.0   clock uncertainty
                           -5.9   slack (VIOLATED)

The repair on routed wires of release 2.0 (88666a5) read each output's
hold on the top's own reference and asked 104 ps of it, the 98 ps by which
the flat reference came later in release 2.0 plus 6 ps.  It covered the
outputs that the top's registers drive and left out the lanes' scan
outputs.  The north entry of release 2.1 moved the lanes' core_clk side
earlier against the flat reference, and the fixed 98 ps no longer stood
for it.  The working runs of the seven entry layouts timed only the clocks
flat, not shift mode, so the release run was the first to see the miss.

2. Change
---------

From commit 11e00c3 the eco stage writes the routed top's netlist and
parasitics and times every output flat in sta, with the lane's routed
netlist and its parasitics from the lane's views, at SS and FF in both
modes.  The script is the flat check's own design script, so the
reference is the flat check's.  Each output whose hold is under a margin
of 10 ps in any of the four gets BUFx2 cells on the top's net ahead of its
port, each placed at the net's present driver, whether that is a top
register's buffer or the top buffer behind a lane pin.  Buffers are added
until the placement estimate has gained the shortfall in every scene.  A
missing lane view, an incomplete table or a table without extracted
parasitics stops the stage.

3. Runs
-------

The working build of the release layout (*Release 2.1*, run
injector-signoff-11) was taken from its routed stage through the new eco,
finish and views stages at four threads (run injector-output-1 in
runs/runs.csv).  Its eco stage logs, for example:

::

    eco: scan_out[32] 2 buffers, FF_shift need 14.9 gain 21.3
    eco: scan_out[33] 2 buffers, FF_shift need 15.9 gain 24.2
    eco: 59 buffers ahead of 36 outputs for hold against the flat reference
    eco: 95 nets routed again

The figures below come from ``signoff run --only parasitics`` on that build
and the flat design script timed per output, against the release run of
44f2d05 on its sign-off parasitics.  The lane is the same in both.

================================  ======================  ======================
Figure                            Release run, 44f2d05    Working build, 11e00c3
================================  ======================  ======================
Output buffers of the repair      126 on 34 outputs       59 on 36 outputs
Nets routed again                 160                     95
Flat hold, shift, FF              -5.9 ps, scan_out[33]   +10.3 ps, apb_prdata[7]
Flat hold, shift, SS              +27.5 ps, scan_out[33]  +33.1 ps
Flat hold at the outputs, func    +93.6 (FF), +176.3      +69.4 (FF), +152.2
                                  (SS), ld_ready          (SS), apb_prdata[7]
Flat setup at the outputs, func   +174.7 ps (SS),         +174.7 ps (SS),
                                  ld_ready                ld_ready
Top setup SS / hold FF (flow)     +92.9 / +8.8 ps         +92.9 / +8.8 ps
================================  ======================  ======================

The repaired outputs' flat hold is listed below, 44f2d05 first and
11e00c3 second, in ps.  scan_out[32] and [33] have no hold check in func
mode.

==============  =======  =====================  =====================  =====================  =====================
Output          Buffers  FF shift               SS shift               FF func                SS func
==============  =======  =====================  =====================  =====================  =====================
apb_prdata[0]   2        43.5 / 20.4            133.3 / 86.9           102.6 / 79.6           221.6 / 175.2
apb_prdata[1]   2        41.4 / 19.8            127.0 / 83.8           100.6 / 78.9           215.2 / 172.1
apb_prdata[2]   2        43.8 / 21.2            132.9 / 87.8           102.9 / 80.3           221.2 / 176.0
apb_prdata[3]   2        40.8 / 18.5            125.0 / 80.3           99.9 / 77.6            213.2 / 168.6
apb_prdata[4]   2        42.2 / 19.4            128.6 / 82.7           101.3 / 78.5           216.8 / 170.9
apb_prdata[5]   2        42.8 / 20.8            129.9 / 86.1           101.9 / 80.0           218.2 / 174.4
apb_prdata[6]   2        42.1 / 19.7            128.2 / 83.3           101.3 / 78.8           216.5 / 171.6
apb_prdata[7]   1        43.5 / 10.3            131.8 / 63.9           102.6 / 69.4           220.0 / 152.2
apb_prdata[8]   2        42.9 / 19.9            129.2 / 83.0           102.0 / 79.0           217.5 / 171.3
apb_prdata[9]   2        41.5 / 19.6            127.0 / 83.1           100.7 / 78.7           215.3 / 171.4
apb_prdata[10]  2        42.7 / 20.5            130.2 / 85.7           101.8 / 79.6           218.5 / 174.0
apb_prdata[11]  2        42.6 / 20.6            129.9 / 86.0           101.7 / 79.8           218.2 / 174.3
apb_prdata[12]  2        42.1 / 19.6            129.4 / 84.1           101.2 / 78.7           217.6 / 172.3
apb_prdata[13]  1        46.7 / 12.7            140.5 / 71.2           105.9 / 71.8           228.8 / 159.5
apb_prdata[14]  1        48.5 / 14.1            144.3 / 75.0           107.6 / 73.2           232.6 / 163.3
apb_prdata[15]  1        41.1 / 16.2            132.1 / 80.4           100.2 / 75.3           220.4 / 168.7
apb_prdata[16]  1        40.4 / 17.0            129.3 / 78.2           99.5 / 76.1            217.6 / 166.5
apb_prdata[17]  1        38.2 / 15.5            124.2 / 77.1           97.3 / 74.6            212.5 / 165.4
apb_prdata[18]  2        42.8 / 17.7            130.0 / 79.4           101.9 / 76.9           218.3 / 167.7
apb_prdata[19]  2        46.7 / 21.1            139.3 / 87.1           105.8 / 80.2           227.5 / 175.4
apb_prdata[20]  2        44.0 / 20.8            133.1 / 86.4           103.2 / 79.9           221.4 / 174.6
apb_prdata[21]  1        46.8 / 13.3            140.2 / 71.9           105.9 / 72.4           228.5 / 160.2
apb_prdata[22]  2        44.5 / 20.0            133.5 / 84.1           103.6 / 79.1           221.8 / 172.4
apb_prdata[23]  2        43.6 / 22.1            134.2 / 91.4           102.7 / 81.3           222.4 / 179.6
apb_prdata[24]  2        40.3 / 17.3            124.4 / 78.3           99.4 / 76.4            212.7 / 166.5
apb_prdata[25]  1        43.1 / 18.5            135.8 / 82.1           102.2 / 77.6           224.1 / 170.4
apb_prdata[26]  2        45.3 / 21.6            136.8 / 88.8           104.4 / 80.8           225.0 / 177.1
apb_prdata[27]  1        46.9 / 14.6            140.7 / 74.4           106.0 / 73.7           229.0 / 162.6
apb_prdata[28]  1        42.4 / 19.0            135.3 / 84.1           101.5 / 78.1           223.6 / 172.4
apb_prdata[29]  2        42.3 / 21.0            129.1 / 86.6           101.4 / 80.1           217.3 / 174.8
apb_prdata[30]  2        44.5 / 20.9            134.8 / 87.2           103.6 / 80.0           223.1 / 175.5
apb_prdata[31]  1        42.0 / 19.1            133.3 / 83.0           101.1 / 78.2           221.5 / 171.3
apb_pslverr     1        41.9 / 18.6            134.3 / 83.1           101.0 / 77.7           222.5 / 171.4
ld_ready        1        19.0 / 19.0            63.9 / 63.9            93.6 / 93.6            176.3 / 176.3
scan_out[32]    2        -4.9 / 16.6            30.0 / 72.6            - / -                  - / -
scan_out[33]    2        -5.9 / 18.0            27.5 / 76.1            - / -                  - / -
==============  =======  =====================  =====================  =====================  =====================

Their flat setup is listed below in the same way.  The top-driven outputs
gain 26 to 86 ps of setup because they carry fewer buffers.

==============  =======  =====================  =====================  =====================  =====================
Output          Buffers  SS func                FF func                SS shift               FF shift
==============  =======  =====================  =====================  =====================  =====================
apb_prdata[0]   2        5429.9 / 5489.3        5572.7 / 5599.9        6535.5 / 6595.0        6645.2 / 6672.4
apb_prdata[1]   2        5435.8 / 5492.4        5574.7 / 5600.4        6541.5 / 6598.1        6647.2 / 6672.9
apb_prdata[2]   2        5429.3 / 5487.6        5572.1 / 5598.8        6534.9 / 6593.3        6644.6 / 6671.3
apb_prdata[3]   2        5438.2 / 5496.1        5575.2 / 5601.7        6543.9 / 6601.8        6647.7 / 6674.2
apb_prdata[4]   2        5429.2 / 5488.4        5572.1 / 5599.0        6534.9 / 6594.0        6644.6 / 6671.5
apb_prdata[5]   2        5432.6 / 5489.7        5573.3 / 5599.3        6538.3 / 6595.4        6645.8 / 6671.8
apb_prdata[6]   2        5434.5 / 5492.7        5573.9 / 5600.4        6540.2 / 6598.4        6646.4 / 6673.0
apb_prdata[7]   1        5430.6 / 5512.7        5572.4 / 5610.9        6536.2 / 6618.3        6645.0 / 6683.5
apb_prdata[8]   2        5428.5 / 5487.8        5571.2 / 5598.3        6534.1 / 6593.5        6643.7 / 6670.8
apb_prdata[9]   2        5430.7 / 5487.9        5572.8 / 5598.9        6536.4 / 6593.6        6645.3 / 6671.4
apb_prdata[10]  2        5432.4 / 5490.2        5573.4 / 5599.7        6538.0 / 6595.8        6645.9 / 6672.2
apb_prdata[11]  2        5432.7 / 5489.9        5573.5 / 5599.5        6538.4 / 6595.6        6646.0 / 6672.1
apb_prdata[12]  2        5435.4 / 5493.8        5574.6 / 5601.3        6541.0 / 6599.5        6647.1 / 6673.8
apb_prdata[13]  1        5419.3 / 5505.4        5568.4 / 5608.6        6525.0 / 6611.1        6640.9 / 6681.1
apb_prdata[14]  1        5418.2 / 5502.7        5568.1 / 5607.1        6523.9 / 6608.4        6640.6 / 6679.6
apb_prdata[15]  1        5437.8 / 5495.5        5577.3 / 5604.8        6543.5 / 6601.2        6649.8 / 6677.3
apb_prdata[16]  1        5437.3 / 5488.4        5576.3 / 5601.8        6543.0 / 6594.1        6648.8 / 6674.3
apb_prdata[17]  1        5444.3 / 5497.7        5579.7 / 5605.1        6550.0 / 6603.3        6652.2 / 6677.6
apb_prdata[18]  2        5433.6 / 5497.0        5573.2 / 5602.5        6539.2 / 6602.7        6645.7 / 6675.0
apb_prdata[19]  2        5424.9 / 5489.1        5569.3 / 5599.2        6530.6 / 6594.8        6641.8 / 6671.7
apb_prdata[20]  2        5426.2 / 5486.0        5570.9 / 5598.3        6531.8 / 6591.7        6643.4 / 6670.8
apb_prdata[21]  1        5423.2 / 5505.0        5569.7 / 5608.1        6528.8 / 6610.6        6642.2 / 6680.6
apb_prdata[22]  2        5424.5 / 5486.9        5569.7 / 5598.4        6530.2 / 6592.5        6642.2 / 6670.9
apb_prdata[23]  2        5429.2 / 5484.7        5572.8 / 5598.3        6534.9 / 6590.4        6645.3 / 6670.8
apb_prdata[24]  2        5439.4 / 5498.7        5575.8 / 5603.0        6545.0 / 6604.4        6648.3 / 6675.5
apb_prdata[25]  1        5429.5 / 5484.2        5572.9 / 5599.8        6535.1 / 6589.9        6645.4 / 6672.3
apb_prdata[26]  2        5421.9 / 5482.7        5569.2 / 5597.1        6527.5 / 6588.4        6641.7 / 6669.6
apb_prdata[27]  1        5422.4 / 5501.4        5569.5 / 5606.5        6528.1 / 6607.1        6642.0 / 6679.0
apb_prdata[28]  1        5430.3 / 5481.6        5573.9 / 5599.3        6535.9 / 6587.3        6646.4 / 6671.8
apb_prdata[29]  2        5429.1 / 5485.0        5572.0 / 5597.4        6534.8 / 6590.6        6644.5 / 6669.9
apb_prdata[30]  2        5428.1 / 5488.7        5571.5 / 5599.3        6533.7 / 6594.4        6644.0 / 6671.8
apb_prdata[31]  1        5432.3 / 5482.4        5574.5 / 5599.3        6538.0 / 6588.1        6647.0 / 6671.8
apb_pslverr     1        5432.1 / 5483.3        5574.3 / 5599.7        6537.8 / 6589.0        6646.8 / 6672.2
ld_ready        1        174.7 / 174.7          290.7 / 290.7          6604.3 / 6604.3        6668.7 / 6668.7
scan_out[32]    2        - / -                  - / -                  6655.4 / 6599.3        6703.1 / 6677.5
scan_out[33]    2        - / -                  - / -                  6657.8 / 6596.8        6704.2 / 6676.4
==============  =======  =====================  =====================  =====================  =====================

4. Margin
---------

The margin has to cover what moves between the stage's decision and the
release run's flat check.  Between the working and the release builds
nothing moved in either of the last two releases: the final DEF of the
working build equalled the release run's in release 2.0 (1a5ab6e) and in
release 2.1 (44f2d05), so the flat figures of a working build are the
release run's.  What moves is inside the stage.  The buffers' gain is read
on the placement estimate, and the routed result differed from it by -0.3
to +2.1 ps over the 36 outputs at FF in shift mode (scan_out[33] came out
0.3 ps under the estimate).  The flow's extraction and sign-off's read the
same slack at scan_out[33] before the repair (-5.9 ps) and differed by
1.0 ps on one shift path at FF in release 1.1.  The outputs without new
buffers moved by at most 0.05 ps.  10 ps is about three times the sum of
the largest of these, and a smaller margin would save at most one BUFx2
of 11 ps at FF on each output.

5. Not Checked
--------------

* The per-output figures of the working build are from ``signoff run
  --only parasitics`` and the flat design script, not from the release
  run.  The release run of 66f704d built the same final DEF of both
  levels, and its flat timing is recorded in *Release 2.1: the core_clk
  entry on the north edge*.
* The four flat sessions add about 11 minutes to the eco stage at four
  threads.
* The outputs' hold is read on the lane of release 2.1.  A new lane needs
  its views rebuilt before the top's eco stage, which the stage's inputs
  enforce.
