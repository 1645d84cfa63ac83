Top level, second route: clock tree rebuilt for the insertion limit
====================================================================

The first route (*Top level, first route*) passed the sign-off command but
missed two of the specification's clock targets, which the project's own
clock check measures flat over both levels at SS:

.. code-block:: text

    FAIL core_clk_insertion_top   486.4 ps at u_mem_write_bus.data_q[1][131]$_DFF_P_/CLK (limit 350)
    FAIL core_clk_skew            104.6 ps from u_bank14/read_q$_DFF_P_/CLK to
                                  u_mem_write_bus.data_q[1][131]$_DFF_P_/CLK (limit 100)

This record follows the diagnosis, the tries and the run that came out of
them.  Runs a to h were made on the working tree between commits bd031b4
and 6e782e0, which holds the result of run h; the scripts of runs a to g
are not kept, and they are listed with the figures that decided the next
step.  Figures before detailed routing are
the router's estimates and rest on the memory's typical-only view.

Diagnosis
---------

The clock path of the latest register, read on the first route's sign-off
netlist and parasitics, has fourteen cells between the port and the
register.  Four of the tree's levels have a fanout of one or two: they are
delay that the tree builder added so that the registers end 100 ps after
the memories, whose offset was asked as a latency on the one tree.  The
lanes, on a branch of their own, took 210 ps inside, all of it in regular
threshold buffers.  The read selects were clocked 60 ps early by a latency
of their own.

Tries
-----

=== ===================================================================  =========================================
Run What changed                                                          Outcome (SS, estimated after the tree)
=== ===================================================================  =========================================
a   register tree alone, no latencies; core_clk pin at 104, 165, 194,     registers 293, 277, 277, 269 and
    200 and 225 um up the west edge; longer buffer spacing; no copied     264 ps mean; the pin level with the
    clock gates                                                           memory rows' channel is best; spacing
                                                                          changed nothing, and without copied
                                                                          gates the tree was 6 ps later
b   memories, loop registers and lanes on branches buffered by hand,      memories at 331 ps, lanes at 286 ps:
    from the tree's root buffer                                           each group's net ran 200 um and more
c   the same branches built by the tree builder                           memories 285, loop 215, lane pins 281;
                                                                          lanes 135 ps after the registers and
                                                                          4,984 hold buffers at FF
d   branches from the mux output; the register tree delayed behind its    registers 317 ps (latest +19 ps), so
    root until the lanes lead it by at most 75 ps; offsets -50/-33 ps     insertion near 353 ps with the 5% late
    and -30/-20 ps                                                        derate
e   lane tree of fast buffers with the strongest at the root (lane        registers 308 ps, latest +15 ps; global
    120 ps inside, from 209); register tree at -max_skew 25; lead         route failed: 2,891 nets across 2,608
    70 ps; offsets -30/-18 and -15/-9 ps                                  tracks at one pin channel's mouth
f   e with the placement's ideal offsets of the first route               global route failed the same way, so
                                                                          the offsets were not the cause
g   e with a 20 um channel between the memory rows                        global route passed; detailed routing
                                                                          left 163 violations after 17 minutes,
                                                                          all at one pin channel's mouth, where
                                                                          cells filled 60% of the area against
                                                                          about 40% at the others
h   g with a placement density of 0.55                                    routed clean in 62 s; registers at
                                                                          299 ps, latest +17 ps
=== ===================================================================  =========================================

Run c showed that the memories' branch cannot end much before 270 ps after
the port: the clock enters on the west edge, and the farthest memory clock
pin lies about 450 um away.  With an offset of -100 ps the registers would
end near 370 ps, over the limit before any spread, so the offsets of the
plan were fixed again (*sunlight-inj Specification*, section 6, and review
finding L1).  At placement, with ideal clocks, the write data reach the
memory inputs at least 57.6 ps after the clock at FF, so the smaller
offsets still leave hold at every memory input.  The read selects now sit
on the register tree at the normal arrival.

Run
---

The run of record is that of ``make signoff`` from a clean checkout of
commit 102ad41, on 8 threads (runs/signoff.csv holds its figures).  Two
earlier clean runs are not used: that of commit e563c93 built the top on
the lane's placement abstract (make chose it when it read the makefiles and
handed it on in the environment, fixed in commit 65da793), and that of
commit 65da793 failed sign-off's electrical check on 5 pins at 457 ps of
slew against 320: the inverted test_mode net, which reaches all ten clock
muxes, had no estimated wires because test_mode is held constant, and with
the core_clk mux moved to its port it ran 220 um further (fixed in commit
102ad41).

The flow's own figures on extracted wires:

