========================
sunlight-inj Integration
========================

1. Design
=========

The top level ``injector`` is a hard block that replays a recorded window of
256 bunch crossings into eight transmit links (*sunlight-inj Specification*,
section 1).  It holds 16 SRAM macros (fakeram7_256x256), the load port, the
slot scheduler, the APB slave, the clock muxes, the reset synchronizers and
eight instances of the hardened partition ``lane``, u_lane0 to u_lane7 from
west to east.  It is built in ASAP7 for a core_clk period of 891.1 ps at SS
(0.63 V, 100 C).  The chip connects to its signal pins, to its VDD and VSS
straps on M7, and to the views of section 9.  What is seen at the ports is
specified in *sunlight-inj Interface*.

Release 2.2 is revision 3 of both levels with the core_clk entry on the
north edge (*sunlight-inj Specification*, sections 15 and 16) and a pair
written whole across a core reset (*sunlight-inj Interface*, section 4).
Its figures come from the release build of commit 817e156 and its sign-off
runs, named in runs/release-2.2.rst, where a figure names release 2.2.
Figures that name release 2.1 come from the layout of commit 66f704d, whose
floorplan, pins and clock structure release 2.2 keeps.  In the runs of
release 2.2 the top holds 41,667 placed function cells of its own and 580
spare cells (5,430.1 um2 in all), each lane 12,306 and 232 (2,344.1 um2),
and the top draws 158.2 mW at SS on the workload run, the eight lanes'
16.5 mW included.  The lane is that of release 2.0.  The outline, the power
grid and the macro places are those of release 1.0, since the floorplan and
grid scripts place them as before, so the figures that name the layout of
commit 4db05ab still describe them.  The pins of release 2.1 are those of
section 2.2.  Release 2.0 (commit 1a5ab6e) took core_clk in on the west
edge, and releases 1.1 to 2.1 are recorded in runs/, each building from its
own commit.

2. Outline and Pins
===================

2.1 Outline
-----------

The outline and the large blocks inside it are listed below, measured in run
injector-signoff-5 and in the layout of commit 4db05ab.

===================  ============================================================
Item                 Value
===================  ============================================================
die                  393.444 x 328.86 um (129,388 um2)
core                 389.124 x 324.54 um, 2.16 um inside the die edges
lane                 39.042 x 101.52 um, upright (R0), eight in a row on the south edge
SRAM array           two rows of eight macros, x = 27.7 to 365.7 um and
                     y = 128.7 to 316.7 um, with a 20 um channel between the rows
metal                signals and supply on M1 to M7, nothing on M8 or above
===================  ============================================================

2.2 Pins by Edge
----------------

The 1,088 signal pins are listed below by edge.  They are on M5 at the north
and south edges and on M4 at the west and east edges, each a 24 nm wide
rectangle reaching in from the die edge, 0.5 um long for core_clk and the
south pins and 84 nm long for the others (layout of release 2.1).  The
edges are those planned in *sunlight-inj Specification*, section 3.

=====  =====  =========================================================  ====  ======================
Edge   Layer  Ports                                                      Pins  Position (um)
=====  =====  =========================================================  ====  ======================
north  M5     core_clk, ld_valid, ld_addr[11:0], ld_data[255:0],         271   x = 151.1 to 219.2
              ld_ready
south  M5     phy0_data[79:0] to phy7_data[79:0], tx_clk0 to tx_clk7,    656   below each lane
              tx_rst0_n to tx_rst7_n                                           (section 2.3)
west   M4     core_rst_n, pclk, presetn, ttc_orbit,                      86    y = 103.7 to 326.7
              ttc_bx_reset, apb_psel, apb_penable, apb_pwrite,
              apb_paddr[11:0], apb_pwdata[31:0], apb_prdata[31:0],
              apb_pready, apb_pslverr
east   M4     scan_clk, scan_en, test_mode, scan_in[35:0],               75    y = 103.7 to 326.7
              scan_out[35:0]
=====  =====  =========================================================  ====  ======================

core_clk enters the north edge at x = 196.72 um, on the SRAM array's
centre line among the load port's pins, and no other pin lies within 2 um
of it.  Releases 1.0 to 2.0 took it in on the west edge at y = 222.68 um.
pclk enters the west edge at y = 104.32 um and scan_clk the east edge at
y = 112.86 um.

2.3 Lanes and Their PHY Pins
----------------------------

