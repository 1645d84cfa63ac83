==========================
sunlight-inj Design Review
==========================

The architecture of the injector was reviewed before any design work by
working concrete cases through it: slot schedules, resets in each cycle of a
transfer, clock ratios, configuration changes and the area and timing budgets.
Only faults that could be shown with a failing case were kept.  Findings R1
to R9 came from the first review.  The corrected architecture was then
reviewed again, and findings C1 to C4 come from that second review.  Finding
M1 came from the Murphi models of the slot scheduler.  The architecture was
fixed as stated in each row, and the fixes are part of *sunlight-inj
Specification* and *sunlight-inj Interface*.  Finding L1 came from the first
routed top.  The clock changes that followed it (the offsets, the branches
of the core_clk tree and the shift clock of the transmit muxes) were reviewed
once more from the statement of work and the specification alone, and
findings K1 to K3 come from that review.  Revision 2, a change made in the
metal layers alone on release 1.1, was reviewed before its layout script was
written, from the statement of work, the specification and the change's
plan, and findings E1 to E9 come from that review.  Revision 3, which gives
every synchronizer into core_clk a third stage, was reviewed in the same way
before its layout, with concrete cases of the FIFO at its fullest fill, the
clear handshake after each reset at the minimum length, the header latency
after each reset, the handshake round trips, the release order of the three
domains and the scan chains.  The RTL held in every case, and findings S1
to S5 concern what the change left around it.  Release 2.1, which moves the
core_clk entry to the north edge, was reviewed from the statement of work,
the specification and the plan of the change, with the first north layout
at hand, before the release's layout.  Its cases were the load port's pins
and budget beside the clock pin, the scan clock mux and the shift lag, the
scheduled offsets, hold at FF against the hold-buffer budget, the power
grid near the new entry and the reserved M7 tracks, and what the chip sees.
The port budget, the shift lag, the offsets, hold and the grid held, and
findings G1 to G7 come from that review.  The plan to shorten the lane's
core_clk tree was reviewed by a reviewer with no part in the plan, from the
statement of work, the specification and the plan, with the tree-stage
trials at hand, and findings H1 to H7 come from that review.  No layout
follows that plan, so the rows say plainly where a fix was not made.

1. Findings
===========

Each finding is listed below with its failing case, its severity, the fix and
the testbench run or check that covers it.  A run is named by its plusarg, and
the runs are described in *sunlight-inj Specification*, section 13.

