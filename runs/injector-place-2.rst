Top level, second placement
===========================

The second placements of the top level took the lane reshaped to
39.04 x 101.52 um and ran floorplan, power grid and placement from ``make
injector-place`` at the slow corner, with scan flops, 5% derates, 3% setup
uncertainty and the scheduled offsets as ideal latencies. Runs a to e took
lane views written from the lane's placement, runs f to i the lane's routed
hand-off views. All figures are estimates on placement wires, with a
typical-only memory view.

Cause and fix
-------------

The first outline at 382.5 x 318.8 um (run a) met core_clk by 8.7 ps, but the
loop registers were timed at the normal clock arrival: the scan swap rebuilds
every flop, and the latencies set on the old clock pins went with them
(STA-3470 on 20 pins). The offsets are now set after the swap. With them in
force (run b) the read gather missed by 62.8 ps::

    u_bank1/read_q/QN -> 8 levels of buffers (250 ps) -> AND2 -> OR4
        -> 7 x BUFx2 (440 ps) -> OR5 -> OR3 -> u_mem_read_bus.read_data[34]/D
                                                          slack -62.8 ps

The placer had pulled bank 1's read gates 66 um away from its rd_out pins,
into the north band above bank 2, and spread them, so the read select needed
an eight-level tree. Each bank's select register and its 256 AND gates are
now fenced in a 3 um strip of the pin channel beside their rd_out pins (run
c, +69.8 ps).

Run c held 40,765 cells, 15,555 of them buffers. The timing-driven placement
kept the repairs it made at an overflow of 0.3, where cells still stood
heaped, and those buffers stood two and three in a row once the cells spread
(three BUFx2 within 1 um on one write-data net). Placement now keeps none of
them and repairs once on the spread cells (run d, 37,094 cells).

Even so the placed cells came to 2.35 times the netlist's area, against 1.56
at the first outline: the long write, gather and read-bus nets take several
repeaters each. At 46% the core was sized for the top's netlist area times
1.56, so the outline is now sized for 2.35 times (run e), which gives a core
of 389.1 x 324.5 um with the lane row centred and 10.01 um channels.

Run f took the lane's routed views, and in run g scan chain 2 ends on an
ordinary flop after the loop registers, so that scan_out[2] leaves a
register at the mean clock arrival.

Run g met core_clk by 65.8 ps on placement wires, but after the clock tree
its global routes missed by 145 ps, all on the read gather. The north row
was flipped so that every bank's clock and address pins faced the channel
between the rows, which left the north banks' read outputs at the top of
the array: their gather crossed the whole row, and global routing asked up
to 148% of the tracks at the top of pin channel 1. The south row is now
flipped instead, so all sixteen banks' read outputs face the channel
between the rows, widened from 12 to 16 um for the gather and the read
register (run h). In run h the repair rebuilt a third of some banks' read
gates as new cells outside their fences, 90 um from their pins, and the
select of bank 8 missed by 93 ps; the gates are now held, so repair sizes
buffers around them but never moves them (run i). Its worst paths:

.. code-block:: text

    core_clk       wns   43.271057  tns          0.0
    u_load_port.beat_address_q[3] -> queue_entry[1].partner_q/D   +43.3 ps
    u_bank14/read_q -> u_mem_read_bus.read_data[125]/D            +75.5 ps
    cells          39454
    cell_area_um2  5775.4

On global routes after the clock tree, run i meets setup at SS by 18.6 ps
(*Top level, first route*).

Runs
----

The runs are listed below, all at the slow corner.

===  ==========================================  ========  ========  ========  =====
Run  Change                                      WNS (ps)  TNS (ps)  Cells     Area
===  ==========================================  ========  ========  ========  =====
a    core 382.5 x 318.8 um, lane 39.04 um            +8.7       0.0    38,008   5724
b    loop offsets set after the scan swap           -62.8     -80.3    37,882   5752
c    read gates fenced at their memories            +69.8       0.0    40,765   6120
d    no repairs kept from early placement           +55.5       0.0    37,094   5763
e    core 389.1 x 324.5 um for placed area          +80.4       0.0    36,723   5481
f    lane's routed views                            +57.3       0.0    37,228   5253
g    chain 2 ends on an ordinary flop               +65.8       0.0    37,235   5253
h    south row flipped, 16 um row channel           -93.3   -1212.8    33,666   4944
i    read gates held in their fences                +43.3       0.0    39,454   5775
===  ==========================================  ========  ========  ========  =====

Area is the standard-cell area in um2, taps included.

Utilization
-----------

The outline of run i is 393.44 x 328.86 um (core 389.12 x 324.54 um, aspect
1.20). The eight lane footprints and the placed cells fill 45.9% of the
81,598 um2 that the memories leave free (target 46%), and the top's own
cells fill 7.1% of it, as the floorplan check reports. The channel between
the memory rows is 16.0 um and the middle band 29.0 um.

Checks and what was not run
---------------------------

The floorplan check passes on runs g and i, and fails on both of its bad
inputs (a lane moved to leave a 14 um channel, a strap on a reserved M7
track). Hold, the shift mode and the FF corner were not timed at placement.