Each lane's PHY word, transmit clock and transmit reset pins lie straight
below it on the south edge, as listed below (layout of commit 4db05ab).  The
lane pitch is 49.056 um, so the channels between lanes are 10.014 um wide.

=======  ==================  =======================  ==========  ============
Lane     Lane span, x (um)   phyN_data[79:0], x (um)  tx_clkN, x  tx_rstN_n, x
=======  ==================  =======================  ==========  ============
u_lane0  5.520 to 44.562     10.620 to 41.436         25.692      41.532
u_lane1  54.576 to 93.618    59.676 to 90.492         74.748      90.588
u_lane2  103.632 to 142.674  108.732 to 139.548       123.804     139.644
u_lane3  152.688 to 191.730  157.788 to 188.604       172.860     188.700
u_lane4  201.744 to 240.786  206.844 to 237.660       221.916     237.756
u_lane5  250.800 to 289.842  255.900 to 286.716       270.972     286.812
u_lane6  299.856 to 338.898  304.956 to 335.772       320.028     335.868
u_lane7  348.912 to 387.954  354.012 to 384.828       369.084     384.924
=======  ==================  =======================  ==========  ============

3. Clocks and Modes
===================

3.1 Clocks
----------

The four clock families are listed below with the planned periods and
uncertainties of *sunlight-inj Specification*, section 2, and the measured
clock arrival at the registers that each one clocks.  The mean arrivals at
the top's registers come from run injector-signoff-13 of release 2.2, and
the latest arrivals at the lanes' registers from the own checks of release
2.2, which time both levels flat.

==========  ============  ========  ==========  ==========================  =========================
Clock       Port          Period    Setup unc.  Registers                   Arrival, SS and FF (ps)
==========  ============  ========  ==========  ==========================  =========================
core_clk    north edge    891.1 ps  26.7 ps     top registers               276.1 and 184.5
                                                lane registers (latest)     367.6 and 251.8
tx_clk0..7  south edge,   2495 ps   74.8 ps     lane N only (latest)        221.6 to 223.5 and
            under lane N                                                    140.9 to 141.9
pclk        west edge     10 ns     300 ps      APB slave and registers     290.7 and 198.3
scan_clk    east edge     10 ns     300 ps      top registers, shift only   458.9 and 322.5
==========  ============  ========  ==========  ==========================  =========================

Hold uncertainty is 8 ps for all clocks.  In shift mode scan_clk clocks the
registers of both levels (section 3.3).  The functional clocks are
asynchronous to each other, and scan_clk runs only in shift mode.  The
constraints declare no clock groups.  Each crossing between core_clk and
pclk and between pclk and a lane is bounded by a maximum delay with its hold
check removed (section 6), and the crossings between core_clk and tx_clkN lie
inside the lanes.

3.2 Modes
---------

The two modes are set by two static inputs, as listed below.  The
functional ports are not defined in shift mode (*sunlight-inj Interface*,
section 2).

=====  =========  =======  ============================  ===============================  ==================
Mode   test_mode  scan_en  Clock at the registers        Reset synchronizers              SRAM chip enables
=====  =========  =======  ============================  ===============================  ==================
func   0          0        core_clk, tx_clkN and pclk    release through three stages in  functional
                                                         core_clk, two in tx_clkN, pclk
shift  1          1        scan_clk                      held released                    held off
=====  =========  =======  ============================  ===============================  ==================

Shift mode is entered and left with every reset asserted and every clock
input stopped low while test_mode changes, and scan_en changes only while
test_mode is 1.  After exit the functional clocks run for RESET_MIN before
the resets are released, and the playback window is loaded again
(*sunlight-inj Specification*, section 11).  The netlist run through shift
mode (``make shift-exit``) follows this sequence on the routed netlists,
without cell delays.

3.3 Clock Muxes
---------------

A clock mux at the root of each functional clock selects scan_clk while
test_mode is 1.  There are ten, one each for core_clk, pclk and tx_clk0 to
tx_clk7, and each is placed next to its port.  The core_clk and pclk muxes
take scan_clk from its port.  Each transmit mux takes its shift clock from
the net that drives its lane's core_clk pin, through an AND gate with
test_mode beside that pin, which keeps core_clk off the mux in func.  A
lane's two clock pins thus receive scan_clk over paths that share all but
their last cells, and the tx_clk pin must lag by 40 to 120 ps at SS and FF
(*sunlight-inj Specification*, section 2).  The lane's shift constraints
cover that window with scan_clk_tx on tx_clk 80 ps after scan_clk on
core_clk and 40 ps more uncertainty between the two.

