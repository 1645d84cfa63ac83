Top level, third route: shift clock from the lane branches
==========================================================

The second route (*Top level, second route: clock tree rebuilt for the
insertion limit*) passed the sign-off command but missed flat hold in shift
mode inside the lanes, by 27.7 ps at SS and 61.5 ps at FF.  In shift mode a
lane's core_clk pin received scan_clk through the core_clk mux on the west
edge and the lanes' branch, and its tx_clk pin through the transmit mux
below the lane.  The two paths shared nothing after the scan_clk port, and
their difference (about 150 ps at SS) neither tracked over corners nor was
budgeted at either level.  The lane's model, written in the functional mode,
also gave the top no hold need at the lanes' scan inputs.

This record covers the fix and the layout runs that followed it.  Runs a to
g were made on the working tree between commits d0a9e8d and 4db05ab.
Figures before detailed routing are the router's estimates.  From run b on,
the routed figures come from OpenROAD's extraction, which matches sign-off's
(*Flow and sign-off correlation on the routed layouts of commit 102ad41*).

Fix
---

Each transmit mux now takes its scan input from the net that drives its
lane's core_clk pin, through an AND gate with test_mode placed beside that
pin (flow/injector/cts.tcl).  The AND gate keeps core_clk off the mux in the
functional mode.  The lag of the tx_clk pin behind the core_clk pin is
budgeted at 40 to 120 ps at SS and FF (*sunlight-inj Specification*,
section 2).  The lane's shift constraints create scan_clk_tx on tx_clk,
80 ps after scan_clk, with 40 ps more uncertainty on the paths between the
two clocks, so that the lane's own repair covers the whole window.  The own
clock check holds each lane's delivered lag inside it.  The lane's models
are written from constraints/lane_model.sdc with scan_en free, so they carry
the scan arcs, and the top's repair and sign-off time the lanes' scan inputs
in shift mode.

Tries
-----

======  ==================================================================  ==================================================
Run     What changed                                                        Outcome
======  ==================================================================  ==================================================
a       transmit muxes on the lane branches; lane window as an early and    flat timing passed in both modes at SS and FF
        late source latency on the tx_clk port (60 and 140 ps)              (shift hold +19.6 ps SS, +5.8 ps FF); lag 92.0 to
                                                                            93.8 ps at SS and 59.7 to 60.9 ps at FF, under the
                                                                            window at two lanes; the lane's sign-off failed
                                                                            its sdc check (latency on a port)
a2      window on scan_clk_tx, an early and late source latency             lane sign-off missed output hold at the PHY word
                                                                            in shift mode at FF (-26.3 ps, 82 of 84
                                                                            endpoints): the spread also parted launch and
                                                                            the port's reference
b       window of 40 to 120 ps, 80 ps latency and 40 ps of uncertainty      detailed routing did not converge (about 200
        between the clocks; OpenROAD extraction                             violations after 15 passes); global route 4,484
                                                                            edges over capacity, up to 145% at the mouth of
                                                                            one pin channel (244.0, 209.8 um); stopped
c       b placed with -routability_driven                                   placement unchanged: the placer already spreads
                                                                            for routes by default
d       b at a placement density of 0.50                                    congestion cleared, but the register tree alone
                                                                            ended at 326.5 ps and 342.5 ps on global routes:
                                                                            insertion over its limit
e       each crossing of a pin channel with the row channel held to 25%     global route 1,250 edges over capacity; routed
        cells during global placement                                       clean, setup +90.6 ps, but 341.3 ps of slew on a
                                                                            pclk scan hop (limit 320)
e2      e with a repair_design pass on the routed database                  64 slew misses and 2,098 long wires found,
                                                                            3,086 buffers and 1,679 resized cells; stopped
e3      e with one buffer on each net over its slew limit, routed again     315.2 ps of slew, no routing violation
f       e with the tree's repair at a slew margin of 20%                    373.1 ps of slew on the same hop, priced at most
                                                                            235 ps on placement wires; setup -30.7 ps on
                                                                            global routes
g       e with the tree's repair buffering every net over 100 um, and the   routed clean in 108 s: setup +87.6 ps, hold +7.9
        repair stage of e3 on the routed database                           ps (func) and +4.8 ps (shift) at FF, slew 160.5
                                                                            ps; the repair stage found no miss
======  ==================================================================  ==================================================

