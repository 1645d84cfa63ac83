Both levels, fourth layout: spare cells
=======================================

Release 1.0 had no spare cells, so a fix after tape-out would have needed
new base layers.  Both levels were laid out again with groups of spare cells
placed before global placement (*sunlight-inj Specification*, section 3.1),
with the RTL unchanged.  This record covers those runs and the change to the
top's clock tree that they called for.  The runs were made on a working
tree between commits 6d25098 and the release 1.1 commit.  Figures before
detailed routing are the router's estimates, and the routed figures come
from OpenROAD's extraction.

Spare groups
------------

flow/common/spares.tcl makes each group: 29 RVT cells, every input tied low
by the group's own TIELOx1, every output open, placed FIRM in a few rows
around the group's centre and marked dont_touch.  The top's groups are
centred by query on the macros and ports: one under each memory column in
the row channel, six along the read-bus band, four along the load port's
band and one at each set of west-edge inputs.  The lane's units have no
fixed place, so a trial placement, the same as the real one, finds the
centres of the framer's, the FIFO transmit side's, the encoder's and the
input stage's registers, and the real placement then starts afresh.  Scan
stitching leaves the spare flops out.

Lane tries
----------

======  ==================================================================  ==================================================
Run     What changed                                                        Outcome
======  ==================================================================  ==================================================
a       trial placement without timing                                      the FIFO's transmit registers moved 27 um once
                                                                            placement was timing driven, so their groups
                                                                            missed them; the floorplan check failed
b       trial placement timing driven                                       the trial kept a buffer it had put on tx_rst_n,
                                                                            so the port got no buffer of its own and
                                                                            repair later removed the trial's; sign-off's
                                                                            electrical check failed on tx_rst_n
c       trial placement keeps no netlist change, and the script stops       the encoder's groups sat at the south edge, where
        if the trial changed the cell count                                 tx_clk enters: the transmit tree came out at
                                                                            136.6 to 140.7 ps, 24 ps later than in
                                                                            release 1.0 (113.0 to 114.9 ps)
d       groups keep 10 um off the north and south edges                     transmit tree 117.9 to 120.5 ps, core tree
                                                                            126.6 to 131.6 ps; run of record
======  ==================================================================  ==================================================

Top tries
---------

The top's register tree decides its insertion.  Its aim is the later of its
own mean and the lanes' registers less 70 ps, and the own check's figure
lies about 33 ps above the flow's mean at SS (release 1.0: 296.1 ps after
routing, 329.2 ps in the check, against 350 ps).  The register tree's own
mean moved by up to 35 ps from one placement to the next, spares or not, as
the table shows.  Runs E1 to E3 and V2 went to the clock tree only.

======  ==================================================================  ==================================================
Run     What changed                                                        Registers at SS, flow mean (CTS, routed); outcome
======  ==================================================================  ==================================================
a       18 groups: two under the load pins, read-bus groups in the middle   322.7, 325.0; global route 5,499 edges over the
        of the band, west groups 6 um in; lane run a                        adjusted capacity (940 in release 1.0); stopped
E1      run a with four groups along the load band, on the lane of          307.8
        release 1.0
E2      read-bus groups 5 um under the memories, lane run a                 309.1; the lanes' branch kept the band's lower
                                                                            half
E3      no spare groups, lane run a                                         330.3: without spares the tree ended later still
b       E2's groups, lane run b                                             308.0, 305.0; final setup +27.8 ps; lane failed
c       west groups 16 um in, lane run d                                    337.2, 325.3: the tree took 13 levels where
                                                                            release 1.0 had 9; stopped
V2      run c with 100 um between tree cells                                322.5
d       run c with the tree's skew allowance at 35 ps instead of 25         303.8, 295.7; run of record
======  ==================================================================  ==================================================

With a skew allowance of 25 ps the tree builder balanced the far corners
with more levels.  At 35 ps, on run c's placement, the registers' mean came
37 ps earlier (306.6 against 343.1 ps before the branches were balanced),
and the lanes lead by 74 ps, inside the 100 ps skew limit with the top's own
spread.