In the layout of release 2.1 the core_clk mux stands beside its port in the
core row nearest the north edge, 0.2 um east of the pin, and the pclk mux
26.0 um in from the west edge at its port's height.  Each AND gate lies 1.2
to 2.2 um north of its lane's core_clk pin.  In the own checks of release
2.2 the lag is 93.1 to 97.0 ps at SS and 60.4 to 63.6 ps at FF, and the
flat timing of both levels meets hold in shift mode by 26.2 ps at SS and
9.7 ps at FF.

4. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released through RESET_RELEASE synchronizer stages in that clock, three in
core_clk and two in tx_clkN and pclk.
The reset ports are listed below with what each clears, as given in
*sunlight-inj Specification*, section 8.

==========  ========  =====================================  =================================================
Port        Domain    Synchronized                           Clears
==========  ========  =====================================  =================================================
core_rst_n  core_clk  at the top, which passes the           scheduler, slips, load port, read and write buses,
                      synchronized reset to each lane        core configuration copy, core side of all lanes
tx_rstN_n   tx_clkN   inside lane N                          lane N's transmit side, configuration copy and
                                                             cfg_loaded
presetn     pclk      at the top                             APB registers and status copies, and marks all
                                                             domains for a new configuration
==========  ========  =====================================  =================================================

Every reset must be held low for at least RESET_MIN, 100 ns, which is 10
pclk, 40 tx_clk and about 112 core_clk cycles, and all clocks must keep
running during a reset.  Because the longest thing a reset must clear is a
held-word request left up from power-up, each reset must be applied at
power-up with its clock running.  The specification sets no order between
the resets, which may be applied alone, together or overlapping, and each
domain then follows its own row of *sunlight-inj Interface*, section 4.

After a core reset ld_ready stays 0 until the core configuration is loaded
with load_en set, and the crossing phase is undefined until the first
ttc_bx_reset.  During presetn apb_pready is 0.

4.1 Synchronizers and Revisions
-------------------------------

The injector holds the synchronizers listed below, with their MTBF on the
routed layouts of release 2.2 (run of 817e156) at SS and 100 C
(*sunlight-inj Specification*, section 9.4; run record
runs/synchronizers-2.rst).  Each lane synchronizer is counted once for
each of the eight lanes.  The chip's four injectors together fail once in
2.9e13 years against a target of 1,000 years.

==========  ======  =================================================  ======================
Clock       Stages  Synchronizers in one injector                      MTBF, one injector
==========  ======  =================================================  ======================
core_clk    3       40 in the lanes (read pointer, clear request and   1.2e14 years
                    acknowledge), 3 at the top (configuration
                    request, status acknowledge, core reset)
tx_clkN     2       64 in the lanes (write pointer, clear request and  6.6e30 years
                    acknowledge, configuration request, status
                    acknowledge, transmit reset)
pclk        2       28 at the top                                      1.1e175 years
==========  ======  =================================================  ======================

Release 2.0 is revision 3, and its ID register reads 0x534E4A33 (0x534E4A31
in release 1.1 and 0x534E4A32 in release 1.2).  The third stage releases the
core one core_clk edge later after core_rst_n, at edge r+3, and moves the
other figures listed in *sunlight-inj Interface*, section 10.1, by one
core_clk cycle each, inside their bounds.  The header latency and every
tx_clk and pclk figure are unchanged.

5. Port Budgets
===============

5.1 Functional Mode
-------------------

The port budgets of the top's functional constraints are listed below, as
the time that the chip takes outside the pin.  Except for the PHY ports,
each counts from the mean clock arrival at the top's registers of its clock
(section 3.1).  The PHY captures with the serializer's own clock, so the PHY
budget counts from the edge at the tx_clkN pin and the lane's insertion
delay is spent out of the block's share.  The minimum delays are 0 ps.

===============  ========================================  ==========  =========  ==========  ===============
Interface        Ports                                     Clock       Input max  Output max  Share of period
===============  ========================================  ==========  =========  ==========  ===============
load port        ld_valid, ld_addr, ld_data (in),          core_clk    445 ps     445 ps      49.9%
                 ld_ready (out)
