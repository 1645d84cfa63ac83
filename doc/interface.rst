======================
sunlight-inj Interface
======================

The injector replays a recorded 256-crossing window of link frames into eight
transmit links, one 512-bit frame per link and bunch crossing.  This document
specifies what is seen at the ports and registers of the top level
``injector`` and of its partition ``lane``, fully enough to verify the design
from them.  The design itself is described in *sunlight-inj Specification*.

1. Conventions
==============

Every clock is sampled on its rising edge.  An edge number counts rising edges
of the named clock.  "Slot s is accessed at edge e" means that the SRAM of
that slot samples its address at core_clk edge e.  A pulse input is sampled at
edge n when its input register takes the value 1 at edge n.

The clocks at the ports are listed below.  They are asynchronous to each other.

============  ==============  ===========  ====================================
Clock         Frequency       Period       Use
============  ==============  ===========  ====================================
core_clk      1122.2 MHz      891.1 ps     memory, scheduler, load port, lane core sides
tx_clk0..7    400.8 MHz       2495 ps      lane N transmit side and PHY port
pclk          100 MHz         10 ns        APB slave and its registers
scan_clk      100 MHz         10 ns        scan shift only
============  ==============  ===========  ====================================

The numbers that verification needs are collected in the table below.  The
sections that follow use these names.

=======================  ==============  ================================================
Name                     Value           Meaning
=======================  ==============  ================================================
SLOTS                    28              core_clk edges per bunch crossing
BX_COUNT                 3564            crossings per orbit, BX numbers 0 to 3563
WINDOW                   256             crossings held in memory per link
TTC_LATENCY              6 edges         restart sampled at edge n, slot 0 accessed at edge n+6
ORBIT_EDGES              99,792          core_clk edges from one expected orbit marker to the next
PAIR_TIMEOUT             28 edges        a held first half with no following beat is written alone
LOAD_LATENCY             16 edges        bound from a pair's second beat (or a lone half's release) to its last write
RESET_MIN                100 ns          minimum length of every reset
RESET_RELEASE            3 or 2 edges    reset synchronizer stages: 3 in core_clk, 2 in tx_clk and pclk
CONFIG_LATENCY           200 ns          bound from an APB write's completion to its value in use
STATUS_LATENCY           200 ns          bound from a counter change to its value in APB read-back
HEADER_LATENCY_MAX       30 ns           read slot to header at the PHY port, word delay 0
HEADER_LATENCY_SPREAD    2.495 ns        largest allowed difference of header latency over frames and resets
WORD_DELAY_DEPTH         16              largest word delay, a lane parameter (read back from WORD_DELAY_L)
ID                       0x534E4A33      value of the ID register in revision 3 (section 10.1)
=======================  ==============  ================================================

2. Ports of injector
====================

The ports of the top level are listed below, grouped by interface.  Inputs
and outputs are timed on the rising edge of the clock named in the table.

====================  ====  =====  ===========  ===========================================
Port                  Dir   Width  Clock        Description
====================  ====  =====  ===========  ===========================================
core_clk              in    1      .            main clock
core_rst_n            in    1      async        core reset, active low
pclk                  in    1      .            APB clock
presetn               in    1      async        APB reset, active low
tx_clk0..tx_clk7      in    1      .            transmit clock of lane N, from its serializer
tx_rst0_n..tx_rst7_n  in    1      async        transmit reset of lane N, active low
ld_valid              in    1      core_clk     load beat valid
ld_addr               in    12     core_clk     {link[2:0], half, index[7:0]}
ld_data               in    256    core_clk     one half frame
ld_ready              out   1      core_clk     load beat ready (section 5)
ttc_orbit             in    1      core_clk     orbit marker, one-cycle pulse
ttc_bx_reset          in    1      core_clk     BX reset, one-cycle pulse
apb_psel              in    1      pclk         APB select
apb_penable           in    1      pclk         APB enable
apb_pwrite            in    1      pclk         1 for a write
apb_paddr             in    12     pclk         byte address, bits 1:0 ignored
apb_pwdata            in    32     pclk         write data
apb_prdata            out   32     pclk         read data
apb_pready            out   1      pclk         transfer ready
apb_pslverr           out   1      pclk         transfer error
phy0_data..phy7_data  out   80     tx_clkN      encoded word of lane N, registered
scan_clk              in    1      .            scan shift clock
scan_en               in    1      scan_clk     scan shift enable
test_mode             in    1      static       1 selects scan_clk on every clock and releases every reset
scan_in               in    36     scan_clk     chain inputs
scan_out              out   36     scan_clk     chain outputs, stitched after synthesis
====================  ====  =====  ===========  ===========================================

