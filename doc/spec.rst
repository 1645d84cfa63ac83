==========================
sunlight-inj Specification
==========================

1. Design
=========

The injector replays recorded link data into eight transmit links at the
40.079 MHz bunch-crossing rate, so that downstream trigger boards can be
tested with collision data.  A window of 256 crossings is held on chip, one
512-bit frame per link and crossing.  The frames are stored in a playback
memory of 16 single-port SRAM banks.  A slot scheduler reads two 256-bit
halves per link and crossing, checks the tag in each first half, and sends the
halves over one 256-bit read bus to eight lane partitions.  Each lane moves
its frames into its own transmit clock through a Gray-pointer FIFO, adds
a comma-and-BX header and a CRC-32 trailer to each, fills spare words with
idle words, delays the stream by a programmed number of words, encodes it in
8b/10b and drives an 80-bit word to its PHY on every transmit clock.  Frames
are loaded through a 256-bit valid/ready port, and the injector is configured
over APB.

The design has two levels.  The top level ``injector`` holds the memory, the
load port, the slot scheduler, the APB slave, the clock muxes and the reset
synchronizers.  The partition ``lane`` is hardened once and placed eight
times as u_lane0 to u_lane7, west to east.  The design is built in ASAP7 for
1.122 GHz at SS (0.63 V, 100 C) with 16 SRAM macros.  The statement of work
estimates about 191,000 placed cells.  The corrected plan, from the lane's
measured size, is about 140,000: eight lanes of about 11,700 and a top of
about 47,000 with its buffers and taps.  What is seen at the ports and registers is specified in
*sunlight-inj Interface*.

2. Clocks and Modes
===================

The clocks are listed below.  The functional clocks are asynchronous to each
other.  Setup uncertainty is 3% of each period and hold uncertainty is 8 ps in
every mode.

=============  =========  ===========  ===========  ==================================================
Clock          Period     Setup unc.   Hold unc.    Registers
=============  =========  ===========  ===========  ==================================================
core_clk       891.1 ps   26.7 ps      8 ps         top logic, SRAMs, lane input and FIFO write side
tx_clk0..7     2495 ps    74.8 ps      8 ps         lane N read side, framer, delay line, encoder, output
pclk           10 ns      300 ps       8 ps         APB slave and configuration registers
scan_clk       10 ns      300 ps       8 ps         every register, shift mode only
=============  =========  ===========  ===========  ==================================================

core_clk is 28 times the bunch clock, so a crossing is 28 core_clk cycles
(24.9507 ns).  Ten transmit words take 24.9501 ns, which is 0.62 ps less than
a crossing.  Inside a lane the clock ports are core_clk and tx_clk, and the
constraint names are the same.

There are two modes.  In func, test_mode and scan_en are held at 0.  In shift,
both are held at 1 and a clock mux at the root of every clock selects
scan_clk.  The muxes are placed at the top next to their ports, one each for
core_clk, pclk and tx_clk0 to tx_clk7.  The core_clk and pclk muxes take
scan_clk from its port.  Each transmit mux takes its shift clock from the net
that drives its lane's core_clk pin, through an AND gate with test_mode
placed beside that pin, so the two clock pins of a lane receive scan_clk over
paths that share all but their last cells and track over corners.  The AND
gate keeps core_clk off the transmit mux in func.

In shift mode the tx_clk pin of every lane receives scan_clk 40 to 120 ps after
its core_clk pin, at SS and at FF.  This window is the budget between the two
pins.  The lane's shift constraints create scan_clk on the core_clk port and
its later copy, scan_clk_tx, on the tx_clk port, with a source latency of
80 ps and 40 ps more uncertainty on the paths between the two each way, so
the lane's own timing repair covers the whole window.  The delivered lag of
every lane is measured at SS and FF (section 12).

The core_clk tree runs from its port on the north edge through its mux to
the SRAM array, the loop registers, the other top registers and the
core_clk port of every lane.  The port lies on the SRAM array's centre
line, among the load port's pins, with no other pin within 2 um of it
(section 16).  The top's ordinary registers have a tree of their own, and
the SRAM clock pins, the loop registers and the lanes each have a branch of
their own from the mux output.  The trees run on M6 and M7.  The lanes'
registers come last, since their branch is the longest and each lane adds
about 115 ps at SS inside.  The lanes' branch reaches lanes 0 and 7, about
400 um from the port, so the lanes' registers end near 375 ps at SS.  The
ordinary registers are delayed until the lanes lead them by the lane lead
on the placement estimate.

The lead divides the lanes' lateness between the two limits that it binds, the
top's insertion of 350 ps and the skew of 100 ps.  Each picosecond more of
lead takes about one and a half picoseconds off the top's insertion and adds
about two and a half to the skew, on the routed top, flat at SS.  The
placements made so far moved the top's insertion by up to 35 ps, and the
release aims at that much margin under each limit.  No entry gives it under
both (section 16), so the lead is set where the two margins come out about
equal.  The SRAM clock pins and the loop registers are clocked early by
scheduled offsets (section 6).  Each tx_clkN enters at the south edge under
lane N and drives only that lane.  The insertion delay targets are 350 ps for
core_clk at the top's registers, 600 ps at the lanes' core_clk registers and
350 ps for tx_clk.  Skew is held to 80 ps for tx_clk and to 100 ps for
core_clk outside the scheduled groups.  Clock gates are ASAP7 ICG cells behind
the clock_gate wrapper, with their test enable on scan_en, and are used on the
lane FIFO entries, the first-half register of the lane input and the load
port's queue entries.

3. Floorplan
============

The outline is a rectangle about 1.2 times as wide as it is tall.  Data flows
from north to south.  Loads enter at the north edge, the SRAM array takes the
north centre, the scheduler and read-bus registers sit below it, and the eight
lanes form a row along the south edge with their PHY ports beneath them.  The
regions are listed below, with the sizes derived in section 10.

====================================  ==================================================================
Region                                Contents
====================================  ==================================================================
North edge                            load port pins, core_clk entry and mux on the array's centre line,
                                      input register and beat queue, write data register
North centre, about 340 x 175 um      SRAM array in two rows of eight, banks mirrored in pairs around
                                      12 um pin channels, pins (M4, left edge) facing the channel
Pin channels and the row channel      bank gather, loop registers, tag compare, row subtractor, address
                                      and write drivers
Middle band, about 25 um              slot scheduler counters and read-bus distribution registers
West strip                            APB slave and registers, ttc inputs, pclk entry, reset
                                      synchronizers
East strip                            scan ports and test logic
South band                            u_lane0 to u_lane7 in lane order with 10 um channels (12 um at
                                      most), PHY, tx_clk and tx_rst ports on their south sides
====================================  ==================================================================

A lane has its read-bus pins on its north edge and its PHY, tx_clk and
tx_rst_n pins on its south edge.  Lanes route on M1 to M5 only, with their
supply pins on M5.  The top routes to M7 and keeps every third M7 track free
over the whole block for the chip's trigger buses, for signal and supply metal
alike.  The read bus runs east and west on M6 above the lanes and drops on M5
and M7 into each lane.

The top's power grid uses M1 rails, M5 and M6 straps and M7 straps placed off
the reserved tracks, with its supply pins on M7.  The top's M6 straps cross the
lanes' M5 straps.  The static IR-drop limit of 3% per rail is split as 2.0% at
the top and 1.0% in a lane, because the drops of the two levels add, and 5 mW
is counted for each SRAM.

3.1 Spare Cells
---------------

Both levels carry groups of spare cells, so that a later functional change
can be made in the metal layers alone.  A group is the same mix at both
levels, chosen for the fixes that the data flow is likely to need, and is
listed below.  The kit has no two-input multiplexer, so an AO22 with one of
the group's inverters on its select stands for one.  All cells are RVT.

==========================  =====  ==========================================================
Cell                        Count  Use
==========================  =====  ==========================================================
INVx2                       4      polarity, the select of an AO22 multiplexer
BUFx2, BUFx4                2, 2   drive, hold delay
NAND2x1, NOR2x1             3, 3   enables, gating, small decodes
AOI21x1, OAI21x1            2, 2   and-or terms of enables and next-state logic
AOI22x1, OAI22x1            1, 1   wider terms
AO22x1                      2      two-input multiplexer with an inverter
XOR2x1                      2      CRC, disparity, tag and pointer compares
SDFHx1                      2      a state bit or a pipeline stage, the level's own flop kind
TIEHIx1, TIELOx1            1, 1   constants for a changed input
TIELOx1 (tie of the group)  1      holds every input of the group low
==========================  =====  ==========================================================

A group holds 29 cells and 3.34 um2.  Every input, the flops' clock and scan
pins included, is tied low by the group's own tie cell, and every output is
left open, so a spare flop is on no clock net and in no scan chain.  The cells
are placed FIRM before global placement and marked dont_touch, so that no
repair, resize or removal moves or changes them.  They are named
spare_GROUP_CELL_N, and the group's tie net spare_GROUP_low.

The groups stand where late fixes are expected to land, as listed below.  The
lane's units have no fixed place, so the lane's groups are centred on the
registers of each unit as a trial placement, the same as the real one,
leaves them, and each must lie within 20 um of those registers on the
final placement.  Groups keep 10 um off a lane's north and south edges, and the top's west
groups are centred 16 um in from the core's west edge, their west cells
14.1 um from the die's edge, because those rows hold the port buffers and
the pclk entry.

=====  ======================  ======  ==================================================================
Level  Region                  Groups  Placement
=====  ======================  ======  ==================================================================
top    memory loop             8       row channel between the SRAM rows, one under each memory column
top    read bus                6       evenly along the middle band above the lanes, 5 um under the
                                       memories, which leaves the band's lower half to the lanes' clock
top    load port               4       evenly along the north band, which also holds the write data
                                       registers of every bank
top    APB and timing inputs   2       west strip, level with the APB ports and with the ttc ports
lane   framer and CRC          2       on the framer's registers
lane   FIFO transmit side      2       on the FIFO's tx_clk registers
lane   encoder                 2       over the encoder's registers, by the PHY pins
lane   input stage             1       on the input registers, by the read-bus pins
lane   status transfers        1       on the status and configuration transfer registers, by their pins
=====  ======================  ======  ==================================================================

The spare share of a level's standard-cell area, spares included, is held
between 0.8 and 2.0%.  About 1% is usual for a block that expects a few
metal-only fixes, and less would leave a whole region with one group.  The
reach of the groups is the Manhattan distance from a register's centre to
the centre of its nearest group, and the farthest register of a level must
lie within 45 um in the lane and 150 um at the top.  45 um is a little more
than the lane's width, and 150 um is under two fifths of the top's width, so
a fix never needs a wire across a level.  The top's bands each hold groups,
and the limit leaves room for the few registers that placement puts in the
channels between the lanes, which are reached from the read-bus band.
Spare cells are counted apart from the function's cells in every figure,
and never toward the planned size.