timing inputs    ttc_orbit, ttc_bx_reset                   core_clk    490 ps     .           55.0%
APB              apb_psel, apb_penable, apb_pwrite,        pclk        4000 ps    4000 ps     40%
                 apb_paddr, apb_pwdata (in), apb_prdata,
                 apb_pready, apb_pslverr (out)
PHY              phy0_data to phy7_data                    tx_clkN     .          870 ps      34.9%
scan             scan_in[n], scan_out[n]                   chain's     445 ps     445 ps      paths cut
                                                           domain
===============  ========================================  ==========  =========  ==========  ===============

All inputs are driven by a BUFx4_ASAP7_75t_R and all outputs load 5 fF in
both modes.  test_mode, scan_en and scan_clk are held at 0.  The reset ports
have no port budget and are bounded by a maximum delay alone (section 6).

In run injector-signoff-7 the port registers' clocks lie within 10.3 ps of
the mean at SS for core_clk (8.1 ps at FF) and within 7.9 ps for pclk.  The
block's worst setup path through a port runs from ttc_bx_reset to its
register, at +98.9 ps at SS.  The flat timing of both levels gives +42.8 ps
in the functional mode at SS, because there the mean core_clk arrival
counts the lanes' registers as well.

5.2 Shift Mode
--------------

In shift mode the data inputs (scan_in, ld_valid, ld_addr, ld_data,
ttc_orbit, ttc_bx_reset and the APB inputs) have an input delay of at most
3000 ps and all outputs an output delay of at most 3000 ps, 30% of the
10 ns period, against the mean scan_clk arrival.  The minimum delays are
0 ps.  test_mode and scan_en are held at 1 and the functional clock ports at
0.  In run injector-signoff-7 the port registers' clocks lie within 77.2 ps
of the mean scan_clk arrival at SS, against a limit of 500 ps.

6. Timing Exceptions
====================

The exceptions of the top's constraints are listed below, each with the
reason written beside it in the constraints.  Each maximum delay ignores
clock latency and comes with a false path for hold on the same paths.  In
run injector-signoff-7 the sign-off command found a written reason at each
of the 24 exceptions, and each exception matches paths.

======  ====================================  ==============  =============================================
Mode    Paths                                 Exception       Reason as written
======  ====================================  ==============  =============================================
func    from core_rst_n, presetn and          max one period  Each reset asserts asynchronously and is
        tx_rst0_n to tx_rst7_n                of the reset's  released through a synchronizer in its own
                                              domain          domain, so its pin is bounded by that
                                                              domain's period alone.
func    pclk to core_clk, core_clk to pclk    max 891.1 ps    Configuration words go from pclk to core_clk
                                                              as held words behind a synchronized request,
                                                              and status comes back the same way, so each
                                                              path only needs to settle within the faster
                                                              period.
func    to the lanes' cfg_req, cfg_delay and  max 1247.5 ps   The lane bounds its half of every such path
        sts_ack pins, and through their                       to half a tx_clk period, and the top bounds
        cfg_ack, cfg_loaded, sts_req and                      its half alike, so a crossing settles within
        sts_data pins                                         one tx_clk period end to end.
func    from scan_in[*], to scan_out[*]       false path      The scan flops keep their scan input check
                                                              with scan_en at 0, and the last flop of each
                                                              chain still drives its scan output, but scan
                                                              data moves only in shift.
shift   from core_rst_n, presetn and          max 10 ns       The reset synchronizers are clocked by
        tx_rst0_n to tx_rst7_n                                scan_clk here and held released by
                                                              test_mode, so a reset pin is still bounded
                                                              by the scan period.
======  ====================================  ==============  =============================================

7. Supplies and Power Grid
==========================

7.1 Supply Pins
---------------

The block has one supply domain, VDD and VSS.  Its supply pins are 73 VDD
and 73 VSS straps on M7, each 32 nm wide and running from y = 2.151 to
326.709 um.  The VSS straps lie at x = 2.576 + 5.376 k um and the VDD straps
64 nm east of them, for k from 0 to 72 (layout of commit 4db05ab).  Both sit
on free tracks between the reserved ones of section 7.3.

7.2 Grid
--------

The grid of the top and of each lane is listed below, from the power grid
scripts of both levels and the layout of commit 4db05ab.

=====  ========  ========  ========  =======================================================
Level  Layer     Width     Pitch     Extent
=====  ========  ========  ========  =======================================================
both   M1, M2    18 nm     0.54 um   rails on the row edges
top    M5        0.120 um  5.4 um    vertical, above the lane row (y = 104.7 to 326.8 um),
                                     reaching the SRAMs' M4 supply bars, and over the full
                                     height in the channels and beside the end lanes
