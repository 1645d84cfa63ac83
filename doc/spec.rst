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
1.122 GHz at SS (0.63 V, 100 C) and is planned at about 191,000 placed cells
and 16 SRAM macros.  What is seen at the ports and registers is specified in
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
core_clk, pclk and tx_clk0 to tx_clk7, so a lane receives scan_clk on both of
its clock ports in shift mode and its shift constraints create scan_clk on
both.

The core_clk tree runs from its west-edge port through its mux to the SRAM
array, the loop registers, the other top registers and the core_clk port of
every lane.  The SRAM clock pins and the loop registers are clocked early by
scheduled offsets (section 6).  Each tx_clkN enters at the south edge under
lane N and drives only that lane.  The insertion delay targets are 350 ps for
core_clk at the top's registers, 600 ps at the lanes' core_clk registers and
350 ps for tx_clk.  Skew is held to 80 ps for tx_clk and to 100 ps for
core_clk outside the scheduled groups.  Clock gates are ASAP7 ICG cells behind
the clock_gate wrapper, with their test enable on scan_en, and are used on the
lane FIFO entries and on the first-half register of the lane input.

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
North edge                            load port pins, skid buffer and write data register below them
North centre, about 340 x 175 um      SRAM array in two rows of eight, banks mirrored in pairs around
                                      12 um pin channels, pins (M4, left edge) facing the channel
Pin channels and the row channel      bank gather, loop registers, tag compare, pointer adder, address
                                      and write drivers
Middle band, about 30 um              slot scheduler counters and read-bus distribution registers
West strip                            APB slave and registers, ttc inputs, core_clk and pclk entry,
                                      reset synchronizers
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

4. Units and Pipeline
=====================

4.1 Units
---------

The units and their first size estimates are listed below.  Every unit is
built at full size from the first synthesis.  Measured counts replace the
estimates after the first synthesis.

=====================  =====  ==================================================================  ===========  ==============
Unit                   Level  Function                                                            Estimate     Measured
=====================  =====  ==================================================================  ===========  ==============
mem_bank (x16)         top    wrapper of fakeram7_256x256 with the bank's read gate               16 macros    16 macros
mem_read_bus           top    one-hot AND-OR gather of the 16 banks, 256-bit read register        4,000        to be measured
mem_write_bus          top    write data and row registers, fan-out to 16 banks                   1,500        to be measured
load_port              top    valid/ready skid buffer, pair holder, write requests                1,500        to be measured
slot_sched             top    slot and BX counters, read pointers, loop, tag check, redirect      3,000        to be measured
lane_bus               top    read-bus distribution registers and one-hot lane valid              1,500        to be measured
apb_regs               top    APB slave, configuration, status, crossings to core and lanes       2,500        to be measured
clock and reset cells  both   clock muxes, reset synchronizers, clock gates behind wrappers       200          to be measured
lane_in                lane   input capture, frame pairing, commit                                1,500        to be measured
lane_fifo              lane   Gray-pointer FIFO, 4 frames of 2 x 264 bits, clear handshake        7,000        to be measured
lane_framer            lane   start rule, header, idle and trailer words, CRC-32 over 64 bits     3,500        to be measured
word_delay             lane   WORD_DELAY_DEPTH x 72-bit delay line (64 data bits, 8 K flags)      2,000        to be measured
lane_encoder           lane   eight chained 8b/10b encoders and the 80-bit output register        1,200        to be measured
=====================  =====  ==================================================================  ===========  ==============

The lane estimates add up to about 15,200 cells at a depth of 10 and 16,500 at
a depth of 16, against 22,000 in the statement of work.  The top's estimates
add up to about 14,200 against 15,000.  WORD_DELAY_DEPTH may lie between 6 and
16 and is planned at 10.  It is set after the first synthesis to bring the lane
nearest 22,000 placed cells.  If the lane is still off with the depth at 16,
the planned size is corrected in this specification, and no logic is added to
reach a size.  The lane footprint is then sized from the first placed area at
58% utilization, and the outline follows from it (section 10.3).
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

The distribution register holds two copies of the 256-bit bus, one for lanes 0
to 3 and one for lanes 4 to 7, with the one-hot valid, the half, the BX number
and the flags.

4.3 Transmit Pipeline
---------------------