Chains 0 to 3 are the top level's own.  Lane N holds chains 4+4N to 4+4N+3,
of which the first two are clocked by core_clk and the last two by tx_clkN.
In functional mode test_mode and scan_en are 0.  In shift mode both are 1,
every SRAM chip enable is held off and the functional ports are not defined.

3. Ports of lane
================

The lane is hardened once and placed eight times.  Its ports are listed below.
The read-bus inputs rd_data, rd_half, rd_bx and rd_flags come from two
identical register copies, one for lanes 0 to 3 and one for lanes 4 to 7, and
rd_valid is the lane's own bit of a one-hot vector.

==========  ====  =====  ============  =============================================
Port        Dir   Width  Domain        Description
==========  ====  =====  ============  =============================================
core_clk    in    1      .             core clock (scan_clk in shift mode, muxed at the top)
core_rst_n  in    1      core_clk      synchronous reset of the core side, already synchronized at the top
tx_clk      in    1      .             transmit clock (scan_clk in shift mode, muxed at the top)
tx_rst_n    in    1      async         raw transmit reset, synchronized inside the lane
test_mode   in    1      static        releases the lane's reset synchronizer
scan_en     in    1      scan_clk      test enable of the clock gates and scan muxes
scan_in     in    4      scan_clk      chain inputs
scan_out    out   4      scan_clk      chain outputs, tied to 0 in RTL
rd_valid    in    1      core_clk      a half frame for this lane is on the bus
rd_half     in    1      core_clk      0 for a first half, 1 for a second half
rd_data     in    256    core_clk      half-frame data
rd_bx       in    12     core_clk      BX number of the frame, the same on both halves
rd_flags    in    3      core_clk      [0] outside window, [1] realigned, [2] phase restart, taken from the second half
cfg_delay   in    5      pclk, held    word delay, 0 to WORD_DELAY_DEPTH, stable while cfg_req is 1
cfg_req     in    1      pclk          configuration request, four-phase
cfg_ack     out   1      tx_clk        configuration acknowledge, four-phase
cfg_loaded  out   1      tx_clk        1 once a configuration has been taken since the last transmit reset
sts_data    out   48     tx_clk, held  {replaced[15:0], dropped[15:0], sent[15:0]}, stable while sts_req is 1
sts_req     out   1      tx_clk        status request, four-phase
sts_ack     in    1      pclk          status acknowledge, four-phase
phy_data    out   80     tx_clk        encoded word, registered
==========  ====  =====  ============  =============================================

A lane has no lane number of its own.  The top connects lane N's phy_data to
phyN_data, its tx_clk and tx_rst_n to tx_clkN and tx_rstN_n, and its rd_valid
to bit N of the one-hot vector.  cfg_delay above WORD_DELAY_DEPTH is not
expected by the lane, because the APB register clamps writes to the depth
(section 10).

The lane samples the read-bus inputs at every core_clk edge.  The top sends a
frame's second half two edges after its first half.  The lane holds a first
half and commits the pair to its FIFO when the second half arrives.  A first
half that arrives while another is held replaces it, a second half with no
held first half is dropped, and a pair that finds the FIFO full is dropped.
Every second half empties the first-half holder, whether its pair is
committed or dropped.  None of these drops is counted.  cfg_req with cfg_ack and sts_req with sts_ack
follow the four-phase handshake of section 11.

4. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released through RESET_RELEASE synchronizer stages in its own clock.  Let r be
the first edge of the domain's clock after its reset input rises.  In tx_clk
and pclk the synchronized reset is released just after edge r+1, so logic in
that domain runs normally from edge r+2.  In core_clk it is released just
after edge r+2, and the core runs normally from edge r+3.  Every clock must
keep running during a reset.
Every reset must be held low for at least RESET_MIN, which is 10 pclk, 40
tx_clk and about 112 core_clk cycles.  A handshake that a reset starts
completes on its own after release.

The table below gives what each reset does when it is asserted alone.

==========  ======================================================================
Reset       Effect when asserted alone
==========  ======================================================================
core_rst_n  Clears the slot scheduler, the BX and slot counters, every slip, the
            load port, the read bus and the core side of all eight lanes.  The
            core copy of the configuration returns to its reset values and the
            core loaded flag clears.  ld_ready is 0 from the moment the reset
            asserts.  Beats held in the load port are discarded.  A pair whose
            first write has taken its chip enable when the reset asserts is
            written whole, the second write taking its chip enable at the
            first core_clk edge in reset.  Any other pair is not written.
            Each lane clears its FIFO by the clear handshake (*sunlight-inj
            Specification*, section 7.2).  Its transmit side finishes the frame
            that it is sending when the clear request reaches it, with its
            trailer, and then sends idle words.  Frames committed to the FIFO
            but not started are discarded.  The APB slave keeps working.