top    M6        0.288 um  5.4 um    horizontal, over the whole core and across the lanes
top    M7        32 nm     5.376 um  vertical, the supply pins of section 7.1
lane   M5        0.120 um  5.4 um    vertical, seven per net over the lane's height, the
                                     lane's supply pins, crossed by the top's M6 straps
=====  ========  ========  ========  =======================================================

7.3 Reserved M7 Tracks
----------------------

Every third M7 track is kept free over the whole block for the chip's
trigger buses, for signal and supply metal alike (*sunlight-inj
Specification*, section 3).  On the 64 nm M7 grid the reserved tracks lie at
x = 0.016 + 0.192 k um from the die's west edge, 2,050 of them across the
die, and the layout draws a routing obstruction along each.  A track is
free where no metal reaches into the band of 16 nm, half the M7 width,
either side of its centre.

The top's abstract blocks M1 to M6 and the threshold layers over the whole
die.  On M7 it holds the supply straps of section 7.1 as the VDD and VSS
pins, and the top's other M7 metal, its signal wires and their via
enclosures, as obstructions drawn exactly and with no margin.  The lanes
and the SRAMs have no M7 metal.  Every reserved track is therefore open to
the chip's router over the block.

The own check ``make check-reserved-tracks``, which ``make signoff`` runs,
shows both.  It reads the top's routed GDS, which holds the lanes' layouts,
with the SRAMs' metal taken from their abstract because their cells are
empty, and fails on any M7 shape on a reserved track.  It fails in the same
way on any M7 OBS or PIN rectangle of the written abstract, and also where
the layout has M7 metal that the abstract's M7 shapes do not cover.  In the
release run of commit 817e156 it passed on all 2,050 tracks, with 28,180
M7 obstruction and 146 pin rectangles in the abstract.

8. Static IR Drop
=================

The static IR-drop limit is 3% per rail in all, split as 2.0% at the top and
1.0% in a lane because the drops of the two levels add, and 5 mW is counted
for each SRAM (*sunlight-inj Specification*, section 3).  The measured drops
at SS are listed below.  They are static, with ideal supplies at each level's
supply pins, so the chip's drop up to the top's M7 straps is not
included.

=====  ======  =====  ===============  ========================================  ===================
Level  Limit   Rail   Drop             Worst place                               Run
=====  ======  =====  ===============  ========================================  ===================
top    2.0%    VDD    0.91% (5.74 mV)  SRAM clock buffer at 151.0, 316.7 um      injector-signoff-13
top    2.0%    VSS    0.81% (5.08 mV)  SRAM clock buffer at 63.9, 316.4 um       injector-signoff-13
lane   1.0%    VDD    0.23% (1.46 mV)  core_clk root buffer at 19.1, 74.3 um     lane-signoff-11
lane   1.0%    VSS    0.21% (1.32 mV)  core_clk root buffer at 19.1, 74.5 um     lane-signoff-11
=====  ======  =====  ===============  ========================================  ===================

The worst drops of the two levels add to 1.01% on VDD and 0.94% on VSS,
against 3%.  The top's figures count each lane at the 2.06 mW of the lane
run and are estimates (section 11).  The sign-off report names only the worst
place of each rail, so the drop at the clock mux beside the north-edge
entry is not given apart.

9. Hand-off Views
=================

The lane is handed to the top, and the top to the chip, as the views listed
below.  Each Liberty model is written at one corner in a session of its own,
from constraints that set no driving cell on the inputs, because the model
would count that cell's delay into every arc and the next level's
drivers stand there.  The lane's model constraints leave scan_en free and
hold test_mode at 0, so in the lane models scan_in and scan_en have setup
and hold arcs against core_clk and tx_clk, test_mode has none, and the
asynchronous ports keep their hold arcs.  Each of the top's models is
written twice at its corner, from the functional and from the shift
constraints, each in a session of its own, and the shift model's arcs of
scan_clk are merged into the functional model.  Written in one session, the
clock muxes made the timer take each functional clock's early delay over
both states of scan_clk, which moved the functional arcs by up to 19 ps.

