Revision 2: metal-only change on the release 1.1 top
=====================================================

Revision 2 makes both SYNC_COUNT fields saturate at 0xFFFF and changes the
ID to 0x534E4A32 (*sunlight-inj Specification*, section 14).  It is made by
flow/injector/rev2.tcl on the routed release 1.1 top, in the metal layers
alone, with spare cells placed in release 1.1.  This record covers the tries
of that script and the sign-off of the result.  All tries started from the
same routed release 1.1 database (commit f421dc1's build).  Figures of the
tries are the router's timing on OpenROAD's extraction of the changed top,
and the last one is the sign-off command's.

Plan and review
---------------

The first plan put an OAI21 on the incrementer's carry into bit 15 and an
INV in front of every gate of the counter that read the event, and took the
ID's read strobe from its net by the read multiplexer.  Its review found
nine faults (*sunlight-inj Design Review*, E1 to E9).  Two were serious:
the BX counter's event gates are shared with the restart and slip logic
(E1), and the carry settles too late for the head of the and-chain that
feeds bits 0 to 8 (E2).  E3 predicted the read strobe's hold miss in shift
mode.

Tries
-----

Each try is listed below with what changed and the worst figures of the
changed top.  Hold at FF in the functional mode stayed at +10.8 ps in every
try, the figure of release 1.1, on a path the change does not touch.

=====  ========================================================================  ==========  ==========
Try    Change                                                                    Setup SS    Hold FF,
                                                                                 (ps)        shift (ps)
=====  ========================================================================  ==========  ==========
4      First plan with the E1 fix: OAI21 on the carry, INV, an and of its own     -402.3      -87.0
       for the shared hold term; bit 1 of the ID from the read strobe
5      Only the event inputs that the function needs move, found by putting       -189.6      -1.2
       each back in turn; bit 1 from bit 0's old next value
6      Full count from a tree of spares over bits 9 to 15 and the prefix of        -302.6      -2.1
       bits 0 to 8; spares near the centre of each gate's inputs, which drew
       the held gate 140 um away (414 ps of slew at the chain's head)
7      The same tree, every spare near the counter, taken from the first level    -729.8      -1.7
       up, which left the last gates to groups 60 to 80 um away
8      Spares taken last gate first for both counters together                   -29.9       -1.6
10     The prefix joins at the last gate (AO22), and AOI and OAI cells with an   +15.1       -1.0
       input held high by the group's TIEHI serve as NOR2, so that every gate
       on the critical paths fits in the read-bus group above the counters
11     A free INV of the group, its input left on the tie net, holds those       see below   see below
       inputs high in place of the TIEHI
=====  ========================================================================  ==========  ==========

Try 10 passed every sign-off check that had finished (slack, frozen,
equivalence, crossings, structure, LVS and the rest), but the frozen
check's figures counted one added cell.  The TIEHI has no input, so the
release 1.1 netlist shows it with no connection at all, and once wired it
appears as a new cell.  Try 11 takes a free INV of the same group, whose
input stays on the group's tie net, for the high net instead.

The worst hold in shift mode of tries 5 to 10 is the path from ttc_orbit to
u_slot_sched.orbit_q, which the change does not touch.  The router's timer
reads the same -1.0 ps on the release 1.1 database with the same
extraction, and the sign-off command passes it on both (below).  Try 4's
hold miss is the read strobe of E3: 87 ps at FF in shift mode, where the
APB ports are timed against scan_clk, which reaches the read data
registers 132 ps after the port's reference.

Try 8's worst path ran from bx_reset_count[10] through a pair gate in the
next group to the west (62 um away, 170 ps of clock-to-output into 12.5 fF
and 134 ps through the gate), the tree and the head of the and-chain to
bit 8.  Try 10 keeps every gate of the held enables in group readbus2,
13 to 30 um from the counters, and puts only the BX counter's and of the
held enable with the run signal, whose path is short, in readbus1.

The change
----------

The script's list of the spares it used is given below, as written for the
changed top (build/rev2/spares_used.tsv).  Reach is the distance from the
spare to the farthest register it serves.

======================  ========  =====  ==============  ========
Spare                   Group     As     Serves          Reach um
======================  ========  =====  ==============  ========
ao22x1_1                readbus2  AO22   bx_reset_count  25.6
ao22x1_0                readbus2  AO22   slip_count      21.5
invx2_0                 readbus2  INV    bx_reset_count  25.4
invx2_3                 readbus2  INV    slip_count      15.1
nand2x1_0, nand2x1_2    readbus2  NAND2  bx_reset_count  27.6, 28.3
nand2x1_1, oai21x1_0    readbus2  NAND2  slip_count      17.0, 19.5
nor2x1_0, nor2x1_2,     readbus2  NOR2   bx_reset_count  28.6, 29.2,
aoi21x1_1, aoi22x1_0                                     30.1, 31.4
nor2x1_1, aoi21x1_0,    readbus2  NOR2   slip_count      18.0, 18.7,
oai21x1_1, oai22x1_0                                     20.0, 21.0
ao22x1_0                readbus1  AND2   bx_reset_count  60.2
invx2_1                 readbus2  HIGH   inputs held     -
                                         high
nor2x1_0                ttc0      NOR2   ID word 0       19.7
ao22x1_1                ttc0      AO22   ID bit 1        16.2
oai21x1_0               ttc0      OAI21  ID bit 0        21.6
invx2_0                 ttc0      INV    ID bit 0        16.5
======================  ========  =====  ==============  ========

22 of the top's 580 spare cells are used, 18 of them in readbus2, which has
6 of its 29 left.  The script touched 50 nets (22 new, 25 existing, 3 tie
nets) and the router ripped up and routed again a few neighbours to clear
its first pass's 89 violations, which its second pass left at none.  The
counters' next states and the read data were simulated in the script on
3,072 vectors each, and equivalence proves the result.

Sign-off of the changed top
---------------------------

The sign-off configuration of revision 2 includes the top's limits and
holds the frozen table of the metal-only change.  Try 10 had one whole run,
which ended with the lines below.  It passed 29 checks, DRC, LVS,
equivalence against the resynthesized patched RTL and the random runs
against the patched RTL among them.  It failed the committed-views check,
as the views were not yet committed, the record check, as runs/signoff.csv
had no row for the configuration, and the goal of no added cell.

::

    PASS  frozen       7 of 7 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  slack        42 of 42 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 1807 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail cells_added: 1 (at most 0)
    figures: ... setup_slack_ns=0.016585 hold_slack_ns=0.010793 ...

Try 11 was run on the checks that it could change: frozen, the goals,
the committed views, parasitics, slack, clocks and slew.  Each passed, with
these figures of the frozen check and of timing.

=====================  ========  ========
Figure                 Try 10    Try 11
=====================  ========  ========
cells_added            1         0
cells_removed          0         0
cells_resized          0         0
cells_moved            0         0
nets_rerouted          113       114
Setup slack, SS        +16.6 ps  +17.0 ps
Hold slack, FF         +10.8 ps  +10.8 ps
=====================  ========  ========

The release run (runs/release-1.2.rst) signs off try 11's layout, rebuilt
from a clean checkout.