4. Units and Pipeline
=====================

4.1 Units
---------

The units are listed below with the first estimate of the plan and the cell
count of the first synthesis of the lane at the slow corner, at a depth of 10.
Every unit is built at full size from the first synthesis.

=====================  =====  ==================================================================  ===========  ===============
Unit                   Level  Function                                                            Estimate     First synthesis
=====================  =====  ==================================================================  ===========  ===============
mem_bank (x16)         top    wrapper of fakeram7_256x256 with the bank's read gate               16 macros    16 macros
mem_read_bus           top    one-hot AND-OR gather of the 16 banks, 256-bit read register        4,000        not split
mem_write_bus          top    chip enables, and write data, row and write enable in two copies    1,500        not split
load_port              top    input register, four-beat queue, pairing, write requests            1,500        not split
slot_sched             top    slot and BX counters, read pointers, loop, tag check, redirect      3,000        not split
lane_bus               top    read-bus distribution registers in two copies, one-hot lane valid   1,500        not split
apb_regs               top    APB slave, configuration, status, crossings to core and lanes       2,500        not split
clock and reset cells  both   clock muxes, reset synchronizers, clock gates behind wrappers       200          not split
lane handshakes        lane   configuration and status handshakes, synchronizers                  part of 200  about 240
lane_in                lane   input capture, frame pairing, commit                                1,500        1,065
lane_fifo              lane   Gray-pointer FIFO, 4 entries of 527 bits, clear handshake           7,000        3,305
lane_framer            lane   start rule, header, idle and trailer words, CRC-32 over 64 bits     3,500        1,166
word_delay             lane   WORD_DELAY_DEPTH x 72-bit delay line (64 data bits, 8 K flags)      2,000        2,153
lane_encoder           lane   eight chained 8b/10b encoders and the 80-bit output register        1,200        about 920
=====================  =====  ==================================================================  ===========  ===============

The estimates add up to about 15,200 cells for a lane at a depth of 10 and
16,500 at a depth of 16, against 22,000 in the statement of work, and to
about 14,200 for the top against 15,000.  The first synthesis at the slow
corner gave 8,733 lane cells at a depth of 10 and 9,797 at a depth of 16.
About 2,000 of the lane's cells are inverters, because the kit's flip-flops
have an inverted output (QN) only.  The top's own logic came to about 13,500
cells, with the 16 macros and 4,386 registers, in a first synthesis that was
not placed and used RVT cells only, so that figure is an estimate.

WORD_DELAY_DEPTH may lie between 6 and 16 and was planned at 10.  It is set
to bring the lane nearest 22,000 cells, so it is 16.  The lane is still far
below 22,000 at that depth, so the planned lane size is corrected to about
10,000 synthesized cells, and its placed cell count is to be measured.  The
22,000 of the statement of work and the estimates above stay as the original
estimate, with the measured counts beside them.  No logic is added to reach a
size.  The lane footprint is sized from the first placed area at 58%
utilization, and the outline follows from it (section 10.3).
WORD_DELAY_DEPTH is a parameter of lane, and the top holds a copy of the lane's
default, because a hardened block is instantiated with no parameter override.

4.2 Core Pipeline
-----------------

A frame passes the core side in the edges listed below, counted from the
access edge s of its first-half read slot.

======  =============================================================
Edge    Step
======  =============================================================
s       first half read from bank 2L
s+1     first half in the read register, tag in the loop register
s+2     second half read from bank 2L+1, possibly at a redirected row
s+3     second half in the read register
s+4     second half in the distribution register of lane_bus
s+5     second half in the lane input register
s+6     frame committed to the FIFO, Gray write pointer advanced
======  =============================================================

The distribution register is built twice, one copy for lanes 0 to 3 and one
for lanes 4 to 7, each with the 256 data bits, the half, the BX number and the
flags.  The one-hot lane valid is a single register.  The write data, row and
write enable registers of mem_write_bus are also built twice, one copy for
banks 0 to 7 and one for banks 8 to 15, and each bank has its own chip enable
register.

4.3 Transmit Pipeline
---------------------

A frame becomes visible at the tx_clk edge v at which the second stage of the
write-pointer synchronizer shows it.  This is the second tx_clk edge after the
commit, or the third when the first stage misses the change.  The word select
register takes its header at edge v+1+w, where w is its wait (section 7.3).
The CRC and trailer stage follows at v+2+w.  The delay line adds d words, and
a delay of 0 is a bypass with no register.  The 8b/10b encoders are
combinational and feed the phy_data register, which takes the header at edge
v+3+w+d.

5. Memory and Slot Schedule
===========================

5.1 Memory Map
--------------

Link L keeps the first halves of its frames in bank 2L and the second halves
in bank 2L+1, one row per window index from 0 to 255.  The load address is
therefore {link, half, index}, with the bank in its upper four bits and the row
in its lower eight.  Byte 31 of every first half (bits 255:248) is the frame's
tag, the window index that the frame was recorded for.  Multi-orbit records
stay off chip.

5.2 Slot Schedule
-----------------

Exactly one bank is accessed in every core_clk cycle.  A crossing is 28 slots
in four groups of seven.  In group g the first four slots read the first
halves of links 2g and 2g+1 and then their second halves, and the last three
are write slots for the load port.  This gives 16 reads and 12 writes per
crossing, and every second half is read two edges after its first half.  The
slot table is given in *sunlight-inj Interface*, section 6.1.  The BX counter
runs from 0 to 3563 and advances after slot 27.

5.3 Read Pointer, Tag Check and Realignment
-------------------------------------------

For each link the scheduler computes the window index from the BX number, the
window start and the link's latency offset, modulo 3564.  The link plays from
memory while the index is below 256, and the row read is the index plus the
link's slip, modulo 256.  Outside the window the two slots of the link access
no memory, and the lane receives zero data with the outside-window flag.
Window start, BX preset and offsets are clamped to 0 to 3563 when they are
written, so the index needs at most two conditional corrections.

With tag checking on, the tag of each first half is compared with the low
eight bits of the index.  On a mismatch the memory content is taken to be
shifted by the row minus the tag.  The new slip is that difference, and the
second half is read from the row plus the index minus the tag, two edges
after the first half.  The slip register takes the new value at the
second-half access, so later crossings read from the corrected rows.  The
frame that was redirected carries its first half from the old row and its
second half from the corrected one, and is marked with the realigned flag.
A restart that cancels the second-half slot also cancels the slip update.
Slips are cleared only by the core reset.

A restart can bring the same link's first half to an access one or two edges
after the second-half access that commits a new slip, when its row has
already been computed from the old slip.  The new slip is therefore forwarded.
A first half accessed one edge after the commit takes the index plus the new
slip into its bank address register, and one accessed two edges after it
takes the new slip into its window-stage slip register.  From three edges
after the commit the slip register itself is read.  Without the forward such
a first half is read from the old row, its tag mismatches again and the frame
is realigned a second time (model finding M1, section 13.2).

5.4 Restart Latency and Orbit Alignment
---------------------------------------

ttc_bx_reset loads the BX counter with BX_PRESET and restarts the slot counter
at slot 0.  The restart takes effect TTC_LATENCY edges after the pulse is
sampled (*sunlight-inj Interface*, section 1), which the scheduler spends as
listed below.  Its look-ahead counters run four edges ahead of the memory access,
so a pending restart is known four edges before the first slot that it
changes.  The slots accessed at edges n+1 to n+5 stay on the old schedule.

======  =================================================================
Edge    Step
======  =================================================================
n       ttc input registers sample the pulse
n+1     restart decode register, with the orbit check
n+2     look-ahead slot and BX counters loaded with slot 0 and BX_PRESET
n+3     window index subtraction
n+4     modulo correction and window test
n+5     slip addition into the bank address registers
n+6     SRAM access of slot 0
======  =================================================================

The orbit marker is expected when the counters, counting every restart already
sampled, would access slot 0 of BX_PRESET six edges after the marker.  The
check is prepared one edge ahead, from the look-ahead counters at slot 25 of the BX
before BX_PRESET, so that the decode at edge n+1 sees whether they show slot
26 at edge n.  A restart that has been sampled but has not yet moved the
counters (sampled one or two edges before the marker) makes the marker a
slip, because slot 0 will then not fall at edge n+6 (model finding M2).  A
marker at any other time is a slip, which restarts the counters in the same
way and is counted.  One value serves both inputs.  A BX reset loads
BX_PRESET, and the marker is expected at BX_PRESET.  When both inputs are
sampled at one edge, the BX reset wins.

Comparing the marker with the counters at the edge that samples it would find
them six slots short after every restart, so each correct marker would count
a slip and restart the lanes' start rule once per orbit.  The compare against
the predicted access removes that fault (*sunlight-inj Design Review*, C4).

5.5 Load Pairing and Restart Guard
----------------------------------

The load port registers every beat at its pins and holds up to four beats in
all, its input register included, each queue entry behind a clock
gate.  ld_ready is the port's ready register gated by the synchronized core
reset, so it falls as soon as the core reset asserts.  A first half is held
until the next beat.  A first half followed by its own second half is written
as a pair in two consecutive write slots of one group (positions 4 and 5, or 5
and 6), so no read of the link falls between the two writes and a row reloaded
while it plays is sent either whole old or whole new.  A core reset does not
cut a pair, because the write bus keeps the chip enable of a pair's second
write at the first edge in reset.  A half without a partner is written
alone.  Once a first half has been released to be written alone, by a beat that
is not its partner or by the pair timeout, the decision is kept until the
write, so a partner that arrives later is written alone as well.

A pair is started only if no restart will take effect before its second
write.  The grant is made from the scheduler's stage registers of the two
write slots, which are loaded two edges before the first write.  A restart
sampled at edge n has reached the stage of the slot accessed at edge n+6 by
edge n+3, so a pair whose first write would fall at edge n+5 sees that its
second slot is now a read and waits for the first pair of write slots after
the restart.  Two edges ahead is the earliest decision that the four-edge
notice of a restart covers (model finding M3).  The guard is necessary,
because without it a restart between the two writes lets the new schedule
read the row between them (model finding M4, *sunlight-inj Design Review*,
C3).

A job that enters an empty load port with no restart after it is written
within 7 edges of its last beat in the model (model finding M5), which is
within LOAD_LATENCY once the input register is added.  The longest pair
latency measured so far, in a unit-level simulation of the load port, is 9
edges against the LOAD_LATENCY of 16.  The rules and counts are given in
*sunlight-inj Interface*, section 5.

6. Memory Loop and Scheduled Clock Offsets
==========================================