===========  ===========================================  ===========================================
View         Lane                                         Top
===========  ===========================================  ===========================================
abstract     lane.lef, pins on M5 (read bus, core side,   injector.lef, pins as in section 2, VDD and
             configuration, status and scan on the north  VSS on M7 as in section 7.1, M1 to M6
             edge, PHY word, tx_clk and tx_rst_n on the   blocked over the outline, M7 blocked under
             south edge), VDD and VSS on M5, M1 to M5     its own metal alone (section 7.3)
             blocked over the outline
models       lane_SS.lib, lane_TT.lib, lane_FF.lib, both  injector_SS.lib, injector_TT.lib,
             modes                                        injector_FF.lib, both modes
parasitics   lane_SS.spef, lane_TT.spef, lane_FF.spef     injector_SS.spef, injector_TT.spef,
                                                          injector_FF.spef
netlist      lane.v, without physical-only cells          injector.v, without physical-only cells
constraints  lane_func.sdc, lane_shift.sdc, written from  injector_func.sdc, injector_shift.sdc, with
             the built clock tree                         the reference pins of the port delays
layout       lane.gds                                     injector.gds, the lanes merged, each SRAM
                                                          an empty cell of its name
===========  ===========================================  ===========================================

The top's models carry the functional arcs exactly as a model of the
functional mode alone, and the arcs of scan_clk to and from every port as
the shift constraints time them, with test_mode and scan_en at 1.  The arcs
are unconditional, so the chip times the scan_clk arcs in its shift mode
only and holds scan_clk at 0 in its functional mode.  A timing session that
reads the top's model alone times every scan port against scan_clk in shift
mode (``make model-shift-check``), and the merged model's arcs equal those of
each mode's own model (``make model-arcs-compare``).  The abstract and the three models of each level are also kept
in the project's views folder, and sign-off checks that they equal the built
ones, which passes in the release build.  A release step copies all views into one folder with a manifest that gives
each file's SHA-256 digest and the commit.

10. Scan
========

The injector has 36 scan chains on scan_in[35:0] and scan_out[35:0], which
shift on scan_clk in shift mode.  Chains 0 to 3 are the top's own, and lane
N owns chains 4+4N to 4+4N+3.  Each chain holds the registers of one
functional clock domain, which also sets the clock that its ports are timed
against in func.  The chains are listed below with their lengths and
inversion, as traced on the netlists of the layout of commit 4db05ab.  The
scan flop has an inverted output only, so a chain inverts once per flop and
once per inverter on its path.

===========  =====  ==========  ======  =========  =======================================
Chains       Owner  Domain      Flops   Inverting  Note
===========  =====  ==========  ======  =========  =======================================
0, 1         top    core_clk    1,198   no
2            top    core_clk    1,223   yes        ends with the 25 early-clocked loop
                                                   registers and one ordinary flop
3            top    pclk        1,036   no
4+4N         lane   core_clk    1,327   yes
5+4N         lane   core_clk    1,326   no
6+4N         lane   tx_clkN     799     yes
7+4N         lane   tx_clkN     798     no
===========  =====  ==========  ======  =========  =======================================

The chains hold 38,655 flops in all, 4,655 of the top and 4,250 in each
lane.  In the own checks of commit 4db05ab every chain shifted its pattern
with no miss, and in those of release 1.1 as well, where the chains hold
the same flops and the spare flops stand in none.  The longest chain sets
1,327 shift cycles.

Since the lane models carry their scan arcs, the top's scan_in[4] to
scan_in[35] reach clocked pins of the lanes in func as well.  scan_en holds
those flops off their scan inputs there, and the top's sign-off lists these
32 paths as crossings of the functional mode with that reason.

11. Figures from the SRAM's Typical View
========================================

fakeram7_256x256 has a typical timing view only, so the constraints time it
at SS and FF with twice the on-chip derate (0.90 early, 1.10 late).  The
figures that rest on that view are estimates, and they are listed below.

=======================================  =========================  ==============================================
Figure                                   Value                      Source
=======================================  =========================  ==============================================
SRAM clock to rd_out, setup and hold     240 ps, 55 ps, 55 ps       *sunlight-inj Specification*, section 6
memory loop stage budgets                639.4 to 794.4 ps left     *sunlight-inj Specification*, section 10.2
setup into the SRAMs, SS                 +138.8 ps                  flat timing of the layout of commit 4db05ab
setup from the SRAMs, SS                 +87.5 ps                   as above
hold into the SRAMs, FF                  +15.4 ps                   as above
hold from the SRAMs, FF                  +185.2 ps                  as above
top power at SS, workload run            158.7 mW                   injector-signoff-7
top static IR drop                       0.85% VDD, 0.87% VSS       injector-signoff-7
=======================================  =========================  ==============================================

