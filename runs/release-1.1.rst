Release 1.1: spare cells, top models of both modes, shift mode on the netlist
=============================================================================

Release 1.1 is built from commit f421dc1.  A clean clone of the repository
at that commit, with the locked limits beside it and build/ as an empty
folder, ran ``make signoff THREADS=8``, which builds both levels from the
RTL to GDS and hand-off views, runs the sign-off command on the lane and
then on the top with ``--record``, and then the project's own target
scripts.  The sign-off command was then run on each level with
``--release``, into a folder of its own, and ``make release-views`` wrote
the release folder.  In runs/runs.csv the two sign-off runs of make signoff
are lane-signoff-5 and injector-signoff-7, and the release runs
lane-release-2 and injector-release-2.

Changes from release 1.0
------------------------

* Spare cell groups at both levels (*sunlight-inj Specification*, section
  3.1), laid out as described in *Both levels, fourth layout: spare cells*.
* The top's register tree is built with a skew allowance of 35 ps.
* The top's Liberty models carry the shift arcs of scan_clk beside the
  functional arcs, merged from a model of each mode.
* A netlist run through shift mode, which make signoff runs (review finding
  K2).
* The flat timing check counts each register once and fails on an
  unclocked one, and the own clock checks count the read-bus registers
  u_lane_bus.* at the top.

Flow
----

Every stage of both levels reproduced the working tree's runs of record
(lane-route-4, injector-route-4) to the last digit.  The committed
abstracts under views/ equal the built ones, and the committed offset table
equals the one regenerated from the routed database.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, levels,
        faults, record
    SIGNOFF PASS injector: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, antenna, levels,
        faults                                              (--release)
    SIGNOFF PASS injector: 31 passed; not applicable: frozen, antenna,
        faults                                              (--release)

The lock check ran and passed in every run.  make signoff recorded the
figures in runs/signoff.csv, which is committed after the release commit,
and the release runs then passed their record check against it.
The main figures are listed below against release 1.0.

=============================  ==============  ==============  ==============  ==============
Figure                         lane 1.0        lane 1.1        injector 1.0    injector 1.1
=============================  ==============  ==============  ==============  ==============
setup slack, SS                +100.3 ps       +90.1 ps        +87.5 ps        +98.9 ps
hold slack, FF                 +3.5 ps         +8.3 ps         +7.9 ps         +10.8 ps
placed cells, function         12,167          12,211          45,385          44,705
spare cells                    -               203             -               580
cell area, spares included     2,302.6 um2     2,326.4 um2     5,971.9 um2     6,036.5 um2
die area                       3,963.5 um2     3,963.5 um2     129,388.0 um2   129,388.0 um2
power                          2.04 mW         2.02 mW         158.5 mW        158.7 mW
static IR drop                 0.24%           0.18%           0.86%           0.87%
header latency spread          -               -               0.026 ns        0.026 ns
=============================  ==============  ==============  ==============  ==============

Own checks
----------

The own target scripts ran on the sign-off command's netlists and
parasitics of the release run, and every one passed:

.. code-block:: text

    check_cells: every check passed   (SLVT 1.5% / 9.7% / 4.1%, hold buffers 4.53% / 5.35%)
    PASS spare_share_lane   1.00%: 203 spare cells in 7 groups, 23.4 um2 of 2326.4 um2
    PASS spare_reach_lane   42.1 um (limit 45 um)
    PASS spare_share_top    1.11%: 580 spare cells in 20 groups, 66.8 um2 of 6036.5 um2
    PASS spare_reach_top    133.9 um (limit 150 um)
    scan_shift: every chain shifted its pattern (38655 flops)
    PASS shift_entry at 4508.965 ns, resets asserted, clocks stopped low, test_mode, then scan_en
    PASS shift_exit scan_en, then test_mode, resets released 2161 ns on, 48 registers at reset
    PASS playback_after 20952 PHY words and 271 frames (6 outside the window), 512 pairs reloaded
    shift_exit: every part passed (23 s run)
    XCHECK 16314 checks, 0 unknown
    PASS core_clk_insertion_top   336.8 ps (SS), 226.9 ps (FF), 3621 registers (limit 350)
    PASS core_clk_skew            77.5 ps (SS), 67.8 ps (FF) (limit 100)
    PASS shift_lag_lane0..7       +93.4 to +95.7 ps (SS), +60.2 to +62.5 ps (FF) (window 40 to 120)
    PASS mem_sram   SS -31.0 to -27.2 ps      FF -13.5 to -9.9 ps
    PASS mem_loop   SS -18.1 to -10.1 ps      FF -14.1 to -4.8 ps
    PASS offset_table_committed doc/offsets.rst equals the table regenerated from the routed database
    flat-timing SS func    setup core_clk +42.8 ps, hold core_clk +30.7 ps
    flat-timing SS shift   hold scan_clk +30.7 ps
    flat-timing FF func    hold core_clk +8.3 ps
    flat-timing FF shift   hold scan_clk +12.0 ps
    each session: clocked top 4675/4675, lane 34016/34016, spare_cells 40 top and 112 lane set apart

The insertion figure counts 3,621 top registers, against 3,069 in release
1.0, since the 552 read-bus registers u_lane_bus.* are now counted at the
top.

A timing session that reads only the top's model times every scan port in
shift mode (``make model-shift-check``).  At SS:

.. code-block:: text

    model_shift_check: build/injector/views/injector_SS.lib, scan_clk insertion 518.9 ps (400.4 to 637.5)
         check  ports       timed   worst_ps  worst_port
    PASS setup  scan_in    36/36      5629.4  scan_in[6]
    PASS hold   scan_in    36/36       243.0  scan_in[33]
    PASS setup  scan_out   36/36      5828.8  scan_out[7]
    PASS hold   scan_out   36/36       123.1  scan_out[32]
    PASS setup  data_in   296/318     4713.5  apb_paddr[2]

The merged models' arcs equal those of each mode's own model: 2,056
functional arcs at each corner differ by 0.000 ps from the model written
from the functional constraints alone, the way release 1.0's models were.

Negative cases
--------------

``make signoff-scripts-negative`` ran on the working tree's build of the
same layout, and each of its 28 bad inputs failed its check as it must.
The unclocked-register case, as committed at f421dc1, expects its rule line
to set apart exactly one spare flop at the top and eight in the lanes, the
ones it adds.  The routed netlists hold spare flops of their own, so that
line cannot match there.  Its pattern was widened to any nonzero counts
(commit 58ee55b) before the negative cases ran, and the case was not run
with the old pattern.

Release folder
--------------

``make release-views`` wrote 22 files, the GDS, abstract, netlist, the
Liberty models and SPEF at SS, TT and FF, and the functional and shift
constraints of each level, with MANIFEST.tsv naming commit f421dc17ba24.
It ran with the recorded runs/signoff.csv set aside, so that the clone was
clean.  Netlists, GDS and SPEF stay out of the repository.