A tag mismatch on a link's first half redirects the second-half read two
cycles later.  The loop runs from the SRAM clock pin through rd_out, the
gather of the tag byte (an OR over the eight even banks, each gated by its
own registered read select), the loop register, an 8-bit subtractor and a mux
onto the address pins of the odd banks.  The loop register is the 25
flip-flops under u_slot_sched/u_loop: check_q, tag_q[7:0], index_q[7:0] and
sum_q[7:0].  sum_q holds the first half's row plus its index, added before
the tag arrives.  While check_q is set, the address pins of the odd banks take
sum_q - tag_q, and otherwise their normal address register.  When the tag
matches, sum_q - tag_q is the row itself, so the select needs no compare and
is registered, and after edge s+1 only the subtraction and the mux remain
ahead of the address pins.  The compare of tag_q with index_q drives only the
slip update with its forward (section 5.3) and the realigned flags.  The full
256-bit read register is filled from all 16 banks through a one-hot AND-OR
gather at the normal clock arrival and is not in the loop.

The SRAM views are typical only, so timing derates them by 10%, which gives
240 ps from clock to rd_out and 55 ps of setup and of hold.  The roughly 4,260
SRAM input pins (16 banks of 256 data bits, 8 address bits, write enable and
chip enable) need 63 ps of hold at FF with the hold uncertainty.  The SRAM
clock pins are scheduled early, which takes part of that hold requirement and
lengthens the read stage.  The loop registers are scheduled early by a
smaller amount, which hands part of that time back to the stage from the
loop register to the address pins.

The planned offsets were first -100 ps at SS and -60 ps at FF for the SRAMs,
and -60 and -35 ps for the loop registers, sized for hold repair at every
SRAM input.  The first routed top showed that they cannot be built under the
insertion limit of 350 ps at the top's registers: the clock then entered on
the west edge, and the SRAM branch ended about 270 ps after the port at SS, so an
offset of -100 ps puts the registers near 370 ps; with the offsets asked of
one tree the registers ended at 486 ps.  At placement, with ideal clocks, the
write data reach the SRAM inputs at least 57.6 ps after the clock at FF.
Against the 63 ps of derated hold and uncertainty the fastest input misses by
5.4 ps at an offset of 0 ps, and has 12.6 ps to spare at -18 ps.  With 5% OCV
on the separate branches and the 20 ps tolerance, the offset gives little hold
relief, and hold at the SRAM inputs is closed by timing repair, which sign-off
times at every corner.  A group is early by its plan only, since the
tolerance lets a member at FF end up to 2 ps after the registers.  The
offsets are fixed at the values below, which the tree builds with the
registers at about 300 ps.

The planned offsets are listed below, relative to the mean core_clk arrival at
the top's other registers.  They are built in the clock tree, with a shorter
branch for the SRAMs and delay cells on leaf nets where needed, and never by a
latency setting alone.  Every member must lie within 20 ps of its group's plan
at SS and at FF, and every offset within plus or minus 150 ps.

=========  ===========================================  ========  ========  ===============  ===============
Group      Members                                      Plan SS   Plan FF   Achieved SS      Achieved FF
=========  ===========================================  ========  ========  ===============  ===============
mem_sram   clk pin of u_sram in each of the 16 banks    -30 ps    -18 ps    offset table     offset table
mem_loop   every register under u_slot_sched/u_loop     -15 ps    -9 ps     offset table     offset table
=========  ===========================================  ========  ========  ===============  ===============

The achieved offsets of the routed design are listed in *sunlight-inj
Scheduled Clock Offsets*, which the offset table script writes.

The planned offsets are confirmed from the placed timing of both loop stages
and of the SRAM input paths before the first clock tree.  The stage budgets
that follow from it are derived in section 10.2.  The loop registers sit at the
end of their scan chains, and the flow repairs hold in shift mode, because a
scan hop from a register clocked early to an ordinary register would
otherwise lose that offset of its hold.

7. Lane
=======

7.1 Input and FIFO
------------------

lane_in registers the read bus at every core_clk edge.  It holds a first half
in a clock-gated register and commits the pair, with its BX number and flags,
when the second half arrives.  A cut pair is dropped whole.  The FIFO has four
entries of 527 bits, each holding the two 256-bit halves, the 12-bit BX
number and the three flags of one frame.  Its pointers count whole frames in
Gray code, so a pointer moves by one bit for each committed frame and the
frame words are qualified by the synchronized pointer.  A pair that finds the
FIFO full is dropped.  The transmit side advances its read pointer once it has
read the last payload word of a frame, or when it drops the frame.

7.2 FIFO Clear Handshake
------------------------

Each side of the FIFO clears only its own pointer, and only while the other
side is stopped.  The two sides exchange a four-phase clear request and
acknowledge, each seen by the other side through a synchronizer of three
stages into core_clk and two into tx_clk (section 9.4).  A
side does not clear its pointer when its own reset asserts.  It raises its
request and holds its pointer until it sees the other side's request or
acknowledge, because the other side has stopped by then.  The rules, which
are the same for both sides, are listed below.

=================================================  =======================================================
Condition                                          Action
=================================================  =======================================================
own reset asserted                                 request raised and held, side stopped
request or acknowledge of the other side seen      side stopped, own pointer cleared (the transmit side
                                                   first reads the last payload word of its frame)
request of the other side seen, own pointer 0      acknowledge raised
acknowledge of the other side seen, own pointer    request falls
0 for one edge, own reset released
request of the other side gone                     acknowledge falls
own request and acknowledge low, no request or     side runs
acknowledge of the other side seen, own reset
released
=================================================  =======================================================

A side therefore runs again only after the other side's synchronized
acknowledge has fallen, and by then its own cleared pointer has passed the
other side's synchronizer.  Since neither pointer is cleared while the other
side runs, a synchronizer never sees a pointer jump.  While stopped, the core
side drops every arriving pair.

A core reset lets the transmit side finish the frame that it is sending.  The
transmit side stops starting frames when it sees the core side's request,
reads the last payload word of the current frame, and then clears its
pointers and raises its acknowledge.  The frame goes out whole with its
trailer, and frames that were committed but not started are discarded.  Only
the lane's own transmit reset cuts a frame at once, and it can leave a
partial frame, without its trailer, on the wire.

Clearing the other side's pointer asynchronously, as first designed, lets its
release fall out of step with that side's clock and show an entry that was
never committed (*sunlight-inj Design Review*, C2).

7.3 Transmit Start and Drop Rule
--------------------------------

The transmit side starts a frame at its natural start, the word after the
frame becomes visible, unless the previous frame is still being sent, in which
case it starts right after it.  A ten-word frame is 0.62 ps shorter than a
crossing, so a frame that queued behind another would keep the extra latency
for thousands of crossings.  The side therefore allows a wait of one word in
steady state and drops a frame whole at a wait of two, counting it.  For the
decision of a frame with the phase restart flag, and after a transmit reset
or a FIFO clear, the lane is in resync and drops every frame that would wait
at all, until one starts at its natural start.  A frame ahead of the flagged
one is decided in the state before.  The side decides on one frame per word,
so a frame that became visible at the same word as a frame that is dropped
has waited one word and is dropped too in resync.  A frame that cannot start
at its natural start is decided at the first word at which it can start, or
at which its wait reaches its state's drop limit (one word in resync, two in
steady state).  The frame
with the phase
restart flag is often dropped by that rule, so the lane keeps the flag and
sets header flag [2] on the next frame that it sends.  The header latency is
then set by the pipeline and the synchronizer phase, plus at most one word,
and repeats after every reset within one word.

The one-word wait in steady state is needed because tx_clk jitter moves a
frame's visibility across a word edge from one crossing to the next, and a
frame seen one word earlier than the last must wait for it.  Dropping such
frames, as first designed, would lose frames in steady state
(*sunlight-inj Design Review*, C1).  Frames are dropped regularly only when
tx_clk is below ten times the bunch clock.  The rule in terms of the wait is
given in *sunlight-inj Interface*, section 8.2.

7.4 Framing, CRC and Encoding
-----------------------------

A frame is ten 64-bit words: a header with a K28.5 comma, the BX number and
flags, eight payload words holding the first half and then the second half,
and a trailer with the CRC-32.  An idle word is a comma word that no header
can equal.  The framer selects one word per tx_clk edge from the FIFO entry.
The CRC stage updates the IEEE 802.3 CRC-32 by 64 bits per edge over the
header and payload and places the result in the trailer.  Eight 8b/10b
encoders work in a chain per word, each taking the running disparity left by
the byte before it.  The byte layout, CRC conventions and bit order are given
in *sunlight-inj Interface*, section 8.1.

7.5 Word Delay
--------------

The delay line holds 72-bit words (64 data bits and 8 K flags) ahead of the
encoder, so the running disparity stays continuous when the delay changes.
Placing the line after the encoder would skip a header on a decrease and
repeat a trailer encoded for the wrong disparity on an increase
(*sunlight-inj Design Review*, R4).  A new delay takes effect at an output
frame boundary.  An increase inserts idle words there, and a decrease skips
words and replaces every frame that the skip cuts with idle words, counting
it.  The outcome at each word position is given in *sunlight-inj Interface*,
section 9.  Word delay adds at most WORD_DELAY_DEPTH words and is outside the
header latency limit.

7.6 Clock Trees
---------------

Each clock pin of the lane drives a tree of its own, built by the tree
builder from fast buffers with a BUFx16f root and a skew limit of 40 ps.
tx_clk enters on the south edge and reaches its 1,599 registers through
five cells, 129.8 to 134.9 ps after the pin at SS on the routed lane of
release 2.1.  That tree stays as it is.  core_clk enters on M5 at
x = 24.20 um on the north edge and reaches 2,658 registers.  2,364 of them
lie behind the five clock gates of the FIFO entries and the first-half
register, and 294 are ungated.  The lane has no clock mux, since the muxes
stand at the top (section 2), and the gates sit right behind the root.

The core_clk tree of release 2.1 is listed below by level, routed, at SS,
from an ideal edge at the pin with the 5% derate (*Lane core clock tree of
release 2.1*, section 3).  Every register is four cells from the pin.

=====  =====================================  ========  ==========  ==========
Level  Cells                                  Fanout    Cell (ps)   Wire (ps)
=====  =====================================  ========  ==========  ==========
0      pin, 32.7 um trunk                     1                     2.2
1      root BUFx16f                           7         22.3        4.4
2      5 clock gates, 2 ungated buffers       1 to 3    19 to 26    2.8
3      15 branch buffers                      3 to 11   23 to 30    5.5
4      77 leaf buffers                        17 to 58  26 to 35    5.6
=====  =====================================  ========  ==========  ==========

