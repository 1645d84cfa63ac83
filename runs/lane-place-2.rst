Lane, second placement: footprint for the top's utilization
===========================================================

The first top placement with the 42.12 x 93.96 um lane measured 38.1% top
utilization (the eight lane footprints and the top's own cells over the core
left free by the SRAMs) against the specification's 46%.  The lane row sets
the top's width, so a wider lane makes a wider, emptier top.

The top's own cells take about 3,800 um2 and the eight lanes 31,700 um2.
At 46% the free core is then 77,100 um2, and with the SRAMs' 44,700 um2 and
the 1.2 aspect the core is about 382 x 319 um.  Eight lanes and seven 10 um
channels fit 382 um with a lane of 39.04 um.  At 58% the lane's 2,183 um2 of
cells and taps then need 368 rows, so the outline is 39.04 x 101.52 um.

Run ``make lane-place`` with the new outline (commit of this record):

.. code-block:: text

    core_clk       wns 104.533508  tns          0.0
    tx_clk         wns 381.432739  tns          0.0
    cells          10752
    utilization    58.3%

===================  ==============  ==============
Figure               42.12 x 93.96   39.04 x 101.52
===================  ==============  ==============
core_clk WNS (ps)    +106.0          +104.5
tx_clk WNS (ps)      +404.5          +381.4
utilization          58.3%           58.3%
placed cells         10,748          10,752
===================  ==============  ==============

The floorplan check passes on the new outline, and its negative case still
fails.  The top has not yet been placed with this lane.