Results
-------

The figures of run d and of the lane's run d are listed below against
release 1.0.  Sign-off figures come from the sign-off command on the working
tree, the others from the own checks on its netlists and parasitics, and
the release build of commit f421dc1 reproduced them (*Release 1.1*).

=====================================  ========================  ========================  ===============================================
Figure                                 release 1.0               with spares               why it moved
=====================================  ========================  ========================  ===============================================
lane setup, SS                         +100.3 ps                 +90.1 ps                  the worst path now runs from the core_rst_n
                                                                                           port to the clock gate of FIFO entry 0, which
                                                                                           the new placement put farther from the port
lane hold, FF                          +3.5 ps                   +8.3 ps                   new placement and repair
top setup, SS                          +87.5 ps                  +98.9 ps                  new placement and repair
top hold, FF                           +7.9 ps                   +10.8 ps                  new placement and repair
core_clk insertion, top, SS            329.2 ps                  336.8 ps                  3,621 top registers counted now, the 552
                                                                                           u_lane_bus.* included, against 3,069 before
core_clk skew, SS / FF                 72.0 / 59.7 ps            77.5 / 67.8 ps            the lanes lead by 74 ps after the tree's
                                                                                           35 ps allowance, 67 ps before
lane insertion, SS                     384.8 ps                  391.1 ps                  lane tree 126.6 to 131.6 ps, 2 to 4 ps later
tx_clk insertion, SS (worst lane)      175.0 ps                  201.4 ps                  the lane's routed transmit tree: 105.1 ps to
                                                                                           its last register in the lane's model against
                                                                                           86.5 ps; 5 ps of it showed at the tree, the
                                                                                           rest after routing, cause not found
shift lag, SS / FF                     89.8-92.9 / 57.5-60.0 ps  93.4-95.7 / 60.2-62.5 ps  the lane's core_clk pin is reached 3 ps earlier
SRAM offsets, SS                       -36.6 to -32.4 ps         -31.0 to -27.2 ps         new tree, within 5 ps of plan
loop offsets, SS                       -11.4 to -8.2 ps          -18.1 to -10.1 ps         new tree, within 5 ps of plan
hold buffers, lane / top               4.40 / 4.60%              4.53 / 5.35%              more hold repair on the top's memory inputs
SLVT share, lane / top                 1.7 / 8.0%                1.5 / 9.7%                setup repair of the new placement
IR drop, lane / top                    0.24 / 0.86%              0.18 / 0.87%              new placement
placed function cells, lane / top      12,167 / 45,385           12,211 / 44,705           repair of the new placements
spare cells, lane / top                none                      203 / 580                 new
flat setup, func, SS                   +43.2 ps                  +42.8 ps                  new placement
flat hold, func, SS / FF               +19.5 / +7.9 ps           +30.7 / +8.3 ps           new placement and repair
flat hold, shift, SS / FF              +26.5 / +11.7 ps          +30.7 / +12.0 ps          new placement and repair
=====================================  ========================  ========================  ===============================================

What failed or went unchecked
-----------------------------

* The top's register tree is sensitive to placement: seven placements gave
  means from 303.8 to 337.2 ps at the tree with the same scripts.  Run d is
  deterministic and the release build reproduces it, but a later change of
  placement may move the insertion by that much again.
* The top's reach limit was set at 120 um before the routed layout was
  measured and raised to 150 um after it: one synchronizer's first stage,
  u_apb_regs.u_sync_lane_loaded.stage1_q[7], stands in the channel between
  lanes 6 and 7, 133.9 um from the nearest group.  Its second stage is
  230 um away from it (Manhattan).  In release 1.0 the first stages of that
  synchronizer also stood up to 104 um from their second stages.
* The lane's reach is 42.1 um against 45 um.
* Sign-off's frozen check was not run: no ECO was made on this layout.