The scan hop of run e runs from a pclk flop's output, which also feeds its
own logic, to the next flop of the chain 87 um away.  The placement's
estimate priced its slew far below the routed one, so a slew margin did not
reach it, while a wire length limit did.  The repair stage on the routed
database (flow/injector/eco.tcl, make injector-eco) stays in the flow: it
reads the routed layout's parasitics, puts one buffer on each net over its
slew limit and repairs hold misses, and keeps the layout unchanged when
routing leaves none, as in run g.

Run
---

Run g is the run of record, injector-route-3 in runs/runs.csv.  The flow's
figures on OpenROAD's extraction of the routed top:

=========================================  ==============  ==============
Figure                                     SS              FF
=========================================  ==============  ==============
setup WNS / TNS, func                      +87.6 / 0.0 ps  +237.0 / 0.0
hold WNS, func / shift                     +19.5 ps        +7.9 / +4.8 ps
mean core_clk arrival, top registers       296.1 ps        198.3 ps
registers, least and most from the mean    -10.9, +10.7    -11.1, +9.4
mem_sram offset, mean (least, most)        -35.9 (-37.0,   -17.7 (-18.7,
                                           -32.8) ps       -14.9) ps
mem_loop offset, mean (least, most)        -9.6 (-11.8,    -7.9 (-9.2,
                                           -8.5) ps        -6.8) ps
worst slew                                 160.5 ps        -
=========================================  ==============  ==============

On 8 threads the stages took 18 s (placement), 105 s (trees and repair),
34 s (global route and repair), 108 s (detailed route, 0 violations, and
extraction) and 111 s (the repair stage on the routed database, which found
no miss and kept the layout).

Sign-off of this layout (injector-signoff-5), with the lane of
*Lane, third route* (lane-signoff-3):

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  electrical   13 of 13 items passed, 255 s
    PASS  slack        42 of 42 items passed, 257 s
    PASS  clocks       13 of 13 items passed, 564 s
    PASS  sdc          29 of 29 items passed, 565 s
    PASS  mutants      2 of 2 items passed, 1552 s
    FAIL  crossings    9 of 10 items passed, 90 s
        fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[11] (asynchronous)
        to u_lane1.scan_in[3] (tx_clk1) ...
    FAIL  levels       0 of 1 items passed, 0 s
        fail lane: build/signoff/lane/report.json says FAIL

The lanes' scan inputs became crossings of the functional mode once the
lane's model carried their arcs; they are now listed with their reason, and
the crossings check then passed alone.  The levels check read the lane's
run, which had failed only its rebuilt check before the views were
committed.  Setup is met by 87.5 ps at SS and hold by 7.9 ps at FF, the
static drop is 0.86%, the power 158.5 mW, and the placed cells number
45,385 (5,971.9 um2).

The own checks on the sign-off command's netlists and parasitics:

.. code-block:: text

    PASS core_clk_insertion_top   329.2 ps at u_mem_write_bus.data_q[1][194]$_DFF_P_/CLK (limit 350)
    PASS core_clk_insertion_lane  384.8 ps at u_lane7/u_in.input_data[112]$_DFF_P_/CLK (limit 600)
    PASS core_clk_skew            72.0 ps (SS), 59.7 ps (FF) (limit 100)
    PASS shift_lag_lane0..7       +89.8 to +92.9 ps (SS), +57.5 to +60.0 ps (FF) (window 40 to 120)
    PASS mem_sram   SS -36.6 to -32.4 ps      FF -18.4 to -14.7 ps
    PASS mem_loop   SS -11.4 to -8.2 ps       FF -9.0 to -6.6 ps
    PASS hold_buffers_top       4.60% of 5971.9 um2, 3370 cells named hold*
    PASS slvt_top               8.0% of 45385 cells (limit 35%)
    scan_shift: every chain shifted its pattern (38655 flops)
    XCHECK 16314 checks, 0 unknown

With the lane's models carrying the scan arcs, the top's sign-off in shift
mode now times the 32 lane scan inputs (timing/shift/FF/sta.tsv of the
release run, *Release 1.0*), the worst of them with 29.0 ps of hold slack:

.. code-block:: text

    slack  min  hold   0  0.029006  u_lane7/scan_in[1]  scan_in[33]
    slack  min  hold   0  0.038473  u_lane7/scan_in[0]  scan_in[32]
    slack  max  setup  0  6.188814  u_lane0/scan_in[3]  scan_in[7]