+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| No. | Severity | Failing case                                 | Fix                                    | Covered by            |
+=====+==========+==============================================+========================================+=======================+
| R1  | serious  | A BX reset at slot 10 makes link 0 commit    | The transmit side does not queue. A    | +test=bx_reset_slots, |
|     |          | its next frame 9.8 ns after the last one, so | frame that would wait too long is      | +test=tx_slow         |
|     |          | that frame waits behind the one on the wire  | dropped whole and counted, so the      |                       |
|     |          | and its header leaves 35 to 45 ns after its  | latency after a restart is set by the  |                       |
|     |          | read slot. A transmit frame is only 0.62 ps  | pipeline and the synchronizer phase    |                       |
|     |          | shorter than a crossing, so the excess       | alone. C1 corrects the wait that is    |                       |
|     |          | drains over about 24,000 crossings, and the  | allowed.                               |                       |
|     |          | latency depends on the slot of the reset.    |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| R2  | serious  | A core reset clears the FIFO write pointer   | Neither side restarts until both sides | +test=reset_core,     |
|     |          | from 2 to 0 (Gray 011 to 000), two bits at   | report their pointers clear. C2        | +test=reset_tx,       |
|     |          | once. The transmit synchronizer can capture  | replaces the clearing method.          | +test=reset_min       |
|     |          | 010, see one frame and send an old frame     |                                        |                       |
|     |          | again with a fresh header and a good CRC.    |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| R3  | serious  | A transmit reset alone returns lane 3's word | After any reset every copy equals the  | +test=reset_core,     |
|     |          | delay from 10 to 0 while APB still reads 10, | APB registers. The end of a core or    | +test=reset_tx,       |
|     |          | so lane 3 runs out of step with the other    | transmit reset makes the APB side send | +test=reset_apb       |
|     |          | lanes. A core reset alone does the same to   | that domain's configuration again, and |                       |
|     |          | the window start and the offsets.            | the domain does not play until it is   |                       |
|     |          |                                              | loaded.                                |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| R4  | moderate | With the delay line after the encoder, a     | The delay line holds 64-bit words and  | +test=delay_change    |
|     |          | change from 3 to 2 words at a frame boundary | their K flags ahead of the encoder. A  |                       |
|     |          | skips the next header, and a change from 2   | change applies at an output frame      |                       |
|     |          | to 3 repeats a trailer that was encoded for  | boundary. An increase inserts idle     |                       |
|     |          | the other running disparity.                 | words, and a decrease replaces every   |                       |
|     |          |                                              | frame that it cuts with idle words and |                       |
|     |          |                                              | counts it.                             |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| R5  | moderate | With a BX preset of 10, a BX reset loads 10  | One value serves both. A BX reset      | +test=orbit           |
|     |          | while the orbit check expects 0, so every    | loads BX_PRESET, and the orbit marker  |                       |
|     |          | later marker counts a slip and realigns the  | is expected at BX_PRESET and loads it  |                       |
|     |          | counters.                                    | on a slip.                             |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| R6  | moderate | Link 2 plays row 100 while it is reloaded.   | The two halves of a pair are written   | +test=reload          |
|     |          | The new first half is written in slot 6 and  | in consecutive write slots of one      |                       |
|     |          | the second half waits on ld_valid until slot | group, with no read between them. A    |                       |
|     |          | 11, so the reads at slots 7 and 9 send a new | half without a partner is written      |                       |
|     |          | first half with an old second half, a good   | alone and counted, and its outcome is  |                       |
|     |          | CRC and no flag.                             | specified.                             |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| R7  | moderate | An APB write of window start 1000 raises its | A held word never changes while its    | +test=apb_cut,        |
|     |          | request, and presetn asserts 1 ns later      | request is up, presetn included. The   | +test=reset_apb       |
|     |          | while the core synchronizer holds the        | cut transfer completes with the        |                       |
|     |          | request. The core copy takes 0 or a mix of   | written value when its destination     |                       |
|     |          | bits.                                        | runs. A destination in reset too takes |                       |
|     |          |                                              | its reset value, and the reset values  |                       |
|     |          |                                              | follow.                                |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| R8  | moderate | The unit estimates sum to about 15,200 cells | The sums are stated. The depth is set  | Run record of the     |
|     |          | per lane at depth 10 and 16,500 at depth 16, | after the first synthesis, the lane    | first lane synthesis  |
|     |          | against 22,000, while the lane footprint was | footprint is sized from the first      | at depths 10 and 16,  |
|     |          | sized for 22,000. The lane would then be 41  | placed area at 58% and the outline     | and the floorplan     |
|     |          | to 45% utilized against 58%.                 | follows. If the lane is still off, the | check of lane         |
|     |          |                                              | planned size is corrected. No logic is | utilization           |
|     |          |                                              | added to reach a size. At depth 16 the |                       |
|     |          |                                              | lane came to 9,797 cells, so its       |                       |
|     |          |                                              | planned size is corrected to about     |                       |
|     |          |                                              | 10,000.                                |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| R9  | minor    | The loop registers are clocked 35 ps early   | The flow repairs hold in shift mode,   | Sign-off hold check   |
|     |          | at FF. A scan hop from one of them to an     | and the loop registers sit at the end  | in shift mode at FF   |
|     |          | ordinary register has about 37 ps of clock   | of their chains.                       | on the stitched top   |
|     |          | to Q, short of the 35 ps offset plus 8 ps of |                                        |                       |
|     |          | hold uncertainty.                            |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| C1  | serious  | The R1 rule drops a frame that cannot start  | A frame may wait one word in steady    | +test=jitter,         |
|     |          | on the word after it becomes visible. With   | state and is dropped at a wait of two. | +test=workload        |
|     |          | tx_clk at exactly ten times the bunch clock  | After a restart, a transmit reset or a |                       |
|     |          | and 20 ps of jitter, visibility moves across | FIFO clear the lane resynchronizes,    |                       |
|     |          | a word edge from one crossing to the next. A | dropping frames until one starts with  |                       |
|     |          | frame that becomes visible one word earlier  | no wait.                               |                       |
|     |          | than the last must then wait one word, and   |                                        |                       |
|     |          | is dropped, so lanes lose frames in steady   |                                        |                       |
|     |          | state and miss 512 bits per crossing.        |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| C2  | serious  | The R2 fix clears the other side's pointer   | Each side clears only its own pointer, | +test=reset_core,     |
|     |          | asynchronously. A transmit reset then clears | and only once it sees the other side's | +test=reset_tx,       |
|     |          | the core side's write pointer while the core | clear request or acknowledge. The      | +test=reset_min       |
|     |          | side runs, and releases it out of step with  | sides exchange a four-phase request    |                       |
|     |          | core_clk. In the cycle of release some       | and acknowledge through synchronizers, |                       |
|     |          | pointer bits can take the next count while   | and a side runs again only after the   |                       |
|     |          | others stay 0, and the transmit side sends   | other side's acknowledge has fallen,   |                       |
|     |          | an entry that was never committed, with a    | so no pointer is cleared under a       |                       |
|     |          | good CRC.                                    | running side.                          |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| C3  | moderate | A pair is written in write slots 5 and 6 of  | A pair is started only if no restart   | +test=reload          |
|     |          | a group, and a BX reset takes effect between | takes effect before its second write.  |                       |
|     |          | the two writes. The restarted schedule reads | A restart is known four edges before   |                       |
|     |          | that link's row before the second write and  | the first slot that it changes, and a  |                       |
|     |          | sends a new first half with an old second    | pair that it would cut waits for the   |                       |
|     |          | half.                                        | first pair of write slots after it.    |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| C4  | moderate | The orbit check compares the counters with   | A marker is expected when the          | +test=orbit           |
|     |          | BX_PRESET at the edge that samples the       | counters, counting every restart       |                       |
|     |          | marker, while a restart takes effect six     | already sampled, would access slot 0   |                       |
|     |          | edges later. After one real slip aligns the  | of BX_PRESET six edges after the       |                       |
|     |          | counters to the marker, every later correct  | marker. Only a marker that misses this |                       |
|     |          | marker finds them six slots short, counts a  | is a slip.                             |                       |
|     |          | slip and restarts the lanes' start rule once |                                        |                       |
|     |          | per orbit.                                   |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| M1  | moderate | Found by the pipeline model. With tag        | The new slip is forwarded into the     | +test=bx_reset_slots, |
|     |          | checking on, link 0's second-half access     | link's first-half address registers    | pipeline model        |
|     |          | commits a new slip at edge s+2. A BX reset   | for accesses one and two edges after   |                       |
|     |          | sampled at edge s-3 puts slot 0 at edge s+3, | the commit.                            |                       |
|     |          | whose first-half address was computed at s+2 |                                        |                       |
|     |          | from the old slip. The first half is read    |                                        |                       |
|     |          | from the old row, its tag mismatches again   |                                        |                       |
|     |          | and the frame is realigned a second time.    |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+