A frame becomes visible at the tx_clk edge v at which the second stage of the
write-pointer synchronizer shows it.  The word select register takes its
header at edge v+1+w, where w is its wait (section 7.3).  The CRC and trailer
stage follows at v+2+w.  The delay line adds d words, and a delay of 0 is a
bypass with no register.  The 8b/10b encoders are combinational and feed the
phy_data register, which takes the header at edge v+3+w+d.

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

5.4 Restart Latency and Orbit Alignment
---------------------------------------

ttc_bx_reset loads the BX counter with BX_PRESET and restarts the slot counter
at slot 0.  The restart takes effect TTC_LATENCY edges after the pulse is
sampled (*sunlight-inj Interface*, section 1), which the scheduler spends as
listed below.  The scheduler's look-ahead counters run four edges ahead of the
memory access, so a pending restart is known four edges before the first slot
that it changes.

======  ===========================================================
Edge    Step
======  ===========================================================
n       ttc input registers sample the pulse
n+1     restart decode register and orbit compare
n+2     look-ahead slot and BX counters loaded with slot 0 and BX_PRESET
n+3     window index subtraction for links 0 and 1
n+4     modulo correction and slip addition, row register
n+5     bank address register
n+6     SRAM access of slot 0
======  ===========================================================

The orbit marker is expected when the counters, counting every restart already
sampled, would access slot 0 of BX_PRESET six edges after the marker.  The
compare at edge n+1 is therefore made against the access at edge n+6 as the
look-ahead counters will make it, taking in any restart that has been sampled
but has not reached them yet.  A marker at any other time is a
slip, which restarts the counters in the same way and is counted.  One value
serves both inputs.  A BX reset loads BX_PRESET, and the marker is expected at
BX_PRESET.  When both inputs are sampled at one edge, the BX reset wins.

Comparing the marker with the counters at the edge that samples it would find
them six slots short after every restart, so each correct marker would count
a slip and restart the lanes' start rule once per orbit.  The compare against
the predicted access removes that fault (*sunlight-inj Design Review*, C4).

5.5 Load Pairing and Restart Guard
----------------------------------

The load port takes 256-bit beats through a skid buffer and holds a first half
until the next beat.  A first half followed by its own second half is written
as a pair in two consecutive write slots of one group (positions 4 and 5, or 5
and 6), so no read of the link falls between the two writes and a row reloaded
while it plays is sent either whole old or whole new.  A half without a
partner is written alone.  The load port holds at least three beats, so a pair
can be assembled behind a beat that waits for its slot.

A pair is started only if no restart will take effect before its second write.
The load port reads the restart pending flag from the look-ahead counters when
it loads the first write's address register, one edge before the access, and
at that time every restart that could cut the pair is known.  A pair that would
be cut waits for the first pair of write slots after the restart.  Without the
guard, a restart between the two writes lets the new schedule read the row
between them (*sunlight-inj Design Review*, C3).  The rules and counts are
given in *sunlight-inj Interface*, section 5.

6. Memory Loop and Scheduled Clock Offsets
==========================================

A tag mismatch on a link's first half redirects the second-half read two
cycles later.  The loop runs from the SRAM clock pin through rd_out, the
gather of the tag byte (8 to 1 over the even banks, selected by a registered
one-hot), a small loop register of about 40 bits (tag, index, row, link and
the valid, window and check bits), the tag compare and the pointer adder, and
a mux onto the address pins of bank 2L+1.  Each odd bank's address is
therefore combinational from the loop register and its normal address
register.  The full 256-bit read register is filled from all 16 banks through
a one-hot AND-OR gather at the normal clock arrival and is not in the loop.
The loop registers are the registers under u_slot_sched/u_loop.

The SRAM views are typical only, so timing derates them by 10%, which gives
240 ps from clock to rd_out and 55 ps of setup and of hold.  The roughly 4,260
SRAM input pins (16 banks of 256 data bits, 8 address bits, write enable and
chip enable) would each need hold repair at FF at the normal clock arrival.
The SRAM clock pins are therefore scheduled early, which covers that hold
requirement and lengthens the read stage.  The loop registers are scheduled
early by a smaller amount, which hands part of that time back to the compare
and adder stage.

The planned offsets are listed below, relative to the mean core_clk arrival at
the top's other registers.  They are built in the clock tree, with a shorter
branch for the SRAMs and delay cells on leaf nets where needed, and never by a
latency setting alone.  Every member must lie within 20 ps of its group's plan
at SS and at FF, and every offset within plus or minus 150 ps.

