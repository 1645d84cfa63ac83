Core clock entry of release 2.1: candidates and tries
=====================================================

Release 2.0 takes core_clk in on the west edge and leaves 18.5 ps under the
insertion limit of 350 ps and 7.4 ps under the skew limit of 100 ps, flat
at SS (*Core clock tree of revision 3: insertion and skew margins*).
Release 2.1 moves the entry to where the tree is shortest and aims at
35 ps under each limit.  *sunlight-inj Specification*, section 16, derives
the candidate entries from the floorplan.  This record lists the layouts
that were made from them and what decided the choice.

1. Tries
--------

Each try ran the top's flow from the floorplan to the routed and repaired
database in a folder of its own, at four threads, with the lane of release
2.0.  The tree-stage figures are the mean arrivals of the ordinary top
registers and of the lanes' registers on the placement estimate at SS.  The
flat figures come from make check-clocks on the routed top with sign-off's
parasitics of the top (``signoff run --only parasitics``) and the lane of
release 2.0's release run.  Every try holds the limits of the statement of
work.

===================  ========================================  ===============  ===============  =============  =============  =============
Run (runs/runs.csv)  Layout                                    Tree stage, SS:  Flow, repaired   Flat, SS:      Flat, FF:      Margins at SS
                                                               registers /      top: setup SS /  insertion /    insertion /    under 350 /
                                                               lanes (ps)       hold FF (ps)     skew (ps)      skew (ps)      100 ps
===================  ========================================  ===============  ===============  =============  =============  =============
release 2.0          west edge, lead 85 ps                     296.7 / 380.9    +97.2 / +5.4     331.5 / 92.6   223.3 / 78.5   18.5 / 7.4
injector-entry-1     south, between lanes 3 and 4, lead 85 ps  297.1 / 317.3    +46.4 / +7.2     346.3 / 38.6   228.2 / 30.2   3.7 / 61.4
injector-entry-2     north, array centre, lead 85 ps, load     276.8 / 350.8    +93.8 / +10.1    325.5 / 76.5   213.1 / 65.8   24.5 / 23.5
                     pins on the clock pin's neighbouring
                     tracks
injector-entry-3     north with the 2 um keep-out, lead 63     294.9 / 355.2    +98.2 / +6.5     326.9 / 67.8   222.5 / 56.3   23.1 / 32.2
                     ps, register tree built to 20 ps of skew
injector-entry-4     north with the keep-out, lead 63 ps       294.8 / 351.8    +108.9 / +11.8   329.8 / 58.7   216.0 / 51.4   20.2 / 41.3
injector-entry-5     north with the keep-out, lead 85 ps       270.4 / 357.2    +98.3 / +9.2     307.4 / 91.1   203.0 / 73.3   42.6 / 8.9
injector-entry-6     north with the keep-out, lead 71 ps       279.0 / 350.7    +92.9 / +8.8     316.5 / 79.0   209.5 / 65.4   33.5 / 21.0
injector-entry-7     north with the keep-out, lead 68 ps       as entry-4       as entry-4       329.8 / 58.7   216.0 / 51.4   20.2 / 41.3
===================  ========================================  ===============  ===============  =============  =============  =============

Two more layouts of the south entry ran the tree stage alone: a strong
buffer behind the clock mux, which drove the tree's root and the three
branch heads with 55 ps at SS, took the registers 1.5 ps earlier, and a
register tree allowed 50 ps of skew came out as with 35 ps.  A layout with
the entry on the north edge at x = 150 um, over the middle of the top's
registers, gave 287.0 / 361.5 ps at the tree stage, worse than the array's
centre line in both, and was not routed.  A step that would give the load
port's clock gates their clock one buffer earlier where their registers
came late was tried on injector-entry-6's placement; at the tree stage no
gate's registers were late by more than 8 ps on average, so it changed
nothing and was not kept.  injector-entry-6 and its repeat in another
folder wrote the same final DEF byte for byte.

2. Findings
-----------

The south entry takes the lanes' registers about 60 ps earlier than the
west one, so they come before the top's, and the skew falls to 38.6 ps.
The register tree must then climb the SRAM array to the load port, and its
latest register comes 15 ps later than in release 2.0, 3.7 ps under the
limit.  The north entry shortens both trees a little: the lanes' branch
from about 490 to 400 um and the register tree's farthest register from
419 to 390 um.

On the north layouts the sum of the two margins stays between 48.0 ps
(entry-2) and 61.5 ps (entry-4 and entry-7), against the 70 ps that both
aims need.  An earlier version of this record gave 51 to 58 ps, which left
out the first placement and the layouts at leads of 63 and 68 ps.  The
lanes' registers end about 115 ps after their pins, and the top's ordinary
registers span the whole core, from the load port under the north edge to
the middle band above the lanes.  The skew limit ties the top's earliest
register to the lanes' latest, and the insertion limit bounds the top's
latest, so the spread of the top's own tree, about 35 ps flat with its late
and early edges, comes out of the sum.  The lane lead moves margin between
the two limits at about 1.7 ps of insertion for 2.5 ps of skew per
picosecond of lead.  A register tree built to 20 ps of skew had two more
levels, came out later and did not narrow the flat spread.

The registers are delayed in steps of one BUFx4f ahead of the tree's root,
about 13 ps at the flat latest register, so leads of 63 and 68 ps built
the same tree.  Of the two steps that lie near equal margins, lead 71 ps
(33.5 / 21.0 ps) has the larger smaller margin and puts the insertion
within 1.5 ps of its aim, against lead 63 ps (20.2 / 41.3 ps).  Release 2.1
takes the north entry with a lead of 71 ps.

The first north layout placed the load port's pins on the M5 tracks beside
the clock pin, 48 nm from it (finding G1 of *sunlight-inj Design Review*).
The 2 um keep-out changed the placement, and the lead was varied on that
placement only.  Between the first north placement and the second, the top's
flat insertion at lead 85 ps moved by 18 ps, half the spread that the aims
allow for.

3. Not run
----------

The tries were not signed off, and their IR drop, power, shift-mode flat
timing and hold were not measured; the flow's repaired hold at FF is given
above.  The north entry at x = 150 um and the tree-stage variants of the
south entry were not routed.