tx_rstN_n   Clears lane N's transmit side: framer, delay line, encoder running
            disparity, counters, its copy of the configuration and cfg_loaded.
            phyN_data carries the reset word (section 8.1) from the first
            tx_clkN edge after the reset asserts until the reset is released.
            This cuts a frame in progress at once, so a partial frame without
            its trailer can be left on the wire.  Lane N's core side drops
            every arriving frame until the FIFO clear handshake completes.
            Other lanes and the core are not affected.
presetn     Clears every APB register to its reset value and every status copy
            to 0.  apb_pready is 0 while the reset is asserted and until just
            after edge r+1.  A configuration transfer in flight is not cut.  A
            written value whose transfer has not started is cleared with its
            register and never sent, so a value written less than
            CONFIG_LATENCY before presetn asserts may never be used.  A
            transfer in flight completes with the written value when its
            destination is running.
            When the destination is in reset too, its copy takes its reset
            value, and it can still take the written value if the request is
            up when the destination leaves reset.  The reset values are then
            sent to every domain, so playback stops at the next crossing
            boundary, ld_ready falls and every word delay becomes 0.
==========  ======================================================================

After any reset the core and transmit copies of the configuration again equal
the APB registers.  The end of a core or transmit reset makes the APB side
send that domain's configuration again, and the domain does not play until it
is loaded.  The domain is loaded again within CONFIG_LATENCY of the end of its
reset, and the reset values that follow presetn are loaded within
CONFIG_LATENCY of its end.  A transfer whose request is up when the
destination leaves reset first delivers the word that it holds.  When resets overlap, each domain follows its own row of the table.

No port accepts a transfer while the logic behind it is in reset.  The table
below gives the outcome of an access during and just after each reset.

===========================  ==========================================================
Access                       Outcome
===========================  ==========================================================
APB during presetn           apb_pready is 0, so the transfer waits.  It completes at
                             edge r+2 at the earliest, on registers that hold their
                             reset values.
APB during core_rst_n        Completes normally.  A write to a core register is stored
                             and sent when the core reset ends.  STATUS bit 0 reads 0
                             from at most 4 pclk cycles after the reset asserts until
                             the configuration is loaded again.  Core counters read
                             their pre-reset values until a snapshot taken after the
                             reset arrives, within STATUS_LATENCY of the release.
APB during tx_rstN_n         Completes normally.  The lane's WORD_DELAY register is
                             stored and sent when the reset ends.  Its STATUS bit and
                             its TX_SENT and TX_DROP registers behave as the core
                             registers above.
ld_valid during core_rst_n   Not accepted, since ld_ready is 0.  ld_ready can rise only
                             at edge r+3 or later and only once the core configuration
                             is loaded with load_en set.
ttc pulse during core_rst_n  Ignored if sampled at edge r or earlier, honoured if
                             sampled at edge r+4 or later.  The outcome at edges r+1
                             to r+3 is free.
===========================  ==========================================================

After a core reset the crossing phase is undefined until the first restart.
The counters run from release, so a test must apply ttc_bx_reset once the
configuration is in use again (within CONFIG_LATENCY of the release), before
it checks slots; an earlier restart loads the reset value BX 0.  The first
orbit marker without a preceding BX reset will normally count as a slip.

5. Load Port
============

A beat transfers at a core_clk edge at which ld_valid and ld_ready are both 1.
The address selects bank ``ld_addr[11:8]`` (link ``ld_addr[11:9]``, half
``ld_addr[8]``) and row ``ld_addr[7:0]``.  Bits 255:248 of a first half hold
the frame's tag, which is the window index that the frame was recorded for.
Beats are written in the order in which they arrive.

ld_ready is 0 during a core reset, until the core configuration is loaded,
while CTRL.load_en is 0 and while the load port is full.  It is the load
port's ready register gated by the synchronized core reset.  The port
registers each beat at its pins and holds up to 4 beats in all, its input
register included, so one pair can be
assembled behind a beat that waits for its slot.  Memory takes at most 12
writes per crossing.  The two writes of a pair need two consecutive write
slots of one group, so a stream of pairs is written at up to 4 pairs per
crossing, and a source that sends faster sees ld_ready fall.  A beat that
waits with ld_valid high under ld_ready 0 is never lost.