=========  ===========================================  ========  ========  ===============  ===============
Group      Members                                      Plan SS   Plan FF   Achieved SS      Achieved FF
=========  ===========================================  ========  ========  ===============  ===============
mem_sram   clk pin of u_sram in each of the 16 banks    -100 ps   -60 ps    to be measured   to be measured
mem_loop   every register under u_slot_sched/u_loop     -60 ps    -35 ps    to be measured   to be measured
=========  ===========================================  ========  ========  ===============  ===============

The planned offsets are confirmed from the placed timing of both loop stages
and of the SRAM input paths before the first clock tree.  The stage budgets
that follow from it are derived in section 10.2.  The loop registers sit at the
end of their scan chains, and the flow repairs hold in shift mode, because a
scan hop from a register clocked 35 ps early at FF to an ordinary register
would otherwise fail hold.

7. Lane
=======

7.1 Input and FIFO
------------------

lane_in registers the read bus at every core_clk edge.  It holds a first half
in a clock-gated register and commits the pair, with its BX number and flags,
when the second half arrives.  A cut pair is dropped whole.  The FIFO holds
four frames of two 264-bit halves (256 data bits and 8 bits of the packed BX
number and flags per half).  Its pointers count whole frames in Gray code, so
a pointer moves by one bit for each committed frame and the frame words are
qualified by the synchronized pointer.  A pair that finds the FIFO full is
dropped.  The transmit side advances its read pointer once it has read the
last payload word of a frame, or when it drops the frame.

7.2 FIFO Clear Handshake
------------------------

Each side of the FIFO clears only its own pointer, under its own synchronized
reset.  The two sides exchange a four-phase clear request and acknowledge, each
seen by the other side through a two-stage synchronizer.  The rules for a side
are listed below.

======================================  ===========================================================
Condition                               Action
======================================  ===========================================================
own reset asserted                      request high, side stopped, own pointer 0
own reset released, acknowledge seen    request falls
request of the other side seen          side stops, clears its pointer, then raises acknowledge
request of the other side gone          acknowledge falls
none of the above                       side runs
======================================  ===========================================================

A side runs only when its own reset is released, its own request and
acknowledge are low and it sees no request from the other side.  While
stopped, the core side drops every arriving pair and holds its write pointer
at 0.  The transmit side, when stopped by the core side's request, finishes
the frame that it is sending from the FIFO entry, which the stopped core side
no longer writes, and then sends idle words with its read pointer at 0.  Its
own reset cuts the frame at once.  Since neither pointer is cleared while the
other side runs, a synchronizer never sees a pointer jump.  Clearing the other
side's pointer asynchronously, as first designed, lets its release fall out of
step with that side's clock and show an entry that was never committed
(*sunlight-inj Design Review*, C2).

7.3 Transmit Start and Drop Rule
--------------------------------

The transmit side starts a frame at its natural start, the word after the
frame becomes visible, unless the previous frame is still being sent, in which
case it starts right after it.  A ten-word frame is 0.62 ps shorter than a
crossing, so a frame that queued behind another would keep the extra latency
for thousands of crossings.  The side therefore allows a wait of one word in
steady state and drops a frame whole at a wait of two, counting it.  When a
frame with the phase restart flag becomes visible, and after a transmit reset
or a FIFO clear, the lane is in resync and drops every frame that would wait
at all, until one starts at its natural start.  The header latency is then
set by the pipeline and the synchronizer phase, plus at most one word, and
repeats after every reset within one word.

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

8. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage reset synchronizer (reset_sync) in its own clock.  The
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

presetn does not clear the held word, request or acknowledge synchronizer of a
configuration transfer that is in flight, so the transfer completes with the
written value before the reset values follow (*sunlight-inj Design Review*,
R7).  After any reset the core and transmit copies of the configuration again
equal the APB registers, because a core or transmit reset clears that
domain's loaded flag, and the APB side sends the domain's configuration again
when it sees the flag low.  The domain does not play until it is loaded.