The latest register, u_fifo.g_entry[3].stored[41], comes 116.9 ps after
the pin.  The lane's timing model gives 111.4 ps at SS, its
max_clock_tree_path at zero input slew without the derate, and 74.2 ps at
FF.  On the latest path the four cells take 102 ps and the wires 15 ps.
All registers lie within 7.6 ps of each other, so the insertion is set by
the depth and not by a long wire, a heavy fanout or a gate.

The target follows from the layouts of release 2.1 (section 16.2).  The
lane lead delays the top's ordinary registers in steps of one buffer, and
the two steps either side of the aims are a lead of 71 ps, with 316.5 ps
of insertion and 79.0 ps of skew flat at SS, and a lead of 85 ps, with
307.4 ps and 91.1 ps (73.3 ps of skew at FF).  A lane whose latest core_clk
register comes earlier lowers the skew and leaves the top's insertion as
it is.  At a lead of 71 ps the insertion aim stays missed by 1.5 ps
whatever the lane gains.  At a lead of 85 ps the skew aim needs the lanes'
latest register at least 26.1 ps earlier at SS and 8.3 ps earlier at FF,
flat with the derate, as the top sees it behind its own driver.  For a pin
whose load stays as it is, that is a latest register at most 86.5 ps after
the pin at SS in the lane's timing model, against 111.4 ps, or 90.8 ps
from an ideal edge with the derate, against 116.9 ps.  The gain counts
behind the top's driver, since the top pays for any load that the pin
gains.  A finer register delay at the top, from a smaller delay cell or a
sized last buffer, would let the lead sit between the steps, and the lane
would then need to gain about 16 ps at SS.  No sweep of the lead in finer
steps has been run.

The pin stands 5.6 um east of the registers' centroid at (18.6, 72.1) um
and 29.4 um north of it, and the root buffer stands at the centroid.  With
the root kept the trunk costs 2.2 ps, and a pin over the centroid would
save less than 0.5 ps.  Without the root the trunk carries the gates'
20 fF and costs 17.5 ps from an ideal edge (trial 1a of *Lane core clock
tree of release 2.1*, section 6), and a pin over the gates would save most
of that.  Such a pin lies inside the lane, so it
must be an area pin, and the trunk then runs in the top's M6.  The read
bus enters along the whole north edge, so no place on that edge is nearer
to the core side as a whole.

The core-side registers already fill the northern half of the lane, from
y = 45 to 100 um over the full width, at the lane's utilization.  The four
FIFO entries are interleaved bit by bit, since the framer's word select
takes each bit from all four, so every gate's tree spans the whole core
side.  A tighter core side could take about a third off the 15 ps of
wire, some 5 ps.

The depth is the lever.  At about 50 registers a leaf the tree needs 53
leaves, which a root and one level of about seven cells each would reach.
The gates stand in that level, but each gate's registers need 10 to 11
leaves spread over the whole core side, and the gates have a fanout of 2
to 3 with a branch level behind them.  Taking a level out saves 22 to
30 ps, but its fanout falls on the level above.  An ICGx8DC has 5.9 fF on
its clock pin, and an ICGx4 takes about 40 ps to drive 20 fF at SS.  The
candidates that follow from the per-level figures and the cells' tables
are listed below, with what each gives back of its saving.  The latest
register is given from an ideal edge with the derate.  The area pin over
the gates was measured in trial 1a's database with the pin moved to
(18.0, 73.0) um (*sunlight-inj Design Review*, finding H5).

=========================================  =====  ==================  ==========================================
Structure                                  Cells  Implied latest      Lost again to
=========================================  =====  ==================  ==========================================
as built                                   4      116.9 ps
pin over the registers' centroid           4      116.5 ps
core side kept tighter                     4      about 112 ps        placement of the tree's cells
root removed, pin drives the gates         3      about 106 ps        gates' 25 fF at the end of the trunk
root removed, gates beside the pin         3      about 98 ps         the top's buffer, 6 to 8 ps more
root removed, area pin over the gates      3      88.3 ps at the      the trunk in the top's M6, about 114.5 ps
                                                  tree stage          behind a BUFx12
gates split in two, no branch level        3      about 120 ps        root loaded with 62 fF of clock pins
gates copied to the leaves                 3      about 104 ps        branch level loaded with 48 gate pins
=========================================  =====  ==================  ==========================================

With the pin over the gates the latest register comes 104.6 ps after the
pin behind a BUFx12 and 100.6 ps behind a BUFx16f, 22.5 and 24.6 ps
earlier than the tree stage of release 2.1, and no other structure gains
15 ps.  The top's trunk to an area pin runs on M6, at 0.61 times the
resistance of M5, and still carries the gates' 20 fF.  That leaves roughly
114.5 ps behind a BUFx12, a gain of about 12.6 ps.  No trial with the
top's drop wire modelled has been run.

A core_clk tree that comes earlier against an unchanged tx_clk tree moves
the figures below, which each candidate must keep.

* Hold in shift mode from the core side to the transmit side.  The repair
  pads the paths from the FIFO entries to the framer's word select against
  scan_clk_tx, 80 ps late with 48 ps of hold uncertainty, and each
  picosecond by which the core side comes earlier at FF adds to the
  padding.  The same paths carry the core_clk/tx_clk crossing bound of
  891.1 ps, which had 58.3 ps of slack at the tree stage of release 2.1.
* The shift lag of 40 to 120 ps at SS and FF.  The top sets it at the
  pins, and a heavier pin slows the net that feeds both the pin and the
  AND gate of the transmit mux alike.  Inside the lane, the gap between
  the two trees moves by what the core_clk tree gains behind the driver
  that the shift constraints put on both pins.
* Hold buffers at FF, under 10% of the cell area (3.79% at the tree stage
  of release 2.1, 4.80% routed), and the flat hold at the lanes' scan
  outputs in shift mode at FF, which the release run of 44f2d05 missed by
  5.9 ps at lane 7, before the repair on routed wires covered the outputs
  that the lanes drive.
* The lane's utilization of 58% and the spare groups' reach of 45 um,
  which a tree change leaves alone and a placement change does not.

Three candidates were built at the tree stage on the placement of release
2.1 (*Lane core clock tree of release 2.1*, section 6).  Their figures at
SS are listed below, with the insertion from an ideal edge and behind a
BUFx12 of the top's lanes' branch.

=================================  ===============  ===============  ===========  ============
Tree stage                         Ideal edge (ps)  Behind BUFx12    Hold cells   Crossing
                                                    (ps)                          slack
=================================  ===============  ===============  ===========  ============
release 2.1                        115.1 to 120.5   121.7 to 127.1   3.79%        +58.3 ps
root removed (1a)                  93.0 to 110.3    105.2 to 120.7   7.74%        -0.04 ps
gates beside the pin (1b)          84.2 to 102.4    100.2 to 116.8   4.33%        +27.3 ps
gates split in two (1c)            107.2 to 126.8   113.8 to 133.4   4.48%        +47.6 ps
=================================  ===============  ===============  ===========  ============

1b comes nearest.  It is 18.1 ps earlier from an ideal edge, but its pin
load grows from 7.4 to 22.6 fF at the tree stage, so behind a BUFx12 it
gains at most 10.3 ps at SS and 8.1 ps at FF, against the 26.1 and 8.3 ps
that the skew aim needs at a lead of 85 ps.  1a leaves the crossing bound
at -0.04 ps and doubles the hold cells, and 1c comes later.  The area pin
over the gates would gain about 12.6 ps once the top's trunk is counted.
No candidate reaches the target behind the top's buffer, and release
2.1's tree stays.  The two aims stay open (section 16.3).

8. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and released
through a reset synchronizer (reset_sync) in its own clock, of three stages
in core_clk and two in tx_clk and pclk (section 9.4).  The
synchronized reset is used as a synchronous reset by every other register of
the domain, so that every other register is a plain, scannable flip-flop.
The top synchronizes core_rst_n and presetn and passes its synchronized core
reset to each lane's core_rst_n.  Each lane synchronizes its own tx_rst_n.  In
test mode every reset synchronizer is held released.

The table below gives the units that each reset clears.  The outcome at the
ports is given in *sunlight-inj Interface*, section 4.

==========  ===================================================================
Reset       Clears
==========  ===================================================================
core_rst_n  slot scheduler and counters, slips, load port, read and write buses,
            read-bus distribution, core copy of the configuration and its loaded
            flag, core status counters, core sides of all eight lanes, which
            request a FIFO clear
tx_rstN_n   lane N's transmit side: framer, start rule state, delay line, encoder
            running disparity, counters, transmit copy of the configuration and
            cfg_loaded, and a FIFO clear request to its core side
presetn     APB registers, pclk-side status copies and the pclk halves of the
            status handshakes, and marks every domain for a new configuration
            transfer
==========  ===================================================================

presetn does not cut a configuration transfer that is in flight (section 9.1).
The transfer completes with the written value when its destination is
running.  When the destination is in reset too, its copy takes its reset
value, and it can still take the written value if the request is up when the
destination leaves reset.  The reset values follow in every case
(*sunlight-inj Design Review*, R7).  After any reset the core and transmit
copies of the configuration again equal the APB registers, because a core or
transmit reset clears that domain's loaded flag, and the APB side sends the
domain's configuration again when it sees the flag low.  The domain does not
play until it is loaded.

The minimum length of every reset is 100 ns, which is 10 pclk, 40 tx_clk and
about 112 core_clk cycles.  The longest thing that a reset must clear on its
own is a held-word request left up from power-up (section 9.1).  In pclk this
takes two cycles of reset synchronizer, two of acknowledge synchronizer and
GUARD (four) cycles without an acknowledge, eight cycles or 80 ns, so that
the request is known to be low before the reset ends.  The same count in the
other domains is 46 core_clk cycles (41.0 ns), with three stages in each
synchronizer, and 20 tx_clk cycles (49.9 ns).
The other handshakes that a reset starts (FIFO clear, configuration resend,
status snapshot) complete on their own after release, so the reset need not
cover them.

9. Clock-Domain Crossings
=========================

9.1 Configuration and Status
----------------------------

The configuration is held in pclk and copied into each domain by a four-phase
handshake built from the hs_send and hs_receive wrappers.  The core bundle
holds the control bits, window start, BX preset and the eight offsets.  Each
lane's transmit bundle holds its word delay.  The pclk side starts a transfer
of a domain when its APB registers differ from the values last sent, when the
domain's loaded flag, synchronized into pclk, is 0, or once after presetn, and
no transfer of that domain is in flight.  The bundle is latched into the held
register when the request rises.  The destination copies the held bundle when
it sees the request, sets its loaded flag and raises its acknowledge.  The
core applies a new bundle at the next crossing boundary and a lane at its next
output frame boundary.

Status runs the other way.  Each source domain captures a snapshot of its
counters into a held register, raises its request and waits for the pclk
side's acknowledge, and then starts again.  APB reads return the pclk copies
with no wait states.