A first half is held until the next beat.  The pairing rules are given below.

=========================================  ==========================================================
Next event                                 Outcome
=========================================  ==========================================================
second half of the same link and index     Both halves are written in two consecutive write slots of
                                           one group (positions 4 and 5, or 5 and 6).  LOAD_COUNT.pairs
                                           increments.
any other beat                             The held first half is written alone, then the new beat is
                                           handled.  LOAD_COUNT.alone increments.
no beat for PAIR_TIMEOUT edges             The held first half is written alone.  LOAD_COUNT.alone
                                           increments.
second half with no held first half        It is written alone in any write slot.  LOAD_COUNT.alone
                                           increments.
=========================================  ==========================================================

Once a held first half is to be written alone, that decision is kept until
the write, so its partner, if it arrives later, is written alone as well.

A pair is written within LOAD_LATENCY edges of its second beat, and a lone
half within LOAD_LATENCY edges of the event that makes it lone, when the load
port held nothing before it and no restart intervenes.  Otherwise each job
(a pair or a lone half) is written by its bound.  The bound is the later of
LOAD_LATENCY edges after its last beat (or after the event that makes it
lone) and seven edges after the bound of the job ahead of it, when no restart
intervenes.  A restart delays a
write but never loses it.  The counters increment when the write is made.

A row that is reloaded while it plays is sent either whole old or whole new,
when it is written as a pair.  No read of a link falls between the two writes
of a pair, even across a restart (section 6.3).  Whether a frame read near the
writes is old or new is free within LOAD_LATENCY.  A lone half replaces only
that half of the row, so a frame read from the row afterwards carries one new
and one old half, with a good CRC and no flag.  Two beats to the same address
leave the later one in memory.

6. Timing Inputs and Slot Schedule
==================================

6.1 Slot Schedule
-----------------

A crossing is SLOTS core_clk edges.  Exactly one bank is accessed in each
slot.  Slot s belongs to group g = s / 7 at position p = s mod 7, and the
accesses are listed below.

========  ==============================  ======
Position  Access                          Bank
========  ==============================  ======
0         read first half of link 2g      4g
1         read first half of link 2g+1    4g+2
2         read second half of link 2g     4g+1
3         read second half of link 2g+1   4g+3
4, 5, 6   load write, if one waits        any
========  ==============================  ======

Link L therefore has its first-half slot at 7(L/2) + (L mod 2) and its
second-half slot two edges later.  Write slots exist whenever the core is out
of reset with its configuration loaded, whether or not playback is on.  The
BX counter advances after slot 27 and wraps from 3563 to 0.

6.2 BX Reset and Orbit Marker
-----------------------------

When ttc_bx_reset is sampled at edge n, slot 0 of the crossing with BX equal
to BX_PRESET is accessed at edge n+TTC_LATENCY, and crossing j after it has
its slot k at edge n+TTC_LATENCY+SLOTS*j+k.  Every BX reset restarts the
counters in this way and increments SYNC_COUNT.bx_resets, even when the phase
does not change.

ttc_orbit sampled at edge n is expected when the counters, counting every
restart already sampled, would access slot 0 of BX equal to BX_PRESET at edge
n+6.  An expected marker has no effect and is not counted.  Any other marker
is a slip.  A slip restarts the counters exactly as a BX reset does and
increments SYNC_COUNT.slips.  After a restart at edge n the next marker is
therefore expected at edge n+ORBIT_EDGES.  If both inputs are sampled at the
same edge, the BX reset wins, so there is one restart, bx_resets increments
and no slip is counted.  Two restarts sampled at edges n and m each take
effect at their own edge plus TTC_LATENCY.

A restart of either kind sets the phase restart flag on every link's first
frame after it (section 7), and each lane then resynchronizes its transmit
start (section 8.2).  Pulses are honoured whether or not playback is on.

6.3 Restart Against Each Slot
-----------------------------

A restart sampled at edge n leaves the slots at edges n+1 to n+5 on the old
schedule and cancels every later slot of the old schedule.  The outcome for
the slots around it is given below.

=========================================================  ==================================================
Case                                                       Outcome
=========================================================  ==================================================
both halves of a link's frame accessed by edge n+5         The frame is sent normally, subject to the start
                                                           rule.
first half accessed by edge n+5, second half cancelled     The frame is not sent and not counted.  A slip
                                                           found by its tag check is not applied.