In run injector-signoff-7 the top's worst setup path (+98.9 ps at SS) runs
from the ttc_bx_reset port to its register, and the worst path from an SRAM
(+108.9 ps, from bank 0's rd_out to the read register) is an estimate.  The
worst hold (+10.8 ps at FF) lies between two load-queue registers and
touches no SRAM.  The setup and hold figures into and from the SRAMs in the
table above are those of release 1.0 and were not measured again on the
release 1.1 layout.

12. Spare Cells
===============

Both levels carry groups of spare cells for metal-only changes
(*sunlight-inj Specification*, section 3.1).  Each group holds the same 29
RVT cells: four INVx2, two each of BUFx2, BUFx4, AOI21x1, OAI21x1, AO22x1,
XOR2x1 and SDFHx1, three each of NAND2x1 and NOR2x1, one each of AOI22x1,
OAI22x1, TIEHIx1 and TIELOx1, and the TIELOx1 that ties the group's inputs.
Every input is on the net spare_GROUP_low and every output is open, and
the cells are named spare_GROUP_CELL_N.  The groups are listed below.

=====  ===================================  ======  ===============================================
Level  Groups                               Cells   Place
=====  ===================================  ======  ===============================================
top    loop0 to loop7                       232     row channel, under each memory column
top    readbus0 to readbus5                 174     5 um under the south memory row
top    load0 to load3                       116     north band, evenly along it
top    apb0, ttc0                           58      16 um in from the west edge, level with the
                                                    APB ports and the ttc ports
lane   framer0, framer1                     58      on the framer's registers
lane   fifo_tx0, fifo_tx1                   58      on the FIFO's tx_clk registers
lane   encoder0, encoder1                   58      over the encoder's registers, 10 um off the
                                                    south edge
lane   input0                               29      on the input registers
lane   status0                              29      on the status and configuration transfer
                                                    registers, by their pins
=====  ===================================  ======  ===============================================

In the own cell check of release 2.0 the spares take 1.14% of the lane's
standard-cell area (26.7 um2 of 2,344.1 um2) and 1.21% of the top's
(66.8 um2 of 5,540.9 um2).  The farthest lane register lies 34.8 um from its
nearest group, and the farthest top register 66.1 um, an SRAM's read
register.  In release 1.1 the lane had seven groups and its farthest
register lay 42.1 um away, and a synchronizer's first stage in the channel
between lanes 6 and 7 set the top's reach at 133.9 um.  The cells are FIRM in the database and
dont_touch, and sign-off's structure, equivalence and crossings checks
passed with them in place and nothing listed for them.

13. What Was Not Checked
========================

The checks that were not made, or were made only in part, are listed below
with the run that states it.  In the last column both runs are
injector-signoff-7 and lane-signoff-5.

===================  ===========================================================  ==================
Area                 Not checked                                                  Run
===================  ===========================================================  ==================
SRAM layout          The kit has no GDS for fakeram7_256x256, so the SRAMs are    injector-signoff-7
                     black boxes, taken as their LEF pins, in DRC and LVS, and
                     the chip must supply their layout.
DRC                  The deck ran on 264 of the top's 1,320 windows and on 36     both runs
                     of the lane's 44.  Markers of rules that the kit's stock
                     blocks also break (113,560 and 13,838) were not judged.
LVS and antenna      The kit has no LVS deck and no antenna rules.  Metal and     both runs
                     vias were traced to the cells' pins and no device was
                     extracted.  At the top the lanes were traced to their pins
                     and not inside.
flat timing, shift   The top's sign-off times the lanes by their models, so the   own checks of
                     paths between a lane's two clocks in shift mode are timed    release 1.1
                     with the measured lag by the flat timing alone.
scan                 Equivalence was proved with scan_en at 0 and scan_out left   both runs
                     out, so the chains are checked by the shift simulation of
                     section 10 alone.  No capture mode is constrained and no
                     test coverage figure exists.
crossings            Structure only.  Gray coding, pulse widths and the data's    both runs
                     stability are left to the testbench, shift mode was not
                     searched, and the top does not see the lanes' crossings.
power and IR drop    Activity comes from a simulation without cell delays, so     both runs
                     glitch power is left out.  IR drop is static only, and one
                     set of RC rules serves SS and FF.
===================  ===========================================================  ==================