The source of every transfer (hs_send) follows the rules below, so that a
destination only ever takes a held word that was written:

* A reset of the source does not cut a transfer in flight.  The request stays
  up until the acknowledge comes.
* A request that has had no acknowledge for GUARD source cycles while the
  source is in reset is withdrawn, because the destination is then in reset
  too.
* A new transfer starts only after GUARD source cycles with neither request
  nor synchronized acknowledge, so no capture can be in flight when the held
  word changes.

GUARD covers the destination's synchronizer, its capture and the way back, in
cycles of the source clock.  Its values are listed below.

=============================  ==========  ===========================
Source                         Clock       GUARD
=============================  ==========  ===========================
configuration, core and lanes  pclk        4 cycles (40 ns)
core status                    core_clk    40 cycles (35.6 ns)
lane status                    tx_clk      16 cycles (39.9 ns)
=============================  ==========  ===========================

9.2 Crossing Table
------------------

The crossings are listed below with their schemes.  Every crossing has a
maximum delay no longer than the period of the faster of its two clocks, and
its hold check is removed.  A crossing that passes a lane boundary has its
bound split in half between the top's and the lane's constraints, so the flat
path stays within it.

==================================================  ===============  ==============  ==========
Crossing                                            From, to         Scheme          Max delay
==================================================  ===============  ==============  ==========
FIFO write pointer, Gray                            core_clk, tx     synchronizer    891 ps
FIFO read pointer, Gray                             tx, core_clk     synchronizer    891 ps
FIFO entries                                        core_clk, tx     qualified       891 ps
FIFO clear request and acknowledge                  both ways        synchronizer    891 ps
core configuration request, core acknowledge        pclk, core_clk   synchronizer    891 ps
core configuration held bundle                      pclk, core_clk   qualified       891 ps
core loaded flag                                    core_clk, pclk   synchronizer    891 ps
core status request, pclk acknowledge               both ways        synchronizer    891 ps
core status held snapshot                           core_clk, pclk   qualified       891 ps
cfg_req, cfg_ack, cfg_loaded                        pclk and tx      synchronizer    2495 ps
cfg_delay                                           pclk, tx         qualified       2495 ps
sts_req, sts_ack                                    tx and pclk      synchronizer    2495 ps
sts_data                                            tx, pclk         qualified       2495 ps
core_rst_n                                          async, core_clk  reset           891 ps
tx_rst_n                                            async, tx        reset           2495 ps
presetn                                             async, pclk      reset           10 ns
==================================================  ===============  ==============  ==========

Synchronizers are the sync_bit wrapper, plain flip-flops with no reset named
stage1_q, stage2_q and, where the wrapper's STAGES parameter is 3, stage3_q,
so that in the RTL each stage feeds only the next.  Every synchronizer into
core_clk has three stages and every one into tx_clk or pclk has two, which
section 9.4 derives.  In the netlist each stage but the last also drives the
scan input of the next stage, since the layout chains the stages of a
synchronizer in order.  A qualified word is sampled only while its
synchronized request or pointer says that it is stable.  The ttc inputs are
synchronous to core_clk, with 490 ps of input delay, and are not crossings.

9.3 Synchronizer Placement
--------------------------

The resolution time of a synchronizer is the sum of the setup slacks at SS
of the paths from each stage to the next, and every picosecond of wire and
buffering between the stages is taken from it.  The stages of a synchronizer
are therefore placed within 10 um of each other, Manhattan between the
centres of consecutive stages, and the path between two stages holds at most
the one inverter that synthesis puts there, since the scan flop has only an
inverted output.  In core_clk that path takes at most 30 ps at SS with its
derate, and in tx_clk and pclk at most 500 ps.

The layout keeps the rule by construction.  After global placement it finds
every synchronizer by its stage names, places the stages side by side in a
row beside the last stage, which stands by the logic that it feeds, and
holds the nets and the inverter between stages from every repair.  The
scan stitch treats a synchronizer as one flop and chains its stages in
order, so that the scan input of each stage is the previous stage's own
output, and no chain ends on a stage that feeds another.  Once legalized,
the stages are locked through the clock tree, routing and the repair on
routed wires.  The layouts of release 1.1 broke the rule in the lane's
read-pointer synchronizer (stages up to 33.3 um apart) and in the top's
loaded flags of lanes 4 to 7 (up to 230.1 um), which placement had spread
across the channels between the lanes.

9.4 Mean Time Between Failures
-------------------------------

The synchronizers of one injector together must fail less than once in
4,000 years at SS and 100 C, so that the four injectors of a chip together
fail less than once in 1,000 years.  Each copy of a synchronizer is counted,
so a lane synchronizer counts eight times.  The failure rate of one copy is

::

    1 / MTBF = T0 * f_clock * f_data * exp(-t_r / tau)

where f_clock is the frequency of the destination clock, f_data the rate of
changes at the synchronizer's input, and t_r the resolution time left on
the routed design.  t_r is the sum of the setup slacks at SS, with the derate
and the clock uncertainty, of the paths from each stage to the next, from
stage1_q to the last stage.  The rates of all copies are added per
destination clock and for the whole injector.

The resolution time constant tau and the aperture T0 were obtained by a
circuit simulation of the kit's SDFHx1_ASAP7_75t_R, the flop of the lane's
read-pointer synchronizer, with the kit's BSIM-CMG model cards at SS,
0.63 V and 100 C (make mtbf-deck).  The data input moves ahead of the
clock edge by an offset, with 10 ps slews and a 1 fF load.  The offset at
which the flop just captures is found by bisection, and the clock to Q is
then simulated at offsets 1e-13 s to 3.2e-16 s past it.  tau is the slope
of clock to Q against the logarithm of that offset, and T0 is twice the
offset at which the fitted line reaches the flop's clock to Q at an
offset of 100 ps, since both sides of the capture point count.  The
simulator decides the capture reproducibly only to about 3e-17 s, which
sets the smallest offset.  The larger figure of the two data edges is used
for every synchronizer, as listed below.

=============  ==========  ===========  ===================  ==========
Data edge      tau         T0           Capture offset       Clock to Q
=============  ==========  ===========  ===================  ==========
rising         22.0 ps     6.2 ps       27.5 ps              83.1 ps
falling        20.4 ps     4.6 ps       7.1 ps               80.1 ps
used           22.0 ps     6.2 ps
=============  ==========  ===========  ===================  ==========