pair whose second write would fall at edge n+6 or later    The pair is not started.  It is written in the
                                                           first pair of write slots after the restart (edge
                                                           n+10 at the earliest).
pair whose two writes fall by edge n+5                     Written normally.
lone half in a write slot by edge n+5                      Written normally.
lone half or pair waiting in a cancelled write slot        Written in a later write slot, never lost.
restart at slot 0 of the old phase (no phase change)       No frame is lost, unless a lane drops one by the
                                                           resynchronized start rule.
=========================================================  ==================================================

7. Playback
===========

Playback runs when the core configuration is loaded and CTRL.play_en is 1.
Otherwise no read slot accesses memory and the lanes send idle words.  For
crossing BX b and link L the window index and row are

::

    idx = (b - WINDOW_START - OFFSET_L) mod 3564
    row = (idx + slip_L) mod 256

The link plays from memory while idx < WINDOW.  Outside the window its two
slots access no memory, and the lane still receives both halves with zero
data and the outside-window flag set, so it sends a frame with a zero
payload.  Inside the window the first half is read from bank 2L at row.

With CTRL.tag_check_en set, a first half whose tag differs from idx[7:0] is a
mismatch.  The link's slip becomes (row - tag) mod 256 at the second-half
access, and the second half is read from row (row + idx - tag) mod 256.  The
frame sent for that crossing therefore holds the first half read at the old
row and the second half read at the corrected row, and both halves carry the
realigned flag.  Every later read of the link uses the new slip, including a
first half that a restart brings one or two edges after the second-half
access.  Each slip reads back in SLIP_L and is cleared only by the core
reset.

Every frame carries the BX number b in its header.  The phase restart flag is
set on both halves of every link's first frame after a restart, after
play_en rises and after the core configuration is loaded.

8. Transmit Stream
==================

8.1 Words and Frames
--------------------

Each tx_clk edge puts one 80-bit word on phy_data.  A word is eight bytes
(byte i is bits 8i+7:8i of the 64-bit word before encoding) with a K flag per
byte.  A frame is ten words in the order header, payload 0 to 7, trailer.  The
word formats are given below.

==========  =========================================================  =======
Word        Bytes                                                      K flags
==========  =========================================================  =======
header      byte 0 K28.5 (0xBC), byte 1 bx[7:0], byte 2                0x01
            {flags[3:0], bx[11:8]}, bytes 3 to 7 are 0x00
payload j   first half bits 64j+63:64j for j < 4, second half bits     0x00
            64(j-4)+63:64(j-4) for j >= 4
trailer     bytes 0 to 3 CRC-32 (byte 0 is crc[7:0]), bytes 4 to 7     0x00
            are 0x00
idle        byte 0 K28.5 (0xBC), byte 1 K28.0 (0x1C), bytes 2 to 7     0x03
            are 0x00
==========  =========================================================  =======

The header flags are [0] outside window, [1] realigned, [2] phase restart and
[3] always 0.  An idle word never equals a header, because byte 1 of a header
is a data byte.

The CRC-32 is the reflected CRC of IEEE 802.3 (polynomial 0x04C11DB7, reflected
0xEDB88320, initial value and final XOR 0xFFFFFFFF) over 72 bytes in order,
the header bytes 0 to 7 and then bytes 0 to 7 of payload words 0 to 7.  It
equals zlib's crc32 of those bytes.

Each byte is encoded with the standard 8b/10b code.  Byte i of a word uses the
running disparity left by byte i-1, and byte 0 uses that left by byte 7 of the
previous word.  ``phy_data[10i+9:10i]`` holds byte i's code group with bit a
at 10i and bit j at 10i+9.  The serializer sends bit 0 first.

While a transmit reset is applied, phy_data holds the reset word
80'h2E4B92E4B92E4B92F283.  It is an idle word encoded from positive running
disparity.  Byte 0 (K28.5, 0x283) turns the disparity negative, and the other
bytes (K28.0 as 0x0BC, D0.0 as 0x0B9) are balanced, so the word ends at
negative disparity.  The running disparity is negative after the reset, so
the first word after release, an idle word, continues the disparity of the
reset word.  The reset word itself does not follow the disparity of the word
before the reset, so the link can see a disparity error where the reset
asserts.

8.2 Transmit Start and Drop Rule
--------------------------------