Finding L1 came from the first routed top.  It is a conflict between two
targets, found by measuring the layout, and the plan's offsets were changed
as stated in the row.

+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| No. | Severity | Failing case                                 | Fix                                    | Covered by            |
+=====+==========+==============================================+========================================+=======================+
| L1  | serious  | The planned offsets of -100 ps (SRAMs) and   | The offsets are fixed at -30 ps (SS)   | The clock and offset  |
|     |          | -60 ps (loop registers) at SS cannot be      | and -18 ps (FF) for the SRAMs and -15  | checks of make        |
|     |          | built under the 350 ps insertion limit at    | and -9 ps for the loop registers. At   | signoff; the hold and |
|     |          | the top's registers. The clock enters on the | placement with ideal clocks the write  | hold-buffer checks at |
|     |          | west edge, and a branch to the farthest SRAM | data reach the SRAM inputs at least    | FF; the offset table  |
|     |          | ends about 270 ps after the port at SS, so   | 57.6 ps after the clock at FF, so      |                       |
|     |          | the registers would end near 370 ps. Built   | these offsets leave about 18 ps of     |                       |
|     |          | as latencies on one tree, they put the       | hold at every SRAM input. The SRAMs,   |                       |
|     |          | latest register at 486 ps.                   | the loop registers and the lanes get   |                       |
|     |          |                                              | branches of their own from the clock   |                       |
|     |          |                                              | mux.                                   |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| K1  | moderate | The specification's hold figures at the      | The figures are corrected in           | Sign-off hold at FF   |
|     |          | SRAM inputs leave out the SRAM's doubled     | *sunlight-inj Specification*, section  | and SS in both modes  |
|     |          | derate: with 55 ps of hold and 8 ps of       | 6. The offsets are kept, and hold at   | at the top, the flat  |
|     |          | uncertainty the fastest write data input     | the SRAM inputs is closed by repair,   | timing check and the  |
|     |          | misses by 5.4 ps at an offset of 0 ps, not   | which sign-off and the flat check      | hold-buffer check of  |
|     |          | 0.35 ps. With 5% OCV on the split branches   | time at every corner. A group is       | make signoff          |
|     |          | and the 20 ps tolerance, a member at FF may  | called early by its plan only.         |                       |
|     |          | end 2 ps after the registers, and the offset |                                        |                       |
|     |          | gives little hold relief.                    |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| K2  | moderate | Leaving shift mode is not defined. With      | *sunlight-inj Specification*, section  | The netlist run       |
|     |          | core_rst_n held low, a chip-enable register  | 11, gives the entry and exit sequence: | through shift mode    |
|     |          | left at 1 by the last shift clears only at   | clocks stopped low while test_mode     | (make shift-exit, in  |
|     |          | the next core_clk edge, where the SRAM,      | changes, resets asserted, scan_en      | make signoff): entry  |
|     |          | clocked early, writes one scan word. A       | changing only in shift mode, the       | in mid-playback, all  |
|     |          | test_mode change while a clock is high cuts  | functional clocks run for RESET_MIN    | 36 chains shifted,    |
|     |          | a pulse, since the muxes have no glitch      | before release, and the playback       | exit, reset values,   |
|     |          | protection.                                  | window reloaded after shift mode.      | ports refusing in     |
|     |          |                                              |                                        | reset, every PHY word |
|     |          |                                              |                                        | after the reload.     |
|     |          |                                              |                                        | Zero-delay, so pulse  |
|     |          |                                              |                                        | cuts at the muxes are |
|     |          |                                              |                                        | not simulated.        |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| K3  | minor    | The plan puts the ordinary registers at      | The lane branch's reach and the        | The clock check and   |
|     |          | about 300 ps and the lanes' registers at     | register aim that follows from it are  | offset table of make  |
|     |          | most 70 ps later, which needs the lane       | stated in *sunlight-inj                | signoff (insertion,   |
|     |          | branch to reach lane 7, 466 um from the      | Specification*, section 2, with the    | skew and the lanes'   |
|     |          | port, within about 250 ps at SS, faster than | measured figures. The lanes' registers | lead at SS and FF)    |
|     |          | the 270 ps taken by the nearer SRAM branch.  | may end up to 80 ps after the ordinary |                       |
|     |          | No budget for that branch is given.          | registers, inside the 100 ps skew      |                       |
|     |          |                                              | limit.                                 |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| E1  | serious  | The BX counter's event gates are shared:     | The layout script moves only the gate  | Equivalence of        |
|     |          | the and of the event and the run signal also | inputs that serve the counter alone,   | revision 2 (equiv and |
|     |          | feeds restart_q, and the and of the inverted | found by simulating its cone, and      | rtl) against the      |
|     |          | event and run also feeds slip_event_q.       | gives the shared hold term an and of   | patched RTL; the      |
|     |          | Moving those gates to the held enable, as    | its own for the counter's inputs, so   | script's simulation   |
|     |          | first planned, drops the restart of a BX     | restart_q and slip_event_q keep the    | of each next state    |
|     |          | reset at 0xFFFF and counts a slip when both  | original nets.                         |                       |
|     |          | pulses meet at 0xFFFF.                       |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| E2  | serious  | The planned held enable depends on the       | The held enable is made from the       | Setup at SS in        |
|     |          | incrementer's carry into bit 15, which       | or-ripple's prefix of bits 0 to 8 and  | revision 2's sign-off |
|     |          | settles 548 ps after the edge at SS, and it  | a tree of spares over bits 9 to 15,    | and the run record of |
|     |          | drives the head of the and-chain of bits 0   | joined last by an AO22, all from the   | release 1.2           |
|     |          | to 8, which needs it by about 450 ps. Setup  | group nearest the counters             |                       |
|     |          | misses by 150 to 220 ps.                     | (*Specification*, section 14.3).       |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| E3  | moderate | The read strobe runs from apb_psel to        | Bit 1 takes the word 0 decode anded    | Hold in shift mode at |
|     |          | apb_prdata[1] through two cells and the new  | with bit 0's old next value, which is  | FF in revision 2's    |
|     |          | AO22. In shift mode the ports are timed      | the read strobe wherever word 0 is     | sign-off              |
|     |          | against scan_clk, which reaches the read     | read and settles late.                 |                       |
|     |          | data registers 132 ps later, so hold misses  |                                        |                       |
|     |          | by 58 to 87 ps at FF.                        |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| E4  | moderate | The interface document gives ID 0x534E4A31   | *Interface*, section 10.1, gives both  | +test=saturate on the |
|     |          | and says every counter wraps, so a           | revisions keyed by the ID value.       | patched RTL           |
|     |          | testbench written from it expects wrapping.  |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| E5  | moderate | The revision 2 bench had no patch, a         | eco/rev2 holds the testbench patch,    | make rev2-source in   |
|     |          | thirteenth run broke the bench rule of       | make rev2-source fails when a patch is | CI and revision 2's   |
|     |          | twelve, and the shift-mode run checks the    | missing or does not apply, the         | bench and shift-mode  |
|     |          | old ID.                                      | saturation run is an extra bench, and  | netlist run           |
|     |          |                                              | the shift-mode run reads the patched   |                       |
|     |          |                                              | package.                               |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| E6  | minor    | The decodes of the read multiplexer lie      | None needed: slews stay under 260 ps   | Slew in revision 2's  |
|     |          | 125 um from the group by the read data       | at SS, and setup of pclk has over      | sign-off              |
|     |          | registers, so two new wires cross the middle | 3 ns to spare.                         |                       |
|     |          | band.                                        |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| E7  | minor    | Every spare cell and tie net is dont_touch,  | The script lifts dont_touch on each    | The layout script's   |
|     |          | so the rewiring is refused.                  | cell and net it rewires and sets it    | run                   |
|     |          |                                              | again.                                 |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| E8  | minor    | The plan names three inputs of a four-input  | Every spare pin is named with its net  | Equivalence of        |
|     |          | AO22, and an input left on the tie net reads | in *Specification*, section 14.3, and  | revision 2; the frozen|
|     |          | 0. The count of rerouted nets is off.        | the script writes the nets it routes   | check's rerouted nets |
|     |          |                                              | again.                                 |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| E9  | minor    | The west spare groups are said to stand      | The specification now says that they   | The floorplan check's |
|     |          | 16 um in from the west edge, but their west  | are centred 16 um in from the core's   | spare regions         |
|     |          | cells are 14.1 um from the die's edge.       | west edge.                             |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| S1  | serious  | The interface gave RESET_RELEASE as 2 edges  | RESET_RELEASE is given per clock (3    | The testbench checks  |
|     |          | and the core running from edge r+2 after     | edges in core_clk, 2 in tx_clk and     | of the core release   |
|     |          | core_rst_n, and had no ID for revision 3.    | pclk), section 4 of the Interface      | edge and of ID in     |
|     |          | With three stages the core runs from edge    | states the core release edge, and a    | every run that reads  |
|     |          | r+3, so a check of core logic at r+2 written | revision 3 row names ID 0x534E4A33.    | it                    |
|     |          | from the interface fails.                    |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| S2  | minor    | Sections 7.2, 8, 9.2 and 9.3 of the          | Each passage names the stage count of  | Reading only          |
|     |          | specification, the integration notes and a   | its clock, and section 8 gives 46      |                       |
|     |          | constraint comment still described two       | core_clk cycles (41.0 ns).             |                       |
|     |          | stages, and the minimum reset count in       |                                        |                       |
|     |          | core_clk was 44 cycles.                      |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| S3  | serious  | Nothing checked that the third stage exists. | The crossing entries are split by      | crossings at          |
|     |          | The testbench passed the two-stage RTL       | destination and those into core_clk    | sign-off, make        |
|     |          | unchanged, no crossing entry set a stage     | require three stages. The synchronizer | sync-stages and its   |
|     |          | count, and the synchronizer check matched    | check pairs every consecutive stage    | negative cases, the   |
|     |          | only stage1_q and stage2_q, so the path from | and computes the MTBF from the         | testbench latency     |
|     |          | stage 2 to stage 3 was neither placed nor    | resolution time of each path. The      | checks                |
|     |          | timed.                                       | testbench checks latencies that only   |                       |
|     |          |                                              | three stages give.                     |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| S4  | note     | The scan stitch kept only stage1_q off the   | The layout chains the stages of each   | The floorplan and     |
|     |          | end of a chain. In a three-stage             | synchronizer in order and keeps every  | scan check            |
|     |          | synchronizer stage2_q also resolves, and a   | stage but the last off a chain's end.  |                       |
|     |          | chain ending there loads it with the scan    |                                        |                       |
|     |          | output.                                      |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| S5  | note     | sync_bit and reset_sync build two stages for | No instance uses another value. The    | crossings at          |
|     |          | any STAGES other than 3, so a wrong value    | crossing entries and make sync-stages  | sign-off, make        |
|     |          | builds silently.                             | fail a core_clk synchronizer with      | sync-stages           |
|     |          |                                              | fewer than three stages.               |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| G1  | serious  | The first north layout placed load port pins | The pin placer now excludes 2 um on    | The floorplan check   |
|     |          | on the M5 tracks beside core_clk, 48 nm from | each side of the clock pin, and the    | and its               |
|     |          | it, and 42 pins within 2 um, under the       | floorplan check holds the entry on the | clock_entry_moved     |
|     |          | flow's own two-track pin spacing.            | array's centre line with no pin within | case                  |
|     |          |                                              | 2 um.                                  |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| G2  | serious  | The north entry's first routed layout missed | Every candidate is judged by the flat  | make check-clocks on  |
|     |          | both aims of the release: 325.5 ps of        | check on its routed layout             | each try and in the   |
|     |          | insertion and 76.5 ps of skew at SS, flat.   | (Specification, section 16.2). A miss  | release run           |
|     |          | The tree stage had compared the placement    | of an aim is listed with its figure    |                       |
|     |          | estimate with the aims, and the flat figure  | among the release's open items.        |                       |
|     |          | runs about 23 ps above the flow's latest     |                                        |                       |
|     |          | register.                                    |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| G3  | serious  | No check held the aims: the clock check knew | The clock check reports                | make check-clocks and |
|     |          | only the limits of 350 and 100 ps, so a      | core_clk_insertion_aim (315 ps, SS)    | check-clocks-negative |
|     |          | layout at 325.5 and 76.5 ps passed every     | and core_clk_skew_aim (65 ps, SS and   |                       |
|     |          | check.                                       | FF), and its negative case delays one  |                       |
|     |          |                                              | top register's clock.                  |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| G4  | serious  | The floorplan targets still listed core_clk  | core_clk moves to the north edge's     | The floorplan check   |
|     |          | on the west edge, so the pin-side check      | list, beside its own clock_entry       | in CI                 |
|     |          | would fail the north entry.                  | target.                                |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| G5  | minor    | Comments of the layout scripts still         | The comments follow the north entry.   | Reading only          |
|     |          | described the west entry, the 466 um branch  |                                        |                       |
|     |          | and the lead's release 2.0 figures.          |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| G6  | minor    | The top's LEF, the specification's sections  | Each passage is updated from the       | make abstracts, the   |
|     |          | 2, 3, 3.1 and 6, the integration notes' pin  | release run's layout, and the LEF and  | committed views       |
|     |          | and clock tables and the offset table        | offset table are regenerated from it.  | check, the offset     |
|     |          | describe the west entry. The integration     |                                        | table check           |
|     |          | notes also gave scan_clk at y = 119.00 um,   |                                        |                       |
|     |          | against 106.51 um in the layout.             |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| G7  | note     | The first north placement had 5,906.0 um2 of | The release run's cell figures are     | The cell and          |
|     |          | top cells against 5,483.9 um2 in release     | recorded beside release 2.0's.         | floorplan checks      |
|     |          | 2.0, from the same netlist, within the       |                                        |                       |
|     |          | utilization target.                          |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| H1  | serious  | The plan's 20 ps target and 15 ps threshold  | The target is restated from the        | A sweep of the lane   |
|     |          | take the sum of the two margins as fixed at  | reachable steps in *Specification*,    | lead in 2 ps steps at |
|     |          | 51 to 58 ps. The tries in *Core clock entry  | section 7.6, and in *Lane core clock   | the top's tree stage, |
|     |          | of release 2.1: candidates and tries* give   | tree of release 2.1*. At a lead of 85  | with the clock check  |
|     |          | 48.0 ps (injector-entry-2) to 61.5 ps        | ps the lanes' latest register must     | on each (not run)     |
|     |          | (injector-entry-4 and injector-entry-7), and | come at least 26.1 ps earlier at SS    |                       |
|     |          | the sum falls about 0.8 ps per picosecond of | and 8.3 ps earlier at FF behind the    |                       |
|     |          | lane lead, which trades about 1.7 ps of      | top's driver. A finer register delay   |                       |
|     |          | insertion for 2.5 ps of skew. The lead moves | at the top, from a smaller delay cell  |                       |
|     |          | in steps of one buffer, and the steps either | or a sized last buffer, would let the  |                       |
|     |          | side of the aims are 71 ps (316.5 / 79.0 ps) | lead move freely and bring the need to |                       |
|     |          | and 85 ps (307.4 / 91.1 ps). A lane that     | about 16 ps.                           |                       |
|     |          | ends X ps earlier lowers only the skew. At a |                                        |                       |
|     |          | lead of 71 ps the insertion aim stays missed |                                        |                       |
|     |          | by 1.5 ps for any X, and at 85 ps the skew   |                                        |                       |
|     |          | aim needs X of at least 26.1 ps at SS and    |                                        |                       |
|     |          | 8.3 ps at FF. Exactly 20 ps gives 316.5 /    |                                        |                       |
|     |          | 59.0 or 307.4 / 71.1 ps, one aim missed      |                                        |                       |
|     |          | either way. The stop stands and is stronger, |                                        |                       |
|     |          | since trial 1b, the nearest, gains 10.3 ps   |                                        |                       |
|     |          | at SS and 8.1 ps at FF behind a BUFx12.      |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| H2  | moderate | The shift-gap row of *Lane core clock tree   | The row is corrected and labelled,     | Lane shift hold at FF |
|     |          | of release 2.1* was timed from ideal edges   | with the gap from ideal edges and      | at lags of 40 and 120 |
|     |          | under the model's constraints, not as the    | behind a BUFx4 on both pins. For any   | ps behind the top's   |
|     |          | shift constraints place the clocks. The      | later lane change, the lane's shift    | driver, and the flat  |
|     |          | lane's shift constraints drive both clock    | constraints are to drive its clock     | shift check           |
|     |          | pins with a BUFx4, and under them 1b's core  | ports with the top's driver cell in    |                       |
|     |          | tree comes later, not earlier. At SS its     | place of the BUFx4. That change is not |                       |
|     |          | latest register comes at 153.4 against 142.1 | made, since no layout follows.         |                       |
|     |          | ps and its mean at 147.6 against 139.9 ps,   |                                        |                       |
|     |          | and at FF its latest at 92.0 against 89.5    |                                        |                       |
|     |          | ps. The gap thus shrinks by 7.7 ps (SS) and  |                                        |                       |
|     |          | 0.7 ps (FF), where the record said it grows  |                                        |                       |
|     |          | by 21.6 and 13.7 ps. 1b's added hold buffers |                                        |                       |
|     |          | come from the wider core spread at FF (13.8  |                                        |                       |
|     |          | against 9.4 ps), not from the gap. With a    |                                        |                       |
|     |          | BUFx12 or BUFx16f on both pins, the lag at   |                                        |                       |
|     |          | the window's top of 120 ps and 8 ps of hold  |                                        |                       |
|     |          | uncertainty, hold at FF at                   |                                        |                       |
|     |          | u_framer.select_data[16]/D is -0.03 / -0.61  |                                        |                       |
|     |          | ps in 1b, against +9.2 / +9.0 ps in release  |                                        |                       |
|     |          | 2.1, whose own lane check reports +8.04 ps.  |                                        |                       |
|     |          | The delivered lag of at most 62.8 ps at FF   |                                        |                       |
|     |          | still passes by 57 ps, so no target breaks   |                                        |                       |
|     |          | today.                                       |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| H3  | moderate | 1b would deepen the flat shift-hold miss at  | The top's repair on routed wires pads  | Flat timing in shift  |
|     |          | lane 7's scan outputs at FF, -5.9 ps in the  | outputs driven from lane registers     | mode at FF            |
|     |          | release run of 44f2d05, to about -19 ps. The | against the flat check's own           |                       |
|     |          | launching registers u_in.input_data[229] and | reference. This fix is made in commit  |                       |
|     |          | [79] lie on the ungated tree and move from   | 11e00c3. The repair on routed wires    |                       |
|     |          | 79.2 to 61.8 ps behind a BUFx12 at FF, 17.4  | now times every output flat and        |                       |
|     |          | ps earlier (22.2 ps from an ideal edge). The | buffers each output that has less than |                       |
|     |          | flat check's port reference, the register    | 10 ps of margin, whoever drives it.    |                       |
|     |          | nearest the mean over 38,734 registers,      |                                        |                       |
|     |          | moves only about 4.3 ps earlier. Every       |                                        |                       |
|     |          | lane's two core-chain scan outputs lose      |                                        |                       |
|     |          | about 13 ps.                                 |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| H4  | moderate | Shift-mode hold between scan_clk and         | Hold at the scan flops' D pins between | The chain check, lane |
|     |          | scan_clk_tx lands only on functional D pins, | the two clocks is to be cut in the     | sign-off and the      |
|     |          | which shift mode deselects with scan_en held | lane's shift constraints and in the    | crossing slack of     |
|     |          | at 1. The SDFH cells carry an unconditional  | top's shift and flat constraints, with | each trial            |
|     |          | hold check on D, so the repair pads paths    | a written reason and the chain check   |                       |
|     |          | from the FIFO to the framer inside the 891.1 | behind it. The fix is not made, since  |                       |
|     |          | ps crossing bound. In 1b 8 BUFx2 cells,      | no layout follows.                     |                       |
|     |          | 234.5 ps at SS, stand before                 |                                        |                       |
|     |          | select_data[20]/D. The record's crossing     |                                        |                       |
|     |          | comparison is confounded. Of the 31.3 ps     |                                        |                       |
|     |          | that the worst path lost (813.0 to 844.3     |                                        |                       |
|     |          | ps), 22.7 ps is the launching flop's         |                                        |                       |
|     |          | clock-to-output, since stored[526] is LVT at |                                        |                       |
|     |          | 59.9 ps in release 2.1 and RVT at 82.6 ps in |                                        |                       |
|     |          | all three trials, a choice of the repair.    |                                        |                       |
|     |          | Only about 8.6 ps comes from padding and     |                                        |                       |
|     |          | logic, and 1a's failure by 0.04 ps cannot be |                                        |                       |
|     |          | laid on the tree alone.                      |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| H5  | note     | The derivation left out the pin over the     | The structure is added to the table of | A tree-stage trial    |
|     |          | gates once the root buffer is removed.       | *Specification*, section 7.6, with     | with the top's drop   |
|     |          | *Specification*, section 7.6, said that a    | this estimate, and the sentence on the | wire modelled (not    |
|     |          | pin over the centroid saves under 0.5 ps,    | pin's place is corrected.              | run)                  |
|     |          | which holds only with the root kept. Without |                                        |                       |
|     |          | it the trunk carries 20 fF and costs 17.5 ps |                                        |                       |
|     |          | from an ideal edge in 1a. In 1a's database   |                                        |                       |
|     |          | with the pin moved to (18.0, 73.0) um the    |                                        |                       |
|     |          | latest register comes at 88.3 ps from an     |                                        |                       |
|     |          | ideal edge, 104.6 ps behind a BUFx12 and     |                                        |                       |
|     |          | 100.6 ps behind a BUFx16f. That is 22.5 and  |                                        |                       |
|     |          | 24.6 ps better than release 2.1, the only    |                                        |                       |
|     |          | structure above 15 ps. It needs an area pin, |                                        |                       |
|     |          | so the trunk moves into the top's M6, at     |                                        |                       |
|     |          | 0.61 times the resistance of M5, which       |                                        |                       |
|     |          | leaves roughly 114.5 ps behind a BUFx12, a   |                                        |                       |
|     |          | gain of about 12.6 ps.                       |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| H6  | note     | The gain behind a BUFx12 is the right kind   | *Lane core clock tree of release 2.1*, | The top's tree stage  |
|     |          | of measure, but the stand-in overstates it.  | section 6, says that the stop rule     | with the candidate    |
|     |          | It leaves out the top's wire to the pin, the | uses the gain that the top sees behind | lane's model (not     |
|     |          | AND gate's input, the driver's input slew    | its driver, because that gain is what  | run)                  |
|     |          | and a top buffer that may drive two lane     | enters the margins.                    |                       |
|     |          | pins 49 um apart. Each adds its resistance   |                                        |                       |
|     |          | times the 15.2 fF that each pin gains, so    |                                        |                       |
|     |          | 10.3 and 12.1 ps are upper bounds. In the    |                                        |                       |
|     |          | model's own terms 1b gains 18.1 ps (17.2 ps  |                                        |                       |
|     |          | without the derate), above 15 ps.            |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+
| H7  | note     | Figures did not agree. 91 ps times 1.05 is   | The figures are corrected in           | Reading only          |
|     |          | 95.6 ps, not 96.9 ps, which is 92.3 ps in    | *Specification*, section 7.6, and in   |                       |
|     |          | the model. The root of 1c switching at 34.6  | *Lane core clock tree of release 2.1*, |                       |
|     |          | ps was set against the routed 24.5 ps, while | sections 3 and 6, and the five runs    |                       |
|     |          | the tree-stage figure of release 2.1 is 26.6 | are listed in its section 7.           |                       |
|     |          | ps, so the loss is 8.0 ps and not 10.1 ps.   |                                        |                       |
|     |          | The 7.4 fF pin load is the tree-stage        |                                        |                       |
|     |          | figure, against 5.8 fF routed. 1b's stage    |                                        |                       |
|     |          | log shows the core_clk mean later than       |                                        |                       |
|     |          | release 2.1 (131.6 against 128.2 ps) under   |                                        |                       |
|     |          | the stage's constraints, which the record    |                                        |                       |
|     |          | left out. Five runs were missing from the    |                                        |                       |
|     |          | record's section 7, with all gates and       |                                        |                       |
|     |          | non-leaf buffers upsized (108.7 to 125.8     |                                        |                       |
|     |          | ps), the gates split in two as ICGx5 (99.6   |                                        |                       |
|     |          | to 126.9 ps), in three as ICGx5 (101.9 to    |                                        |                       |
|     |          | 122.2 ps) and in three as ICGx8DC (108.0 to  |                                        |                       |
|     |          | 135.0 ps), and the gates moved to the pin    |                                        |                       |
|     |          | before the repair (83.9 to 102.7 ps).        |                                        |                       |
+-----+----------+----------------------------------------------+----------------------------------------+-----------------------+