The cell netlist of the kit is written for a simulator that takes M devices
with a width.  The characterisation reads it in place and passes the flop's
subcircuits to the simulator as N devices without the width parameter,
which the simulator's BSIM-CMG model needs, so no copy of the kit's files
is written.  Only SDFHx1 was simulated.  The other
synchronizer flops of the netlists (SDFHx2, SDFHx4, the LVT variants and
the reset synchronizers' DFFASRHQNx1, whose release is a recovery event)
take the same figures.

The change rates at the synchronizer inputs are upper bounds from the
design and are listed below.  A Gray pointer steps once per committed frame,
at most one frame per crossing (40.079 MHz), and bit 0 changes at half of
the steps and bits 1 and 2 at a quarter each.  A reset is released at most
once per 100 ns, its minimum length (section 8).  A handshake signal changes
twice per transfer, and a transfer takes at least GUARD plus two
synchronizer delays of its source clock (section 9.1), taken as two cycles
each way.  The status transfers run without pause, so their rates are
reached in operation.

===========================================  ===============  ============  =====================================
Synchronizer input                           Destination      Rate          Basis
===========================================  ===============  ============  =====================================
FIFO read pointer bit 0, each lane           core_clk         20.04 MHz     half of 40.079 MHz
FIFO read pointer bits 1 and 2, each lane    core_clk         10.02 MHz     a quarter of 40.079 MHz
FIFO write pointer bit 0, each lane          tx_clk           20.04 MHz     half of 40.079 MHz
FIFO write pointer bits 1 and 2, each lane   tx_clk           10.02 MHz     a quarter of 40.079 MHz
FIFO clear request and acknowledge           core_clk, tx     20 MHz        two changes per reset
configuration request                        core_clk, tx     25 MHz        two changes per 8 pclk cycles
configuration acknowledge                    pclk             25 MHz        two changes per 8 pclk cycles
core status request and acknowledge          pclk, core_clk   51.0 MHz      two changes per 44 core_clk cycles
lane status request and acknowledge          pclk, tx         40.08 MHz     two changes per 20 tx_clk cycles
core and lane loaded flags                   pclk             20 MHz        two changes per reset
core_rst_n, tx_rst_n, presetn release        own clock        10 MHz        one release per 100 ns
===========================================  ===============  ============  =====================================

The stage count of each destination clock follows from these figures.  The
time needed is the resolution time that every synchronizer of that clock
would need if that clock alone used the injector's whole budget.  A
two-stage synchronizer leaves one period less the clock to Q, the delay
between the stages, the setup time and the uncertainty.  In core_clk that is
at most about 720 ps against the 904 ps needed, so every synchronizer into
core_clk has three stages.  tx_clk and pclk keep two.

==========  ============  ===========  ==============  ======  ======================================
Clock       Inputs, one   Time needed  Two stages      Stages  MTBF, one injector
            injector                   leave
==========  ============  ===========  ==============  ======  ======================================
core_clk    726.6 MHz     904 ps       642 to 721 ps   3       0.095 years with two stages (release
                                                               1.2), 1.2e14 years with three
tx_clk      1241.3 MHz    893 ps       2233 to 2285    2       2.1e30 years (release 1.2)
                                       ps
pclk        786.7 MHz     852 ps       9217 to 9564    2       1.0e170 years (release 1.2)
                                       ps
==========  ============  ===========  ==============  ======  ======================================

The two-stage figures are those of make sync-stages on the release 1.2
layouts.  On the routed layouts of revision 3 the core_clk synchronizers
leave 1,433 to 1,452 ps of resolution time, and the synchronizers of one
injector together fail once in 1.2e14 years, those of the chip's four in
3.0e13 years.  make sync-stages fails when the injector's figure is below
4,000 years or the chip's below 1,000 years.

10. Main Sizes and Margins
==========================

10.1 Header Latency
-------------------

The header latency is counted from the access edge of a link's first-half
read slot to the header word at the PHY port, at zero word delay.  Its budget
follows the stages of sections 4.2 and 4.3 and is listed below, with the
synchronizer at its worst phase and the one-word wait that the start rule
allows in steady state.

====================================================  ==========  ===========
Step                                                  Edges       Time
====================================================  ==========  ===========
first-half access to frame commit (edges s to s+6)    6 core      5.35 ns
write-pointer synchronizer, worst phase               2 or 3 tx   7.49 ns
word select, CRC stage and phy_data register          3 tx        7.49 ns
wait allowed in steady state                          1 tx        2.50 ns
total                                                             22.8 ns
====================================================  ==========  ===========

The synchronizer shows the new pointer one to two tx_clk periods after the
commit, and three periods are budgeted, which also covers a first stage that
misses the change.  The limit is 30 ns, so 7.2 ns are left, which allows two
more transmit stages if timing needs them.  A unit-level simulation of the
lane gave 15.3 to 17.8 ns over the synchronizer phases and 20.0 ns with a
one-word wait.  These figures are estimates until the testbench measures the
header latency, which is to be measured.

10.2 Memory Loop Stage Budgets
------------------------------

The stages of the memory loop at SS are listed below.  They use the period of
891.1 ps, the setup uncertainty of 26.7 ps and the SRAM figures of section 6,
which rest on the typical-only view and are estimates.  The offsets are the
planned ones at SS.

=============================================  ==========  ===========  ==========  ========================  ===========
Stage                                          Launch      Capture      Window      Fixed costs               Left
=============================================  ==========  ===========  ==========  ========================  ===========
SRAM to 256-bit read register                  -30 ps      891.1 ps     921.1 ps    240 + 26.7 ps             654.4 ps
SRAM to loop register (read stage)             -30 ps      876.1 ps     906.1 ps    240 + 26.7 ps             639.4 ps
loop register to SRAM address (subtract, mux)  -15 ps      861.1 ps     876.1 ps    55 + 26.7 ps              794.4 ps
address and write registers to SRAM            0 ps        861.1 ps     861.1 ps    55 + 26.7 ps              779.4 ps
=============================================  ==========  ===========  ==========  ========================  ===========

The read stage to the full read register gains the 30 ps of the early SRAM
clock, and the stage to the loop register gains 15 ps of it.  The stage from
the loop register to the address pins gets 891.1 - 30 + 15 = 876.1 ps, less
uncertainty and SRAM setup, for the loop register's clock to Q, the
subtraction, the address mux and the wire.  At FF the SRAM clock is 18 ps
early, so a path from an ordinary register to an SRAM input needs
55 + 8 - 18 = 45 ps of delay to meet hold, and a path from a loop register,
clocked 9 ps after the SRAMs, needs 54 ps.  The achieved slacks of each stage
are to be measured.

10.3 Outline
------------

The sizes of the outline are derived below.  They are recomputed from the
measured areas at RTL freeze.

==============  ==================  ==========================================================
Item            Size                Derivation
==============  ==================  ==========================================================
SRAM macro      33.25 x 84 um       fakeram7_256x256 of the kit
SRAM array      about 340 x 175 um  eight macros (266 um), four 12 um pin channels and gaps
                                    between pairs, two rows of 84 um and a 7 um channel
lane            about 42 x 127 um   22,000 cells at about 0.141 um2 each is 3,090 um2 of cells,
                                    which is 5,330 um2 at 58%
core            about 413 x 344 um  width of eight lanes and seven 10 um channels (406 um) with
                                    margins, height of lanes, middle band, SRAM array and a
                                    12 um north band (127 + 30 + 175 + 12 um)
aspect ratio    1.20                413 / 344
==============  ==================  ==========================================================

The lane row above is derived from the original estimate of 22,000 cells.
At the corrected size (section 4.1) the first placement of the lane at
WORD_DELAY_DEPTH 16 held 2,183 um2 of cells and taps, so the lane and the
outline were sized again at RTL freeze, as listed below.

==============  =====================  =======================================================
Item            Size                   Derivation
==============  =====================  =======================================================
lane            39.04 x 101.52 um      703 sites wide, so that eight lanes and seven 10 um
                                       channels fit the core; 2,183 um2 / 0.58 / 37.96 um gives
                                       368 rows of 0.27 um, plus 1.08 um above and below
core            389.12 x 324.54 um     eight lanes and seven 10.01 um channels set the width;
                                       the height holds lanes, the middle band, the SRAM array
                                       and the north band at the 1.2 aspect
die             393.44 x 328.86 um     core with its margins
==============  =====================  =======================================================

Inside that core the SRAM array is 338 x 188 um: two rows of 84 um with a
20 um channel between them, 10 um below the north edge, which leaves a middle
band of 25 um above the lanes.  The channel was 16 um until the first routed
top with the clock tree of section 2, where the gather's wires overflowed its
horizontal tracks at the mouths of the pin channels.

10.4 Utilization
----------------

Top utilization counts the top's standard cells and the eight lane footprints
over the core area left free by the 16 SRAMs, and the target is 46%.  In the
outline above the SRAMs leave 81,598 um2 free.  The eight lane footprints
(31,708 um2) and the top's placed cells fill 45.9% of it, and the top's own
cells alone fill 7.1%, which is reported beside the target because the row
of lanes and the memory array fix the outline (placement run i of the top's
second placement record).  The lane's own utilization is 58.3% on its placed
database (second lane placement record).

11. Scan
========

The scan chains are stitched by location after a first global placement, each
in one clock domain.  A lane has four chains, two on core_clk and two on
tx_clk, on its ports scan_in[3:0] and scan_out[3:0].  The top has four chains
of its own, so the injector has 36.  Chains 0 to 3 are the top's, and lane N
holds chains 4+4N to 4+4N+3.  SRAM chip enables are held off in shift mode.
scan_out is tied to 0 in the RTL and connected by stitching.

Shift mode is entered and left with every reset asserted and every clock
input stopped low while test_mode changes, because the clock muxes have no
glitch protection.  scan_en changes only while test_mode is 1.  After
test_mode falls, the functional clocks run for at least RESET_MIN before the
resets are released.  The playback window is not kept across shift mode: a
chip-enable register left at 1 by the last shift clears only at the first
core_clk edge after exit, at which the SRAM, clocked early, writes one word.
The window must therefore be loaded again after shift mode.

12. Targets and How They Are Measured
=====================================

The sign-off command judges timing, port budgets, clock slew, crossings,
equivalence, layout, power and static IR drop.  The targets that it does not
measure are measured by the project's own scripts on the routed database, or
by the testbench, as listed below.

=========================================  ===============  ===========================================  ==============
Target                                     Limit            Measured over                                Result
=========================================  ===============  ===========================================  ==============
core_clk insertion delay, top registers    350 ps           from the core_clk port, flat, SS             to be measured
core_clk insertion delay, lane registers   600 ps           from the core_clk port, flat, SS             to be measured
tx_clk insertion delay                     350 ps           each tx_clkN port to lane N's registers, SS  to be measured
tx_clk skew                                80 ps            lane N's registers, SS and FF                to be measured
core_clk skew                              100 ps           every core_clk register of both levels       to be measured
                                                            outside the scheduled groups, flat, SS, FF
core_clk insertion aim of release 2.1      315 ps           as the insertion limit (section 16.3)        to be measured
core_clk skew aim of release 2.1           65 ps            as the skew limit (section 16.3)             to be measured
shift lag, tx_clk pin after core_clk pin   40 to 120 ps     each lane's two clock pins in shift mode,    to be measured
                                                            flat, SS and FF
scheduled offsets                          20 ps of plan,   each member against its group's plan,        to be measured
                                           +/-150 ps        SS and FF
SLVT share                                 35% of cells     each level and the whole design              to be measured
hold buffers                               under 10% of     each level                                   to be measured
                                           cell area
lane utilization                           58%              placed lane                                  to be measured
top utilization                            46%              top cells and lane footprints over the       to be measured
                                                            area free of SRAMs (section 10.4)
top own-cell utilization                   reported         top cells over the area free of SRAMs        to be measured
channels between lanes                     12 um            placed top                                   to be measured
spare share                                0.8 to 2.0%      spare over standard-cell area, each level    to be measured
spare reach                                45 um lane,      farthest register from its nearest group,    to be measured
                                           150 um top       each level, routed layout
header latency                             30 ns            testbench figure, word delay 0               to be measured
header latency spread                      2.495 ns         testbench figures over all runs              to be measured
payload per lane and crossing              512 bits         testbench figure, workload run               to be measured
=========================================  ===============  ===========================================  ==============

The project's own scripts also run a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, and flat timing across the two levels.  A netlist run enters
shift mode in mid-playback by the sequence of section 11, shifts every
chain, leaves shift mode, and checks the reset values, the ports in reset
and every PHY word after the window is reloaded.  The top's timing models
are checked to time every scan port in shift mode on their own and to keep
the functional arcs of a model of the functional mode alone.

13. Test Plan
=============

13.1 Testbench Runs
-------------------

The self-checking top-level testbench is written from this specification and
a reference model.  Its runs are listed below with the review cases that each
covers (*sunlight-inj Design Review*).  Every run decodes the eight PHY ports
with the testbench's own 8b/10b decoder and checks the CRC, the header and the
payload of every frame against the frames that were loaded.  All runs together
stay within 40 seconds.

======================  ===========================================================================  ==========
Run                     Stimulus and checks                                                          Covers
======================  ===========================================================================  ==========
+test=workload          All lanes play a loaded window at nominal clocks.  Measures payload bits     C1
                        per crossing and header latency, and gives the activity for power.
+test=reset_core        core_rst_n alone in mid-traffic with a non-default configuration, and a      R2, R3, C2,
                        load beat, a ttc pulse and an APB access in the first cycle after it ends.   S1, S3
                        Checks idle words, no repeated BX, and rows read against APB read-back.
                        Checks the core_clk synchronizer latencies at the edge where each outcome
                        changes: playback start against a crossing boundary, the first ttc pulse
                        counted after the reset, the core loaded flag and the second status
                        snapshot.  Then SYNC_COUNT saturation with playback off (section 14.4),
                        and core_rst_n at each core_clk cycle of a status transfer.
+test=reset_tx          Each tx_rstN_n alone in mid-traffic, asserted in each tx_clk cycle of a      R2, R3, C2,
                        frame transfer.  Checks idle words, no spliced or repeated frame, the        S3
                        restored word delay and that the other lanes are unaffected.  Checks the
                        first frame sent after a release against the FIFO clear handshake.
+test=reset_apb         presetn alone in mid-traffic and an APB access in the first cycle after      R3, R7
                        it ends.  Checks apb_pready, the reset values in use and ld_ready.
+test=reset_min         Every reset at 100 ns, alone and together, from a random start state and      R2, C2
                        in each cycle of a FIFO, configuration and status transfer.
+test=bx_reset_slots    ttc_bx_reset at each of the 28 slots in mid-traffic with loads.  Checks      R1, M1
                        latency against 30 ns and against its value before the reset.  With
                        tag_check_en set, a BX reset three edges before a mismatching first half
                        checks that the frame after the restart is read from the corrected row.
+test=tx_slow           tx_clk 0.1% below ten times the bunch clock.  Checks latency and the drop    R1
                        count.
+test=jitter            tx_clk at exactly ten times the bunch clock with random jitter of up to      C1
                        20 ps.  Checks that no frame is dropped in steady state.
+test=delay_change      Word delay changed up and down at every word position of a frame.  Checks    R4
                        commas, disparity, CRC and the replaced count.
+test=orbit             BX_PRESET 10 with BX reset and marker together over three orbits, then one   R5, C4, M2
                        real slip and correct markers after it, and a BX reset one to five edges
                        before a marker at the old phase.  Checks that no further slip is counted
                        and BX 10 at every marker.
+test=reload            Rows reloaded in play with random ld_valid gaps and lone halves, and a BX    R6, C3,
                        reset or slip at each slot around the two writes of a waiting pair.          M3 to M5
                        Checks that every frame is one whole recorded frame, or the specified mix
                        for a lone half, and each write against LOAD_LATENCY.
+test=apb_cut           presetn asserted in each pclk cycle and each destination cycle of a          R7
                        configuration transfer, with the destination running and in reset.
                        Checks that each copy holds a written value or its reset value.
======================  ===========================================================================  ==========

reset_core also cuts a pair written through the load port.  A core_rst_n of
100 ns follows each core_clk edge from the pair's second beat to its second
write, at each of the seven positions of the first write slot in its group,
and the row must then be sent whole old or whole new (section 5.5).  The row
check takes a load accepted near a core reset as applied whole or lost whole,
so that both halves of every frame come from one state of the row.  ``make
sim-pair-cut-negative`` builds the bench on two bad write buses, one that cuts
the pair and one that never clears its chip enables in reset, and passes only
if reset_core fails on each.

A second bench, ``offset_apply_tb`` in ``tests/offset_apply``, drives the
same ports in one run, +test=offset_apply.  Every link plays, and a BX reset
at slot 0 of the phase that the first one set ends every crossing, so that
each crossing boundary is a restart that changes no phase and each new core
copy is applied at a restart.  Nineteen writes of OFFSET_L and WINDOW_START,
each started at its own slot of a crossing, change the copy.  Every frame of
every lane must carry BX_PRESET and the phase restart flag and hold both
halves of one row of its own link, the row of a copy in use.  Every link of a
crossing must play the same copy, no crossing an older copy than the one
before it, and every lane one frame per crossing, which TX_SENT, TX_DROP,
SLIP_L and SYNC_COUNT must agree with.  The sign-off command counts this
bench in its mutant and coverage checks, though not at a release, and ``make
sim`` runs it.  ``make sim-offset-apply-negative`` builds it on a copy of the
RTL whose first read after a restart takes link 0's new offset shifted right
by one bit, and passes only if the run fails.

The runs that keep tx_clk nominal and every lane at word delay 0 print the
header latency figure, and the workload run prints the payload figure, as
given in *sunlight-inj Interface*, section 8.3.  R8 is covered by the run
record of the first lane synthesis at depths 10 and 16 and by the placement
check of lane utilization.  R9 is covered by the sign-off hold check in shift
mode at FF on the stitched top.

13.2 Protocol Models
--------------------

The ordering rules of the slot scheduler are model-checked with two Murphi
models at the smallest size at which requests collide: one group of seven
slots, two links, two rows and a BX modulus of 2.  The messages model follows
each access as a message to the receiver that must accept it and checks
ownership, data, order, deadlock and the load wait.  The pipeline model steps
the scheduler one core_clk edge at a time, with its stage registers, and
checks the redirect, the pair guard, the orbit check and the slip used by
every first half.  The models leave out links 2 to 7, slot groups 1 to 3,
rows outside the window, configuration changes, the core reset, the transmit
side and the status counters.  The FIFO clear handshake is not modelled, and
the reset runs of the testbench cover it.  The models are run by ``make
model`` outside CI.

The findings are listed below with the rule that each settles.  Each
counterexample is a case of the testbench run named in section 13.1.

=======  =====================================================================  ==========
Finding  Rule                                                                   Section
=======  =====================================================================  ==========
M1       The new slip is forwarded into the first-half address registers.       5.3
         Without the forward the rules were at fault, and a restart could
         realign a frame twice.
M2       The orbit check counts restarts already sampled but not yet in         5.4
         effect.
M3       The pair decision is made two edges before its first write, which      5.5
         the four-edge notice of a restart just covers.
M4       The pair guard is necessary.                                           5.5
M5       A load job entering an empty port is written within 7 edges.           5.5
=======  =====================================================================  ==========

With the forward, neither model finds an error, and each check is shown to
fail on a variant of the rules: without the forward, without the pair guard,
with a load wait of 6 edges, with the pair decided 3 edges ahead and with an orbit
check that ignores pending restarts.  The state counts and run times are given
in *sunlight-inj Slot Scheduler Murphi Models*, section 2, and the full list
of what the models leave out in its section 3.

14. Revision 2
==============

Revision 2 is release 1.2, made at commit cb4269b in the metal layers alone
on the routed top of release 1.1.  Its function is part of the RTL from
revision 3 on (section 15), and its patches, sign-off configuration and
layout script stay at that commit, which still builds it.  This section
records how it was made.

14.1 Change
-----------

Revision 2 changes the two fields of SYNC_COUNT so that they saturate.  In
release 1.1 the slip count in bits 15:0 and the BX reset count in bits 31:16
count up and wrap at 2^16.  A monitor that reads SYNC_COUNT once per fill
cannot tell a wrap from a quiet link, so from revision 2 each field stops at
0xFFFF and holds there until core_rst_n.  LOAD_COUNT, TX_SENT_L and TX_DROP_L
keep wrapping, and the lanes are not changed.  The ID register reads
0x534E4A32 in revision 2, against 0x534E4A31 in release 1.1, so that software
can tell the two apart.  Ports, clocks, modes, constraints, the lane and its
views are those of release 1.1.

14.2 How It Is Made
-------------------

The change was made in the metal layers alone, on the routed release 1.1
top, as a block going to tape-out would take it.  The RTL, testbench,
constraints and layout scripts of release 1.1 stayed as they were, so that
make still rebuilt its databases.  The RTL and testbench changes were
patches, which make applied to a copy of the sources.  The layout change was
a script on the routed database of release 1.1.  It
finds the registers, the nets and the nearest free spare cells by query and
by simulating the logic cones of the netlist, rewires spares, and routes
only the nets that it touched.  No cell is added, removed, moved or resized.
A hold or slew fix on a new net uses a spare buffer.  Revision 2 has its own
sign-off configuration with the limits of the top, a frozen table that holds
every base layer, the placement, the clock tree, the ports, the pins and the
outline to release 1.1, and goals of no added, removed, moved or resized
cell.  The script's spare queries and rewiring steps, and the floorplan and
cell checks' reading of a list of spares in use, stay in the flow for the
next metal-only change.

14.3 Gate-Level Plan
--------------------

Each counter bit holds only an inverted output, and synthesis built each
counter as an incrementer whose enable is the registered event (bx_reset_q
or slip_event_q).  Bits 0 to 8 take their toggles from an and-chain that
starts at the event, and bits 9 to 15 from an or-ripple of the inverted
outputs and a hold term of the inverted event and the run signal.  The
hold term is shared with the restart and slip logic, which must keep the
unsaturated event.

Saturation needs a held enable, the event while the count is below 0xFFFF,
at the head of the and-chain and, through an and with the run signal, in
place of the hold term.  The head of the chain leaves about 340 ps of
logic to the data pins of bits 0 to 8, so the held enable must settle about
450 ps after the clock edge at SS.  The incrementer's own carry into bit 15
settles 550 ps after the edge, which was the first plan and missed setup by
190 to 400 ps.  The held enable is therefore made as listed below, from the
longest prefix of the or-ripple that is no deeper than a tree of the same
bits (bits 0 to 8, four cells deep) and a tree over bits 9 to 15.  P is the
prefix, high unless bits 0 to 8 are all ones, and QN is a bit's inverted
output.

==========  ==================================  ====================================================
Net         Function                            Spare
==========  ==================================  ====================================================
A, B, C     q9 & q10, q11 & q12, q13 & q14      NOR2 of the inverted outputs, or an AOI or OAI that
                                                serves as one
D           !(A & B)                            NAND2, or an OAI21 with joined pins
F           !D & q15                            NOR2 of D and QN15
X           !(F & C), low when bits 9 to 15     NAND2
            are all ones
held        event & (P | X)                     AO22 of (P, event) and (X, event)
held_n      !held                               INV
held_n_and  held_n & run                        AO22 with its second pair left tied low
==========  ==================================  ====================================================

The prefix and the tree both settle about 650 ps after the edge at SS, and
the AO22 joins them last.  Which gate inputs move to the held enable is
found by simulating the counter's cone: every input that reads the event,
its inverse or the hold term is moved at first, and each is then put back
in turn, the one with the most of the counter's logic behind it first,
wherever the next state still saturates.  This keeps the shared hold term
and the event broadcast of the BX counter on the original nets, so the
restart and slip logic are unchanged.  The BX counter moves the head of its
chain and nine hold-term inputs, the slip counter the head of its chain and
the input of its hold term.

The ID changes in bits 0 (1 to 0) and 1 (0 to 1) of word 0.  The read data
registers apb_prdata[0] and [1] take their next value from a read
multiplexer in which word 0 has no net of its own, but the decodes of
word[9:2] not zero and word[1:0] not zero both exist.  Bit 1 takes the word
0 decode anded with bit 0's old next value, which is the read strobe
wherever word 0 is read.  The read strobe itself runs from apb_psel through
two cells only and would miss hold in shift mode at FF by 60 to 90 ps,
where the ports are timed against scan_clk.

==========  ==================================  ====================================================
Net         Function                            Spare
==========  ==================================  ====================================================
word0       !(high | low), word 0 decoded       NOR2 of the two decodes
bit1        old bit 1 | (word0 & old bit 0)     AO22 (word0, old bit 0, old bit 1, old bit 1)
bit0_n      !((high | low) & old bit 0)         OAI21 (high, low, old bit 0)
bit0        old bit 0 & !word0                  INV
==========  ==================================  ====================================================

The spares are the nearest free cells of each kind: the read-bus group
above the slot scheduler for every gate of both counters on their critical
paths, the next read-bus group to the west for the BX counter's and, and
the group of the timing inputs on the west strip for the read data.  An
AOI or OAI that serves as a NOR2 or NAND2 has joined pins, or an input held
high by a free INV of its group whose input stays on the tie net.  The
group's TIEHI is not used for this, because it has no input and so stands
in the release 1.1 netlist as a cell with no connection.  The script lists
every spare it used with its group and its distance from the farthest
register it serves, and the nets it routed again.  It touches 50 nets: 22
new nets (21 gate outputs and the high net), 25 existing nets that gain or
lose a pin (the inverted outputs of bits 9 to 15 of both counters, both
prefixes, the three event nets, the shared hold term, the run signal, both
decodes and both old next values of the read data), and the tie net of each
of the three groups used.
The router may rip up a few neighbouring nets to clear its own violations,
and the sign-off configuration of revision 2 bounds the count of rerouted
nets to allow for them.

The counters' paths and the read data's hold are timed at sign-off in both
modes at SS and FF, with the rest of the layout.  Release 1.1's figures and
those of revision 2 are compared in the run record of release 1.2.

14.4 Tests
----------

The testbench patch changed the expected ID, so every run that read ID
checked the new value, and added the run +test=saturate.  It reads ID in the
first pclk cycle after presetn, drives BX resets on every second core_clk
edge and an orbit marker at a wrong phase on each edge between, 66,335 and
65,935 events in all, and checks through APB that each field counts
exactly to 0xFFFF, holds there through further events and later status
snapshots while the other field goes on, reads 0xFFFFFFFF during a
core_rst_n of RESET_MIN and 0 after it, and counts again from there.  It
takes 123 us of simulated time, about 3 s in two-state simulation, and it
fails on the release 1.1 RTL at the ID and at the wrap.

At release 1.2 the run was an extra bench of revision 2's sign-off
configuration, so it ran on the patched RTL and counted for coverage and
mutants, but not on the netlists and not with the release bars.  From
revision 3 on, the same sequence and checks are the last step of
+test=reset_core (section 13.1), so they also run on the netlists.  At
release 1.2 the netlist was held to the patched RTL by equivalence, and
the sign-off mutant draw put no mutant on the changed lines.  Ten mutants
of those lines made by hand in a copy, outside the repository's checks,
were each caught by +test=saturate, and seven of them passed every other
run.

15. Revision 3
==============

15.1 Change
-----------

Revision 3 gives every synchronizer into core_clk a third stage, so that
the synchronizers of an injector meet the MTBF target of section 9.4.
These are the lane FIFO's read-pointer synchronizer and the core side of
its clear handshake, the core side of the configuration and status
transfers, and the core reset synchronizer.  The synchronizers into tx_clk
and pclk keep two stages.  Revision 2's saturating SYNC_COUNT fields are
part of the RTL, and ID reads 0x534E4A33.  Ports, clocks, modes, GUARD
values, the outline and every target are those of release 1.2.  The
figures that the third stage moves by one core_clk cycle, and the IDs of
all three revisions, are listed in *sunlight-inj Interface*, section 10.1.
The RTL was frozen again at commit 7e72c5f, and no later layout change
called for an RTL change.

15.2 Layout
-----------

Both levels are laid out again from the RTL with the floorplan of release
1.1.  The flow keeps the stages of every synchronizer together as section
9.3 describes.  The lane has one more spare group, on the status and
configuration transfers by their pins, because the farthest register from
the other groups stood 42.3 um away against the 45 um limit.  The clock
trees run on M6 and M7 in place of M5 to M7, and the lanes' branch is built
from the two strongest buffers only.  The repair on routed wires mends hold
to a margin of 3 ps on the flow's extraction.

15.3 Tests
----------

The testbench checks the new ID in every run that reads it and, in
+test=reset_core and +test=reset_tx, the figures that only three stages
give, at the edge where each outcome changes (section 13.1).  A copy of
the RTL with any one of the core reset synchronizer, the core side of the
configuration or status transfers, or the lane's clear-request synchronizer
back at two stages fails one of those runs.  The lane's clear-acknowledge
and read-pointer synchronizers cannot be told apart at the ports.  For all
six, the crossing entries of the sign-off configurations require three
stages, and make sync-stages counts the stages and their resolution time on
the routed design.

16. Release 2.1: Clock Entry
============================

16.1 Derivation
---------------

Release 2.1 moves the core_clk port to where its tree is shortest and
changes neither the RTL nor the testbench.  Releases 1.0 to 2.0 take
core_clk in on the west edge, level with the channel between the SRAM
rows.  The lanes' branch then runs about 490 um to lane 7, and the lanes'
registers, about 115 ps inside each lane, end near 405 ps at SS.  The top's
ordinary registers are delayed until they are within the lane lead of the
lanes, which leaves 331.5 ps of insertion against 350 ps and 92.6 ps of
skew against 100 ps, flat at SS on the routed layout of release 2.0.

Each candidate entry is measured by its Manhattan distance on the release
2.0 floorplan to the farthest lane core_clk pin, to the farthest ordinary
top register, to the farthest SRAM clock pin and to the farthest loop
register.  The delays implied by those distances, listed below, use the
speeds of the routed release 2.0 tree at SS.  Both start with 75 ps of port
buffer and clock mux.  The lanes' branch, with few sinks and strong
buffers, then adds 0.437 ps/um (about 290 ps to lane 7).  The register
tree, with its gates and its balancing, adds 0.613 ps/um (331.5 ps at the
latest register).  The SRAM and loop branches are priced like the lanes'
branch.  The lanes' registers come 115 ps after their pins.

===========================  ===============  ======  ======  ======  ======  ========  =========  =========  ========
Entry                        Position (um)    Lanes   Regs    SRAMs   Loop    Regs      Lane pins  Lane regs  SRAMs
                                              (um)    (um)    (um)    (um)    (ps)      (ps)       (ps)       (ps)
===========================  ===============  ======  ======  ======  ======  ========  =========  =========  ========
west edge, row channel       0, 222.7         492.2   418.6   426.2   302.5   331.6     290.1      405.1      261.3
(releases 1.0 to 2.0)
north edge, array centre     196.7, 328.9     401.6   389.5   335.7   212.0   313.7     250.5      365.5      221.7
north edge, x = 150 um       150.0, 328.9     448.4   374.8   382.4   258.7   304.7     270.9      385.9      242.1
south edge, lanes 3 and 4    196.7, 0         280.0   447.6   452.2   130.5   349.4     197.3      312.3      272.6
south edge, lanes 2 and 3    147.7, 0         329.0   443.5   501.2   179.6   346.9     218.8      333.8      294.0
west edge, middle band       0, 116.0         385.5   475.2   532.9   211.3   366.3     243.5      358.5      307.9
east edge, row channel       393.4, 222.7     482.8   480.0   426.2   300.6   369.2     286.0      401.0      261.3
===========================  ===============  ======  ======  ======  ======  ========  =========  =========  ========

No entry shortens both the register tree and the lanes' branch.  The top's
registers lie in three bands that span the core from the load port under
the north edge to the middle band above the lanes, and the lanes lie along
the south edge.  An entry on the north edge, among the load port's pins,
is nearest to the registers and the SRAM clock pins, and an entry in the
channel between lanes 3 and 4 is nearest to the lanes.  The west and east
entries and the north entry over the load port's middle lie between the
two.  The skew limit couples the two trees.  The lanes come about 115 ps
after their pins, and the top's registers may lead the lanes by at most the
skew limit less their own spread.  An entry that makes the lanes early thus
leaves the register tree as it is, and one that makes the register tree
short delays it to the lanes.

16.2 Choice
-----------

Each candidate that the derivation left open was laid out by the flow, and
the tree-stage figures decided which were routed.  The table below gives
the mean arrival of the ordinary top registers and the lanes' registers at
the tree stage, on the placement estimate at SS, and the flat figures of
the routed layout from the own clock check at SS, with sign-off's
parasitics of the top and the lane of release 2.0.

=====================================  =================  =================  ====================
Layout                                 Tree stage:        Routed, flat at    Margins under
                                       registers / lanes  SS: insertion /    350 / 100 ps
                                       (ps)               skew (ps)          (ps)
=====================================  =================  =================  ====================
west, lead 85 ps (release 2.0)         296.7 / 380.9      331.5 / 92.6       18.5 / 7.4
south, lanes 3 and 4, lead 85 ps       297.1 / 317.3      346.3 / 38.6       3.7 / 61.4
north, lead 85 ps, first placement     276.8 / 350.8      325.5 / 76.5       24.5 / 23.5
north, lead 85 ps                      270.4 / 357.2      307.4 / 91.1       42.6 / 8.9
north, lead 71 ps                      279.0 / 350.7      316.5 / 79.0       33.5 / 21.0
north, lead 63 ps                      294.8 / 351.8      329.8 / 58.7       20.2 / 41.3
north, lead 63 ps, tree skew 20 ps     294.9 / 355.2      326.9 / 67.8       23.1 / 32.2
=====================================  =================  =================  ====================

The south entry takes the lanes' registers about 60 ps earlier and leaves
them before the top's, so the skew drops to 38.6 ps, but the register tree
must then climb the whole array to the load port, and the insertion comes
out within 4 ps of its limit.  The north entry shortens the register tree
and the lanes' branch alike, and the lead then divides the gain between the
two limits.  The first north placement had the load port's pins on the
clock pin's neighbouring tracks.  With the 2 um keep-out the placement
changed, and on that placement the lead was varied.  A register tree built
to 20 ps of skew in place of 35 ps had two more levels and gained nothing.
The sum of the two margins stays near 55 ps on every north layout, against
the 70 ps that both aims need, because the lanes end about 115 ps after
their pins and the register tree spans the whole core.  The registers are
delayed in steps of one buffer, about 13 ps at the flat latest register,
so a lead of 68 ps built the same tree as 63 ps.  Release 2.1 takes the
north entry with a lead of 71 ps, whose smaller margin (21.0 ps, skew) is
the larger of the two steps, and whose insertion of 316.5 ps is within
1.5 ps of its aim.

16.3 Targets
------------

The tree has moved by up to 35 ps between placements of the same netlist,
as the top's insertion did over the seven placements of release 1.1 and the
lanes' registers did between the first placements of revision 3.  Release
2.1 therefore aims at 35 ps under each limit of the statement of work, flat
over the two levels on the routed layout:

==================================================  ========  ==========================================
Aim                                                 Value     Measured over
==================================================  ========  ==========================================
core_clk insertion, top registers                   315 ps    from the core_clk port, flat, SS
core_clk skew outside the scheduled groups          65 ps     every core_clk register of both levels,
                                                              flat, SS and FF
==================================================  ========  ==========================================

The own clock check reports both aims beside the limits.  Every other
target of section 12 holds unchanged.  An aim that the release misses is
listed with its figure among the open items of the release, while the
limits themselves must hold.

16.4 Layout and Hand-off
------------------------

The floorplan places core_clk on M5 at the grid point nearest the array's
centre line, x = 196.716 um on the north edge, and keeps every other pin
2 um away on either side.  The floorplan check holds the pin within 0.5 um
of the array's centre and the other pins clear of it.  The clock mux and
the port's buffer stand next to the port, under the north edge, and the
tree keeps the branches of release 2.0.  The lane and its views are
unchanged.  The top's LEF, *sunlight-inj Integration Notes* and the offset
table give the new entry.
