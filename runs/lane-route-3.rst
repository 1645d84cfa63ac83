Lane, third route: shift window and models of both modes
========================================================

The lane's placement and netlist are those of the second route (*Lane,
second route*).  Three things changed after its placement.

* The shift constraints give the tx_clk port a clock of its own,
  scan_clk_tx, 80 ps after scan_clk, with 40 ps more uncertainty on the
  paths between the two clocks.  The top feeds the transmit mux from the
  lane's core_clk branch, and the specification budgets the lag of the
  tx_clk pin at 40 to 120 ps at SS and FF.
* The timing models are written from constraints/lane_model.sdc, which
  leaves scan_en free and sets no driving cell, so they carry the arcs of
  the scan ports as well as the functional ones.
* After the first repair, the nets behind scan_en and test_mode are repaired
  again with both ports free, and routed layouts are extracted by OpenROAD.

Tries
-----

The window was first set as an early and late source latency of 60 and
140 ps on the tx_clk port.  Sign-off's sdc check refused it ("tx_clk: set a
source latency on the clock, not on a pin or port").  Set as an early and
late source latency on scan_clk_tx, the spread also parted each register of
that clock from the reference of its own ports, and sign-off then missed
output hold at the PHY word in shift mode by 26.3 ps at FF (82 of 84
endpoints) and 1.7 ps at TT.  The run of record takes the window's middle as
the latency and its half-width as uncertainty between the two clocks only.
The window itself was moved from 60 to 140 ps to 40 to 120 ps after the
lag measured on the top's first layout came out at 59.7 ps at FF.

Run
---

The flow's figures on the routed lane, extracted by OpenROAD:

=========  ===========  ==========  ==========  ===============================
Scene      Setup (ps)   Hold (ps)   Max slew    Pin of the worst slew
=========  ===========  ==========  ==========  ===============================
SS         +100.0       +42.1       295.7 ps    scan enable of the word delay
FF         +215.7       +8.7        147.0 ps    the same
SS_shift   +1011.1      +26.6       295.7 ps    the same
FF_shift   +1141.8      +4.6        147.0 ps    the same
=========  ===========  ==========  ==========  ===============================

Hold repair after the trees inserted 10 buffers for the window.  The scan
enable tree stands 24 ps under the 320 ps limit at SS: repair_design acts
only on nets over their limit.  The sign-off run on this layout passed every
check but rebuilt, whose committed views did not exist yet; the committed
views then passed rebuilt alone.  Setup was met by 100.3 ps and hold by
3.5 ps at FF, on 2,302.6 um2 of cells.