2. Protocol Models
==================

Two Murphi models check the ordering rules of the slot scheduler: the
accesses of one group of seven slots for two links, the restarts, the orbit
check, the load pairing and the tag redirect.  They leave out the lane
transmit side, the FIFO clear handshake, the status counters and the core
reset.  The models confirmed the fixes of C3 and C4 (findings M2 to M4) and
the load wait (M5), which are listed in *sunlight-inj Specification*,
section 13.2.  Only M1 showed a fault of the rules, and it is listed in the
table above.

3. Checked and Found to Hold
============================

The following parts were worked through in the first review and found to hold:

* the 28-slot schedule, with 16 reads per crossing and each second half two
  edges after its first half
* the redirect arithmetic and the load address fields
* 512 payload bits per lane and crossing
* the steady-state header latency of 22.8 ns
* the depth of the lane FIFO
* both memory-loop stages at SS and the scheduled offsets at FF
* the pin counts against the edges and routing over the SRAMs on M5 to M7
* the aspect ratio of 1.2 and the split of the IR-drop limit between levels

The following parts were worked through in the review of the lane's core_clk
tree and found to hold:

* no scan chain has both a core-side and a transmit-side segment, since the
  4,251 scan links between registers all stay in one clock domain and 4
  more come from ports
* the shift lag at the lane pins moves by only 1 to 2 ps over the trials
  (92.1 to 95.8 ps at SS, 59.2 to 62.8 ps at FF), inside 40 to 120 ps
* the crossing bound of 891.1 ps ignores clock latency
* the hold buffers of trial 1b, 4.33% of the cell area at the tree stage
  and about 5.3% once routed, against 10%
* the placement utilization, which stays at 58.3%, and the die, at
  3,963 um2 against 4,000 um2
* the spare groups' reach, since no register moves
* the transmit tree, which no trial changes
* the model's clock arcs, which move alike at 20 ps of input slew (+3.9
  against +4.3 ps)
* the flat port reference in func mode, which moves about 11 ps earlier at
  SS and so only helps hold at the outputs
* the gates' row of trial 1b, which gives 116.4 to 119.7 ps behind a
  BUFx12 anywhere from y = 98.5 to 75 um, and all five gates as ICGx8DC,
  which give 117.9 ps behind a BUFx12 with 31.5 fF on the pin