=========================================  ==============  ==============
Figure                                     SS              FF
=========================================  ==============  ==============
setup WNS / TNS, func                      +53.7 / 0.0 ps  +236.8 / 0.0
hold WNS, func and shift                   +15.2 ps        +4.9 ps
mean core_clk arrival, top registers       300.6 ps        199.0 ps
registers, least and most from the mean    -12.7, +15.6    -16.4, +11.3
mem_sram offset, mean (least, most)        -36.4 (-39.6,   -20.7 (-23.6,
                                           -33.9) ps       -18.6) ps
mem_loop offset, mean (least, most)        -19.7 (-19.9,   -13.2 (-13.4,
                                           -19.4) ps       -12.8) ps
=========================================  ==============  ==============

Every offset lies within 20 ps of its plan (-30 and -15 ps at SS, -18 and
-9 ps at FF).  Hold repair added 3,203 buffers after the tree and 2,169 on
global routes, most of them on the read bus into the lanes, whose registers
lie about 64 ps after the top's at SS and 54 ps at FF.  On 8 threads the
stages took 17 s (placement, core_clk +66.5 ps on placement wires), 117 s
(trees and repair, setup +52.7 ps, hold +7.9 ps at FF), 37 s (global route
and repair, setup +56.4 ps, hold +7.1 ps) and 81 s (detailed route, 0
violations, and extraction).

Sign-off, on both levels:

.. code-block:: text

    SIGNOFF PASS lane: 25 passed; not applicable: lock, frozen, macros,
        antenna, rebuilt, levels, goals, faults, record
    PASS  electrical   13 of 13 items passed, 221 s
    PASS  slack        42 of 42 items passed, 223 s
    PASS  clocks       13 of 13 items passed, 452 s
    PASS  drc          3 of 3 items passed, 1480 s
    SIGNOFF PASS injector: 28 passed; not applicable: lock, frozen, antenna,
        rebuilt, faults, record

Setup is met by 59.5 ps at SS and hold by 2.6 ps at FF; the static drop is
0.84%, the power 158.3 mW, the placed cells 46,845 (6,134.2 um2).  "record"
is not applicable because the run writes its figures.  The own checks on
the sign-off command's netlists and parasitics:

.. code-block:: text

    PASS core_clk_insertion_top   341.6 ps at u_load_port.queue_entry[1].address_q[4]$_DFF_P_/CLK (limit 350)
    PASS core_clk_insertion_lane  380.3 ps at u_lane4/u_in.input_data[112]$_DFF_P_/CLK (limit 600)
    PASS core_clk_skew            66.0 ps from u_mem_read_bus.read_data[59]$_DFF_P_/CLK
                                  to u_lane4/u_in.input_data[112]$_DFF_P_/CLK (limit 100)
    PASS core_clk_skew (FF)       64.0 ps
    PASS tx_clk0_insertion        174.4 ps        PASS tx_clk0_skew   2.9 ps
    PASS mem_sram   SS -32.4 to -24.2 ps      FF -17.4 to -10.3 ps
    PASS mem_loop   SS -16.1 to -15.6 ps      FF -9.7 to -9.0 ps
    PASS hold_buffers_top       7.17% of 6134.2 um2, 5415 cells named hold*
    PASS slvt_top               7.4% of 46845 cells (limit 35%)
    scan_shift: every chain shifted its pattern (38655 flops)
    XCHECK 16314 checks, 0 unknown
    flat-timing: SS func  setup core_clk +13.7 ps, hold +15.5 ps
    flat-timing: FF func  hold core_clk +2.6 ps
    FAIL hold     scan_clk  SS shift  -27.7 ps, 28 endpoints
    FAIL hold     scan_clk  FF shift  -61.5 ps, 43 endpoints

The insertion at the top's registers is met by 8.4 ps only.  Flat timing
in shift mode misses hold inside the lanes, on the crossings from transmit
to core registers, which the lane's shift mode times as paths of scan_clk:
at the top, scan_clk reaches a lane's core_clk pin through the core_clk mux
on the west edge, the core tree and the lanes' branch, and its tx_clk pin
through the transmit mux below it, and the core path came about 150 ps
later at SS.  The lane's own sign-off and the top's, which times the lane by
its model, do not see these paths.  Both misses stand in signoff/pending.

A further try (run j, not committed) brought each lane's transmit registers
to its core registers at SS with buffers ahead of the transmit muxes, put
five delay buffers ahead of each of the lane's crossing synchronizers and
four on each lane scan input at the top.  Flat timing then passed in shift
mode at SS and missed by 45.1 ps at FF (44 endpoints), with the transmit
registers still 42 ps early at FF, since the two clock paths do not scale
alike between the corners; and two layouts of it failed sign-off's slew
limit on nets that setup repair had left long (487 ps and 331 ps against
320), which the flow's estimates priced at 178 ps and 187 ps.  It was set
aside for lack of time in this pass.