The minimum length of every reset is 40 ns.  This is four pclk periods, which
cover the worst phase of the slowest clock before its first clearing edge (one
period) and a two-stage synchronizer with one more edge for phase (three
periods), so every flag that a reset lowers is seen by every domain that
watches it before the reset ends.  It is 16 tx_clk and about 45 core_clk
cycles, which cover those domains' synchronizers several times over.  The
handshakes that a reset starts (FIFO clear, configuration resend, status
snapshot) complete on their own after release, so the reset need not cover
them.

9. Clock-Domain Crossings
=========================

9.1 Configuration and Status
----------------------------

The configuration is held in pclk and copied into each domain by a four-phase
handshake built from the hs_send and hs_receive wrappers.  The core bundle
holds the control bits, window start, BX preset and the eight offsets.  Each
lane's transmit bundle holds its word delay.  The pclk side starts a transfer
of a domain when its APB registers differ from the values last sent, or when
the domain's loaded flag, synchronized into pclk, is 0, and no transfer of that
domain is in flight.  The bundle is latched into the held register when the
request rises and does not change while the request is high.  The destination
copies the held bundle when it sees the request, sets its loaded flag and
raises its acknowledge.  The core applies a new bundle at the next crossing
boundary and a lane at its next output frame boundary.

Status runs the other way.  Each source domain captures a snapshot of its
counters into a held register, raises its request and waits for the pclk
side's acknowledge, and then starts again.  APB reads return the pclk copies
with no wait states.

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

Synchronizers are the sync_bit wrapper, two plain flip-flops named stage1_q
and stage2_q with no reset, so the first stage feeds only the second.  A
qualified word is sampled only while its synchronized request or pointer says
that it is stable.  The ttc inputs are synchronous to core_clk, with 490 ps of
input delay, and are not crossings.

10. Main Sizes and Margins
==========================

10.1 Header Latency
-------------------

The header latency is counted from the access edge of a link's first-half
read slot to the header word at the PHY port, at zero word delay.  Its budget
is listed below, with the synchronizer at its worst phase and the one-word
wait that the start rule allows in steady state.

===================================================  ==========  ===========
Step                                                 Edges       Time
===================================================  ==========  ===========
first-half read slot to second-half read             2 core      1.78 ns
read register, distribution register, lane input     3 core      2.67 ns
frame commit and Gray pointer update                 1 core      0.89 ns
two-stage synchronizer, worst phase                  3 tx        7.49 ns
word select, CRC stage, encoder and output register  3 tx        7.49 ns
wait allowed in steady state                         1 tx        2.50 ns
total                                                            22.8 ns
===================================================  ==========  ===========

The limit is 30 ns, so 7.2 ns are left, which allows two more transmit stages
if timing needs them.  The testbench figure is to be measured.

10.2 Memory Loop Stage Budgets
------------------------------

The stages of the memory loop at SS are listed below.  They use the period of
891.1 ps, the setup uncertainty of 26.7 ps and the SRAM figures of section 6,
which rest on the typical-only view and are estimates.  The offsets are the
planned ones at SS.

=============================================  ==========  ===========  ==========  ========================  ===========
Stage                                          Launch      Capture      Window      Fixed costs               Left
=============================================  ==========  ===========  ==========  ========================  ===========
SRAM to 256-bit read register                  -100 ps     891.1 ps     991.1 ps    240 + 26.7 ps             724.4 ps
SRAM to loop register (read stage)             -100 ps     831.1 ps     931.1 ps    240 + 26.7 ps             664.4 ps
loop register to SRAM address (compare, add)   -60 ps      791.1 ps     851.1 ps    55 + 26.7 ps              769.4 ps
address and write registers to SRAM            0 ps        791.1 ps     791.1 ps    55 + 26.7 ps              709.4 ps
=============================================  ==========  ===========  ==========  ========================  ===========

The read stage to the full read register gains the 100 ps of the early SRAM
clock, and the stage to the loop register gains 40 ps of it.  The compare and
adder stage gets 891.1 - 100 + 60 = 851.1 ps, less uncertainty and SRAM setup,
for the loop register's clock to Q, the compare, the adder, the address mux
and the wire.  At FF the SRAM clock is 60 ps early, so a path from an ordinary
register to an SRAM input needs only 55 + 8 - 60 = 3 ps of delay to meet hold,
and a path from a loop register needs 55 + 8 - 25 = 38 ps.  The achieved
slacks of each stage are to be measured.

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

