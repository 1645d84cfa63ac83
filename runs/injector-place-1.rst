Top level, first placement
==========================

The first placements of the top level ran synthesis, floorplan, power grid and
placement from ``make injector-place``, at the slow corner with scan flops,
5% derates, 3% setup uncertainty and the scheduled offsets of the memory clock
pins (-100 ps) and the loop registers (-60 ps) as ideal latencies. Runs a to
d took a lane abstract of the planned footprint (42 x 127 um), which carried
the lane's read-bus budget from run c on. Run e took the abstract of the
lane's own placement (42.12 x 93.96 um, placed pins, timing at SS). All
figures are estimates on placement wires, with a typical-only memory view.

Cause and fix
-------------

The first run missed core_clk by 78 ps on five ends, all of the read gather.
Synthesis had merged each bank's read gate (``rd_out`` AND the registered read
select) into the AND-OR cells of the gather, so each gather cell took terms
from several banks and every bank's read select fanned out to 256 cells spread
over the middle of the array::

    u_bank14.read_q/QN -> 8 buffers -> AO332x1 (slew 236 ps) -> BUFx2 -> OR5x1
        -> u_mem_read_bus.read_data[196]/D        slack -78.4 ps

Synthesis now keeps each ``mem_bank`` whole, so the gate stays at its memory's
pins and the gather sees gated data alone (run b, +78 ps).

With the lane's read-bus budget (490 ps to the ``rd_*`` pins) at the lane
pins, run c missed by 58 ps on ten ends. Besides the read gather, the write
data now failed: each ``data_q`` copy drives the ``wd_in`` pins of a whole
memory row on one unbuffered net, 356 um long for 181 um of distance, with
534 ps of wire delay against the memories' early clock. Placement now repairs
setup before legalization (run d, +109 ps).

Run e, on the lane's placed abstract, also constrains the scan ports by the
clock of their chain and bounds the lanes' status acknowledge, which synthesis
had timed as a 199 ps miss against tx_clk. Its worst paths all meet:

.. code-block:: text

    end                              start                        slack  distance  length
    u_loop.tag_q[2]/D                u_bank6/read_q                50.5    101 um  442 um
    u_mem_read_bus.read_data[19]/D   u_bank8/read_q                50.7    146 um  282 um
    ld_ready                         u_core_reset.stage2_q         53.8    200 um  236 um
    u_mem_write_bus.data_q[1][68]/D  u_load_port.read_pointer_q   104.1      7 um  291 um

The read select of each bank (256 loads) and the load port's buffer select
(256 loads, 370 ps of buffers) are the longest trees that remain. Global
routing of run e ends without overflow. The tightest spot, where the read
outputs of bank 2 leave into pin channel 1, asks 121% of what detailed routing
fills easily, and 8.7% of the die asks over 100%. The placer fills the two
inner pin channels of the north row to about a third (gather and loop logic)
and leaves the outer ones empty. With no overflow, no blockage was put in the
channels, and the inner ones are the place to watch at detailed routing.

Runs
----

The runs are listed below, all at the slow corner.

===  ===========================================  ========  ========  =====  ========  =====
Run  Change                                       WNS (ps)  TNS (ps)  Ends   Cells     Area
===  ===========================================  ========  ========  =====  ========  =====
a    first placement                                 -78.4    -153.9      5    19,472   3473
b    bank wrapper kept whole                         +77.9       0.0      0    22,467   3669
c    lane read-bus budget at the lane pins           -57.8    -207.9     10    22,962   3702
d    setup repair at placement                      +108.7       0.0      0    22,652   3690
e    lane's placed abstract, scan and lane ends      +50.7       0.0      0    24,121   3819
===  ===========================================  ========  ========  =====  ========  =====

Area is the standard-cell area in um2, taps included. The tx_clk clocks meet
by 1.3 ns and pclk by 4.0 ns in run e.

Outline
-------

The outline of run e is 411.37 x 342.90 um (core 407.05 x 338.58 um). The row
of eight lanes with 10.02 um channels is 407.02 um wide and sets the width, so
the cells and lane footprints fill 38.1% of the area that the memories leave
free, under the target of 46%. The top's own cells fill 4.1% of it. At an
aspect of 1.2, 46% needs a lane of the same area about 39 um wide and 102 um
tall.

Checks and what was not run
---------------------------

The sign-off lock and design checks pass, and the constraints check before
routing (``--early``) passed on run e's DEF in both modes, with lane
views written from the lane's placed database at SS, TT and FF. Hold was not
timed at either corner, the shift mode was not timed at placement, and nothing
was routed, so there is no hold, DRC or IR-drop figure yet. The crossings
check needs a routed layout and was not run.