A frame becomes visible to the transmit side when the FIFO pointer that
announces it has passed the lane's synchronizer.  Its natural start is the
word after it becomes visible.  A frame starts at the later of its natural
start and the end of the previous frame, and its wait w is the number of
words between its natural start and its actual start.  The transmit side
decides on one frame per word, so when two frames become visible at the same
word and the first is dropped, the second is decided one word later and has
w = 1, whatever held it.  A frame that cannot start at its natural start is
decided at the first word at which it can start, or at which its wait
reaches its state's drop limit (one word in resync, two in steady state).  Its wait is counted this way because a frame that
started one word late would leave a latency one word above the minimum.  The
transmit side
keeps no queue of frames, so a frame that would wait too long is dropped.  The
rule is given below.

==============  ===========================================  =====================================
State           Frame starts                                 Frame is dropped whole and counted
==============  ===========================================  =====================================
steady          w = 0 or w = 1                               w >= 2
resync          w = 0, and the lane returns to steady        w >= 1
==============  ===========================================  =====================================

The lane enters resync after a transmit reset, after its FIFO is cleared and
for the decision of a frame with the phase restart flag; a frame ahead of it
is decided in the state before.  That frame is often
dropped by the resync rule, so the lane keeps the flag and sets header flag
[2] on the next frame that it sends, whichever frame that is.  A dropped frame
advances the read pointer and increments TX_DROP_L.dropped.  A started frame
increments TX_SENT_L.  Until its configuration is loaded after a transmit
reset, the lane sends idle words and drops every frame that becomes visible,
counting each one.

With tx_clk at exactly ten times the bunch clock, with or without random
jitter of up to 20 ps, no frame is dropped in steady state and every
lane delivers 512 payload bits per crossing.  With tx_clk 0.1% below that,
the frames fall behind by one word in about 100 crossings, so about one frame
in 200 crossings is dropped and counted.

8.3 Header Latency
------------------

Header latency is measured from the access edge of a link's first-half read
slot to the tx_clk edge at which phy_data first carries that frame's header.
At word delay 0 it is at most HEADER_LATENCY_MAX.  With tx_clk at its nominal
frequency it varies by no more than HEADER_LATENCY_SPREAD over all frames of a
run and over runs with resets of any kind.  A word delay of d adds exactly d
tx_clk periods.

A run that keeps tx_clk nominal and every lane at word delay 0 prints
``FIGURE header_latency_ns T`` once, where T is the longest latency seen.  The
workload run prints ``FIGURE payload_bits_per_crossing N``, where N is the
least, over the eight lanes, of payload bits delivered with a good CRC per
crossing in steady state.

9. Word Delay
=============

WORD_DELAY_L sets how many words lane L's stream is delayed before encoding.
A new delay d' replaces the old delay d at the lane's next output frame
boundary, which is the first output word position that would carry a header
or an idle word.  A change waits until an insertion or skip in progress has
finished.  The outcome at each word position is given below.

