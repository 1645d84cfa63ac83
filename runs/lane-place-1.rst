Lane, first placement
=====================

The lane was synthesized at WORD_DELAY_DEPTH 10 and 16, and placed at both
in the footprint below with ``make lane-place``: floorplan, power grid, pins,
timing-driven global placement, scan chains, port buffers, repair and
detailed placement.  Timing is at SS with scan flops, 5% derates early and
late, 3% setup uncertainty and ideal clocks, on wires estimated from the
placement.  Run a is the depth 10 netlist in the depth 16 footprint and was
run only to count cells; run b is the lane at depth 16.

Depth and footprint
-------------------

Synthesis gave the cell counts below, with flip-flops mapped to cells that
have scan twins and every register kept.

=======  ========  ==========  ===========
Depth    Cells     Registers   Area (um2)
=======  ========  ==========  ===========
10       8,823     3,820       1,608.7
16       9,891     4,252       1,783.9
=======  ========  ==========  ===========

Each step of depth adds a 72-bit word of the delay line, about 190 cells
placed, so even depth 16 places 10,748 cells, well under the 22,000 of the
statement of work.  Depth 16 is the nearest and is the RTL default.  The
planned size of a lane is to be corrected in the specification, as the
design review's R8 asks, to about 10,700 placed cells.

A first placement at depth 16 in a provisional 335 rows held 2,183 um2 of
cells and taps.  At 58% that sets the footprint: 760 sites (41.04 um) wide,
so that eight lanes and seven 10 um channels fit the top's 413 um core, and
2,183 / 0.58 / 41.04 = 91.7 um, rounded up to 340 rows.  The outline is
42.12 x 93.96 um.  The RTL has since grown by 14 um2 and now fills 58.3% of
that core, inside the floorplan check's band of 2 points.

Pins
----

Pins are placed after the power grid, in a stage of their own.  The pin
placer leaves out the slots on or next to the M5 straps only when the straps
exist (32 slots here), so a pin never sits on a supply strap that the top's
M6 straps will join.  The floorplan check holds this as ``pins_off_straps``.

Timing
------

Both clocks meet with margin, as the summary of run b shows:

.. code-block:: text

    core_clk       wns 105.984741  tns          0.0
    tx_clk         wns 404.513427  tns          0.0
    path_delay     wns 409.591064  tns          0.0
    utilization    58.3%
    slvt           4.0%
    clock_gates    5

The worst core_clk path starts at ``core_rst_n``, whose 490 ps budget leaves
the lane 401 ps, and ends at the FIFO write pointer after the port buffer and
eight gates (OR5, AO32, AND2, AO32 among them):

.. code-block:: text

    core_rst_n -> input491 (BUFx3) -> ... -> u_fifo.write_gray[1]/D   slack 106.0 ps

The worst tx_clk path is the CRC-32 over a 64-bit word, from
``u_framer.select_header`` to ``u_framer.crc[18]``: 25 stages of XOR, XNOR
and full-adder sum cells, 1,899 ps of logic, slack 404.5 ps.  The worst
crossing runs from a FIFO word (``u_fifo.g_entry[1].stored[526]``) to the
framer's word select (``u_framer.select_data[10]``), 409.6 ps inside its
891.1 ps bound.  No path needs a change in the RTL.

Scan
----

All 4,250 flip-flops without an asynchronous clear became SDFH scan flops
after the floorplan, and were stitched after global placement into four
chains: 1,327 and 1,326 flops on core_clk, 799 and 798 on tx_clk.  The two
flops of the transmit reset synchronizer stay out of the chains.  No chain
ends on a synchronizer's first stage.

Runs
----

The runs are listed below, all at SS in the 340-row footprint.

===  =====  ========  ============  ======  ============  ==========  =========
Run  Depth  Cells     Area (um2)    Util.   core_clk WNS  tx_clk WNS  TNS
===  =====  ========  ============  ======  ============  ==========  =========
a    10     9,592     1,985.2       52.7%   +123.8 ps     +379.5 ps   0
b    16     10,748    2,197.5       58.3%   +106.0 ps     +404.5 ps   0
===  =====  ========  ============  ======  ============  ==========  =========

Each stage of run b took about a second, placement 5 s, and ``make
lane-place`` from an empty build folder about 12 s on 4 threads.  The early
sign-off run on ``build/lane/place.def`` passed lock, placement (taps),
exceptions, constrained and sdc in both modes, in 98 s.

Not checked
-----------

No clock tree was built, so hold, clock latency and skew, and the port
budgets against the mean clock arrival were not measured, and the fast
corner was not loaded.  Nothing was routed, the power grid's static drop was
not analysed, and the crossings, equivalence and bench checks of sign-off
were not run on this layout.