The mean cell area of 0.141 um2 is what the lane footprint assumes, and it is
replaced by the measured figure.  With the unit estimates of section 4.1 the
lane would be 40 to 44% utilized in this footprint, which is why the footprint
is sized again from the first placed area at 58%.

10.4 Utilization
----------------

Top utilization counts the top's standard cells and the eight lane footprints
over the core area left free by the 16 SRAMs, and the target is 46%.  The core
area of 142,070 um2 less 44,690 um2 of SRAM leaves 97,380 um2.  The lane
footprints take 42,670 um2 and the top's 14,200 estimated cells about
2,000 um2, which gives 45.9%.  Measured over the top's own cells alone, the
same free area would be about 2% used, because the row of lanes and the memory
array fix the outline.  That figure is reported beside the target.  Both
measured figures are to be measured.

11. Scan
========

The scan chains are stitched by location after a first global placement, each
in one clock domain.  A lane has four chains, two on core_clk and two on
tx_clk, on its ports scan_in[3:0] and scan_out[3:0].  The top has four chains
of its own, so the injector has 36.  Chains 0 to 3 are the top's, and lane N
holds chains 4+4N to 4+4N+3.  SRAM chip enables are held off in shift mode.
scan_out is tied to 0 in the RTL and connected by stitching.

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
header latency                             30 ns            testbench figure, word delay 0               to be measured
header latency spread                      2.495 ns         testbench figures over all runs              to be measured
payload per lane and crossing              512 bits         testbench figure, workload run               to be measured
=========================================  ===============  ===========================================  ==============

The project's own scripts also run a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, and flat timing across the two levels.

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
+test=reset_core        core_rst_n alone in mid-traffic with a non-default configuration, and a      R2, R3, C2
                        load beat, a ttc pulse and an APB access in the first cycle after it ends.
                        Checks idle words, no repeated BX, and rows read against APB read-back.
+test=reset_tx          Each tx_rstN_n alone in mid-traffic, asserted in each tx_clk cycle of a      R2, R3, C2
                        frame transfer.  Checks idle words, no spliced or repeated frame, the
                        restored word delay and that the other lanes are unaffected.
+test=reset_apb         presetn alone in mid-traffic and an APB access in the first cycle after      R3, R7
                        it ends.  Checks apb_pready, the reset values in use and ld_ready.
+test=reset_min         Every reset at 40 ns, alone and together, from a random start state and      R2, C2
                        in each cycle of a FIFO, configuration and status transfer.
+test=bx_reset_slots    ttc_bx_reset at each of the 28 slots in mid-traffic with loads.  Checks      R1
                        latency against 30 ns and against its value before the reset.
+test=tx_slow           tx_clk 0.1% below ten times the bunch clock.  Checks latency and the drop    R1
                        count.
+test=jitter            tx_clk at exactly ten times the bunch clock with random jitter of up to      C1
                        20 ps.  Checks that no frame is dropped in steady state.
+test=delay_change      Word delay changed up and down at every word position of a frame.  Checks    R4
                        commas, disparity, CRC and the replaced count.
+test=orbit             BX_PRESET 10 with BX reset and marker together over three orbits, then one   R5, C4
                        real slip and correct markers after it.  Checks that no further slip is
                        counted and BX 10 at every marker.
+test=reload            Rows reloaded in play with random ld_valid gaps and lone halves, and a BX    R6, C3
                        reset at each slot around the two writes of a pair.  Checks that every
                        frame is one whole recorded frame, or the specified mix for a lone half.
+test=apb_cut           presetn asserted in each pclk cycle and each destination cycle of a          R7
                        configuration transfer.  Checks that each copy holds a written value.
======================  ===========================================================================  ==========

The runs that keep tx_clk nominal and every lane at word delay 0 print the
header latency figure, and the workload run prints the payload figure, as
given in *sunlight-inj Interface*, section 8.3.  R8 is covered by the run
record of the first lane synthesis at depths 10 and 16 and by the placement
check of lane utilization.  R9 is covered by the sign-off hold check in shift
mode at FF on the stitched top.

13.2 Protocol Models
--------------------

The FIFO clear handshake with its Gray pointers, and the slot pipeline with
its restarts, load pairing and redirect, are model-checked at the smallest
size at which requests collide, before their RTL is written.  The models are
run by ``make model``.  Their results, what each model leaves out and the
decisions they forced are to be measured, and each counterexample becomes a
testbench case.