=========================================  =====================================================
Change arrives at the lane                 Outcome
=========================================  =====================================================
at an idle word or a header position       Applied at that position.
at a payload or trailer position           Applied at the word after the frame's trailer.
during an insertion or a skip              Applied at the first boundary after it has ended.
increase (d' > d)                          d' - d idle words are inserted at the boundary.  No
                                           frame is lost and no counter changes.
decrease (d' < d)                          The d - d' words that would have been sent from the
                                           boundary on are skipped.  Every frame whose header is
                                           among them is replaced whole, with its remaining
                                           words sent as idle words.  The skip ends at the first
                                           header or idle word after them.  TX_DROP_L.replaced
                                           increments once per replaced frame.
d' = d                                     No effect.
=========================================  =====================================================

A decrease of at most ten words replaces at most one frame, and none if the
skipped words were idle.  A decrease of more than ten words, which the depth
of 16 allows, can replace two.  No partial frame is ever sent, and the running
disparity continues across every change because the delay line holds words
before encoding.  A frame replaced in this way has already been counted in
TX_SENT_L, so the frames on the wire equal sent minus replaced.

10. APB Registers
=================

The APB slave follows APB3 on pclk.  apb_pready is the synchronized presetn,
so it is 1 outside reset and every transfer completes in its first access
cycle.  apb_prdata and apb_pslverr are registered in the setup phase and held
through the access phase.  They are not cleared by reset, so a transfer held
by apb_pready through a reset returns the reset values, and the live loaded
flags for STATUS.  Reads return the
pclk-side copies and have no side effects.  An unmapped address (0x0C0 and
above) gives
apb_pslverr 1 and apb_prdata 0, and a write to it is ignored.  A write to a
read-only register is ignored with apb_pslverr 0.  Bits outside a field are
ignored on write and read as 0.

The register map is listed below.  L is a link and lane number from 0 to 7.

=========  ==============  ======  =============================  ======================================================
Address    Name            Access  Reset                          Fields
=========  ==============  ======  =============================  ======================================================
0x000      ID              RO      see 10.1                       [31:0] design identifier and revision
0x004      CTRL            RW      0x0                            [0] play_en, [1] load_en, [2] tag_check_en
0x008      WINDOW_START    RW      0x0                            [11:0] first BX of the window
0x00C      BX_PRESET       RW      0x0                            [11:0] BX loaded by a restart
0x010+4L   OFFSET_L        RW      0x0                            [11:0] link L's latency offset in crossings
0x030+4L   WORD_DELAY_L    RW      0x0                            [4:0] lane L's word delay
0x050      STATUS          RO      flags, not cleared by presetn  [0] core loaded, [15:8] transmit loaded of lanes 7 to 0
0x054      SYNC_COUNT      RO      0x0                            [15:0] slips, [31:16] BX resets
0x058      LOAD_COUNT      RO      0x0                            [15:0] pairs written, [31:16] halves written alone
0x05C      BX_NOW          RO      0x0                            [11:0] BX counter at the last snapshot
0x060+4L   SLIP_L          RO      0x0                            [7:0] link L's slip
0x080+4L   TX_SENT_L       RO      0x0                            [15:0] frames started by lane L
0x0A0+4L   TX_DROP_L       RO      0x0                            [15:0] dropped by the start rule, [31:16] replaced by a delay decrease
=========  ==============  ======  =============================  ======================================================

A write to WINDOW_START, BX_PRESET or OFFSET_L above 3563 stores 3563.  A
write to WORD_DELAY_L above WORD_DELAY_DEPTH stores WORD_DELAY_DEPTH, so
writing 31 and reading back gives the depth.  LOAD_COUNT, TX_SENT_L and
TX_DROP_L wrap at 2^16.  The two fields of SYNC_COUNT depend on the revision
(section 10.1).  Bit 8+L of STATUS is lane L's cfg_loaded.  STATUS shows the
domains' loaded flags through plain synchronizers, which presetn does not
clear, so after presetn it returns the live flags (for example 0x0000C501).

10.1 Revisions
--------------

The injector exists in three revisions, which software tells apart by the ID
register.  They differ in SYNC_COUNT and in the synchronizers into core_clk,
as listed below.  Every other register, port and timing figure of this
document holds for all three.

==========  ===========  ============================================  ===================================
Revision    ID           SYNC_COUNT fields (slips in [15:0], BX        Synchronizers into core_clk
                         resets in [31:16])
==========  ===========  ============================================  ===================================
1.1         0x534E4A31   Each field counts up and wraps from 0xFFFF    two stages
                         to 0.
2           0x534E4A32   Each field counts up to 0xFFFF and holds      two stages
                         there until core_rst_n clears it.
3           0x534E4A33   As revision 2.                                three stages
==========  ===========  ============================================  ===================================

The third stage moves the figures below by one core_clk cycle, 0.89 ns, in
revision 3.  Each stays within the bound that this document gives for it.

================================================================================  ==========  ==========  ==============
Figure                                                                            Revision 2  Revision 3  Bound
================================================================================  ==========  ==========  ==============
core logic running after core_rst_n rises                                         edge r+2    edge r+3    RESET_RELEASE
first ttc pulse honoured after core_rst_n                                         edge r+3    edge r+4    section 4
ld_ready rising after core_rst_n, at the earliest                                 edge r+2    edge r+3    section 4
CTRL write to the earliest crossing that can play it, core_clk edges              19 or 20    20 or 21    CONFIG_LATENCY
core_rst_n rising to the first STATUS read showing the core loaded, pclk edges    3           4           STATUS_LATENCY
tx_clkN edge r to the second-half read of lane N's first frame, core_clk edges    4 or 5      5 or 6      section 4
================================================================================  ==========  ==========  ==============

The CTRL figure counts from the APB write's completion to slot 0 of the
earliest crossing that can play the new value, with the first core_clk edge
after the completion as edge 0.  The first crossing played starts there or
at the next crossing boundary, up to 27 edges later.  The figure takes the
larger value when the write ends less than 0.20 ns ahead of a core_clk edge.
The STATUS figure counts pclk edges from the rise of
core_rst_n, the first pclk edge after the rise being edge 1, to the setup
edge of the first read of STATUS that returns bit 0 set, with the core_clk
edge at which the core loads 0.10 to 0.80 ns after edge 1.  The transmit
figure counts from the first core_clk edge after tx_clkN edge r to the access
edge of the second-half read of the first frame that lane N sends after
tx_rstN_n.  It is the least count over the slot phases, and takes the
smaller value when that core_clk edge lies more than 0.54 ns after tx_clkN
edge r.  The header latency, the transmit
start rule and every tx_clk and pclk figure are the same in all three
revisions.

From revision 2 on, a field at 0xFFFF is not changed by further events, and the
other field goes on counting.  A BX reset and an orbit marker sampled at the
same edge give one restart and count one BX reset whatever either count
holds, so a saturated field never changes the restart.  SYNC_COUNT is read
from the status snapshot, so a field that reaches 0xFFFF reads so within
STATUS_LATENCY, and both fields read 0 within STATUS_LATENCY after
core_rst_n ends.  The ID register has no reset dependence and reads its
value in the first APB cycle after presetn ends.

11. Configuration and Status Transfers
======================================

The configuration is held in pclk and copied into each domain by a four-phase
handshake.  The core copy holds CTRL, WINDOW_START, BX_PRESET and the eight
offsets.  Each lane's copy holds its word delay.  A transfer of a domain
starts when its APB registers differ from the values last sent, when the
domain reports that it is not loaded, or once after presetn, and no transfer
of that domain is in flight.  The held word never changes while its request
is up, nor until the destination can no longer capture it.  A reset of the
source does not cut a transfer in flight, and a request is withdrawn only when
the destination is in reset too (*sunlight-inj Specification*, section 9.1).
A value is in use within CONFIG_LATENCY of the APB write that set it, unless
presetn asserts within that time (section 4).

The core applies a new copy at a crossing boundary, so a crossing never mixes
two copies.  A lane applies a new word delay at an output frame boundary
(section 9).  Writes to several core registers in a row may be applied at the
same boundary or at different ones, and the order is free.  A value that is
overwritten before its transfer starts may never be used.

Status is captured in each source domain as a snapshot and copied into pclk
by its own four-phase handshake, repeated after a short quiet interval.  All
fields of one
register come from one snapshot.  A counter change reads back within
STATUS_LATENCY.  The loaded flags in STATUS go through plain two-stage
synchronizers instead.

12. Requests That Meet
======================

The table below gathers every case in which two requests can meet on one
address or resource, with its outcome or the statement that the order is
free.  The sections named give the detail.

========================================================  ===============================================================
Requests                                                  Outcome
========================================================  ===============================================================
load write and playback read of one row                   Whole old or whole new frame for a pair, one old and one new half
                                                          for a lone half (section 5).
first half followed by a beat that is not its partner     First half written alone and counted (section 5).
ld_valid while the load port is full                      ld_ready is 0 and the beat waits.  Nothing is lost.
two beats to one address                                  The later beat's data remains.
APB access during presetn, core_rst_n or tx_rstN_n        Section 4.
ttc pulse during or just after core_rst_n                 Section 4.
BX reset or slip at any slot                              Section 6.3, which covers a restart between the two writes of a
                                                          pair and between the two reads of a frame.
BX reset and orbit marker at the same edge                One restart, BX reset counted, no slip.
BX reset or slip with its SYNC_COUNT field at 0xFFFF      Revisions 2 and 3: the restart happens and the field holds
                                                          0xFFFF.  Release 1.1: the field wraps to 0.
two restarts a few edges apart                            Each takes effect at its own edge plus TTC_LATENCY.
orbit marker after a restart                              Expected at the restart edge plus ORBIT_EDGES, never a slip there.
core configuration write while playing                    Applied at a crossing boundary.  Order of several writes is free.
core configuration copy applied at a restart              The crossing that the restart starts plays that copy on every
                                                          link (sections 6.2 and 11).
play_en falling while playing                             Playback stops at a crossing boundary and frames already read
                                                          are sent.
BX_PRESET change while playing                            Used by the next restart and the next orbit check, so the next
                                                          marker at the old phase counts as a slip.
word delay change at any word position                    Section 9.
APB write while a transfer of that domain is in flight    The held word is sent unchanged and the new value follows in
                                                          the next transfer.
presetn while a configuration transfer is in flight       The transfer completes with its held value when the destination
                                                          is running.  A destination in reset takes its reset value.
                                                          The reset values follow (section 4).
APB write less than CONFIG_LATENCY before presetn          The value may never be used (section 4).
APB read while a status snapshot arrives                  The read returns the old or the new snapshot, whole.
========================================================  ===============================================================
