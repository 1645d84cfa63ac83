# sunlight-inj

sunlight-inj is an orbit-synchronous playback injector in ASAP7. It replays
a recorded 256-crossing window of link data into eight transmit links at the
40.079 MHz bunch-crossing rate, one 512-bit frame per link and crossing, so
that downstream trigger boards can be tested with real collision data. The
top level `injector` holds 16 banks of 256 x 256 SRAM, a 256-bit load port,
the slot scheduler with its scheduled-skew memory loop, and an APB slave.
The partition `lane` is hardened once and placed eight times along the south
edge. Each lane frames, CRC-protects, delays and 8b/10b-encodes its link and
drives an 80-bit word to its PHY at 400.8 MHz. The core clock is 1122.2 MHz.

![Routed top level with its eight lanes](doc/figures/injector_routed.png)

## Status

**Release 2.2 (commit 1cf1823) is signed off: SIGNOFF PASS on the lane
and on the top.** One clean `make signoff` of 1cf1823, with the locked
limits beside it, passed every check of the sign-off command on both
levels (lane 28, top 30), and `signoff run --release` passed on both
(lane 29, top 31). Every own target script passed but the clock check,
which reports one aim:

* **core_clk skew aim (open):** 72.0 ps at SS, flat, against the aim of 65
  ps (limit 100 ps); 57.4 ps at FF meets it. The insertion aim is met
  (313.1 ps at SS against 315 ps).

It is in `signoff/pending`, which holds nothing else. Release 2.2 makes a
pair written through the load port whole across a core reset (the write
bus keeps the chip enable of the pair's second write at the first edge in
reset), opens every reserved M7 track in the top's abstract, checks the
reservation on the routed layout and in the abstract, and times the lanes
in CI's early check of the top from the lane's placed models at SS, TT and
FF ([runs/release-2.2.rst](runs/release-2.2.rst)). The bench that the
sign-off command runs cuts a pair by a core reset in reset_core and
accepts the row only whole old or whole new, and `make
sim-pair-cut-negative` shows that reset_core fails on two bad write buses.
The commits after 1cf1823 change documents, records and this README, and
add a second bench, offset_apply, in which every crossing boundary is a BX
reset, so that each new core copy is applied at a restart (specification,
section 13.1). They change no RTL, constraint or flow input, and the
release run of 1cf1823 did not run that bench. With it, `signoff run
--only lock,design,bench,mutants,coverage` of 955b11c on the top passed
with the figures of the release run: mutants 93.3 / 90% with the same four
survivors, coverage 99.1 / 98.0%. The sign-off command's bench check runs
the main bench alone, and its coverage and mutant checks run both. `signoff
run --only coverage,mutants` on a copy whose slot scheduler halves link 0's
offset at a restart failed both checks on offset_apply, and `make
sim-offset-apply-negative` builds that fault in CI. RTL freeze of revision
3 is commit 7e72c5f; the pair mend is be5f50a.

Release 2.1 (66f704d) met every target but missed its two clock aims.
Releases 2.0 (1a5ab6e), 1.2 (cb4269b), 1.1 (f421dc1) and 1.0 (bb1d83a) are
signed off. Each release and its changes are recorded in
`runs/release-*.rst`. The table below gives the release run of 1cf1823.

| Target | Specification | Release 2.2, run of 1cf1823 (release 2.1 in brackets) | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | slack >= 0 | lane +69.2 ps (the same), top +102.6 ps (+104.7) | sign-off |
| Hold at FF (and SS, TT), every mode | slack >= 0 | lane +7.6 ps (the same), top +9.7 ps (+8.8) | sign-off |
| Flat timing over both levels, SS and FF, both modes | slack >= 0 | func: setup +44.5 ps at SS (+66.3), on the input ttc_bx_reset, hold +26.2 / +8.1 ps at SS / FF (+27.1 / +8.1); shift: hold +26.2 / +9.7 ps (+33.1 / +10.3); every register of both levels clocked | own check |
| core_clk insertion, top registers | <= 350 ps; aim 315 ps at SS | 313.1 ps at SS (316.5), aim met; 213.0 ps at FF (209.5) | own check, flat |
| core_clk skew outside the scheduled groups | <= 100 ps; aim 65 ps at SS and FF | 72.0 / 57.4 ps at SS / FF (79.0 / 65.4), **aim missed at SS** | own check, flat |
| core_clk insertion, lane registers | <= 600 ps | 367.6 ps at SS (374.7) | own check, flat |
| tx_clk insertion and skew | <= 350 ps, <= 80 ps | 221.6 to 223.5 ps and 4.1 ps at SS (222.2 to 223.7 ps, 4.1 ps) | own check, flat |
| Shift lag, tx_clk pin after core_clk pin, each lane | 40 to 120 ps | 93.1 to 97.0 ps at SS (92.1 to 95.8), 60.4 to 63.6 ps at FF (59.2 to 62.8) | own check |
| Scheduled offsets, each member | within 20 ps of plan, within 150 ps | SRAMs -30.6 to -24.7 ps at SS (plan -30), loop -5.1 to +4.6 ps (plan -15) ([doc/offsets.rst](doc/offsets.rst)) | own check, flat |
| core_clk entry (specification, section 16) | north edge, within 0.5 um of the array's centre, no pin within 2 um | x = 196.716 um against 196.722 um (the same) | floorplan check |
| Reserved M7 tracks | every third M7 track free over the block | all 2,050 free in the routed GDS and open in the abstract | own check |
| Payload per lane and crossing | 512 bits | 512 bits | bench, sign-off |
| Header latency at word delay 0 | <= 30 ns, spread <= 2.495 ns | 17.822 ns in every run that prints it | sign-off |
| Die area (goals) | lane <= 4,000 um2, top <= 130,000 um2 | lane 3,963.5 um2, top 129,388.0 um2 (the same) | sign-off |
| Utilization at placement | lane 58%, top 46% | lane 59.1%, top 44.9% with the lanes at footprint (45.9%) | floorplan check |
| Channels between lanes | <= 12 um | 10.01 um | floorplan check |
| SLVT share | <= 35% | lane 1.9%, top 9.8% (9.3%), whole 4.2% (the same) | own check |
| Hold buffers | < 10% of cell area | lane 4.80%, top 5.35% (4.40%) | own check |
| Spare cells and reach | 0.8 to 2.0% of cell area; lane <= 45 um, top <= 150 um | lane 1.14%, 34.8 um; top 1.23%, 67.2 um (1.14%, 66.8 um) | own check |
| Synchronizer stages (specification, section 9.3) | within 10 um, one cell, 30 ps (core_clk) or 500 ps | at most 2.3 um, one cell, 21.8 ps (2.3 um, 22.0 ps) | own check |
| MTBF at SS and 100 C (specification, section 9.4) | injector >= 4,000 years, chip >= 1,000 years | 1.2e14 and 2.9e13 years (1.1e14 and 2.7e13) | own check |
| Static IR drop | <= 3% per rail | top 0.91%, lane 0.23% (0.78%, 0.23%) | sign-off |
| Power at SS on the workload | reported | 158.2 mW, of which the lanes 8 x 2.06 mW and the clock network 2.79 mW (158.3 and 2.88 mW) | sign-off, `make power-levels` |
| DRC, LVS, router | clean | clean at both levels | sign-off |
| Coverage, lines / branches | 90% | top 99.1 / 98.0%, lane 97.9 / 95.8% | sign-off, CI |
| Mutants, all / control | 85% / 70% | top 93.3 / 90% (the same), lane 93.3 / 90% (the same) | sign-off, CI |
| Scan shift, 36 chains; shift mode in mid-playback | every chain shifts; every word after the reload | 38,697 flops; 20,952 words and 271 frames on 8 lanes | own checks |
| Top models, both modes | shift ports timed from the model, func arcs unchanged | 36 scan ports at SS, TT and FF; 2,056 func and 2,098 shift arcs equal | own check |
| No unknown control output after reset | four-state simulation | 16,314 checks, none unknown | own check on the RTL |
| Placed cells | about 140,000 in all in the corrected plan (22,000 a lane in the statement of work) | lane 12,306, top 41,667 (44,947), all 140,115, spares apart | own check |

## Building and signing off

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 with pytest, rumur (for `make model`
only), ngspice with the kit's BSIM-CMG model (for `make mtbf-deck` only), the
four tools named in [tools/README.rst](tools/README.rst), and the sign-off
command `signoff`. Only `signoff`'s SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane flow through placement with its equivalence proof, the bench on two bad write buses and the second bench on a bad start offset, `signoff run --early` on both levels (the top's on its synthesized netlist, with the lanes timed by models written from the lane's placement at SS, TT and FF), and the floorplan checks with their negative cases |
| `make signoff` | both levels to GDS and hand-off views, the sign-off command on the lane and on the top, then the project's own target scripts |
| `make signoff-scripts-negative` | every own check on its bad inputs, each of which must fail |
| `make release-views` | the hand-off views of both levels in `build/release`, with a manifest |
| `make abstracts`, `make offset-table-update` | copy the built LEF and Liberty models to `views/` and write `doc/offsets.rst`, both of which sign-off and `make offset-table` compare |
| `make sim`, `make sim-4state`, `make model` | every bench run in two- and four-state simulation; the Murphi models of the slot scheduler |
| `make sim-pair-cut-negative` | the bench's reset_core on two bad write buses (`tests/cases/pair_cut`), each of which must fail |
| `make sim-offset-apply-negative` | the second bench, offset_apply, on a slot scheduler that halves link 0's offset at a restart (`tests/cases/offset_apply`), which must fail |
| `make sync-stages`, `make mtbf-deck` | synchronizer placement and MTBF; the circuit simulation behind the MTBF figures |

A release is built from a clean checkout of its commit, with the locked
limits beside it, by `make signoff`, then `signoff run --release` on each
level and `make release-views`. Release 2.2 builds from 1cf1823, 2.1 from
66f704d, 2.0 from 1a5ab6e, 1.2 from cb4269b (its metal-only change of the 1.1 top is part
of that commit's flow), 1.1 from f421dc1 and 1.0 from bb1d83a. `.ci/run`
installs what CI uses and calls `make ci`. A rehearsal of 955b11c on a
clean clone beside the locked limits, with an empty HOME, passed in 22.7
minutes, its first five minutes beside another function run of the top.
Its top mutant check ran offset_apply, and sim-offset-apply-negative
failed the bench on the bad start offset as it must. `build/` may be a
link to a cache folder, and make rebuilds every result in it from
committed files.

## Weaknesses

* The clock margins: release 2.2 leaves 36.9 ps under the insertion limit
  and 28.0 ps under the skew limit at SS, and misses the 35 ps margin of the skew aim
  (above). The lane lead trades about 1.7 ps of insertion for 2.5 ps of
  skew, in steps of one delay buffer.
* The top's hold slack at FF is +9.7 ps, and the lane's setup slack at SS
  +69.2 ps. The flat functional setup at SS fell from +66.3 to +44.5 ps
  with the top's new layout. Its worst path runs from the input
  ttc_bx_reset, whose budget counts from the clock of a lane register (358
  ps at SS), through five hold buffers to u_slot_sched.bx_reset_q.
* The loop registers' offsets at SS lie up to 19.6 ps from their plan of
  -15 ps, 0.4 ps inside the 20 ps tolerance (9.5 ps in release 2.1).
* The testbench cannot tell the lane's clear-acknowledge and read-pointer
  synchronizers at two stages from three at its ports; the crossing check's
  stage count and `make sync-stages` cover them
  ([tb/README.rst](tb/README.rst), section 4).
* The latency checks hold at the nominal clock periods only, and the
  header latency across runs comes from the nominal-clock runs, which all
  print 17.822 ns (spread 0).
* The MTBF figures rest on a simulation of SDFHx1 alone, with rates that
  are upper bounds from the specification; the reset synchronizers'
  release through the reset pin was not simulated.
* The SRAMs have a typical view only: their timing at SS and FF uses a
  doubled derate, their power is an estimate, and DRC and LVS treat them as
  black boxes, since the kit has no layout of them.
* The lane holds about 12,300 cells, not the 22,000 of the statement of
  work; the specification gives the measured size, and no logic was added
  to reach a size.
* The CI equivalence proof runs with scan held off; the scan shift
  simulation and the netlist run through shift mode, which has no cell
  delays, cover the chains, and hold in shift mode is left to static timing.
* The top's models carry unconditional arcs: the chip times the scan_clk
  arcs in its shift mode only and holds scan_clk at 0 in its functional
  mode.
* The sign-off IR report gives only the worst place per rail, so the drop at
  the core_clk entry's mux is not given apart.
* The second bench applies core copies only at restarts that keep the slot
  phase, with tag checking off, word delay 0 and no reloads, and during
  playback it writes OFFSET_L and WINDOW_START alone. A crossing that mixes
  copies after an offset write shows only on the link whose offset changed.
* Only reset_core loads a row near a core reset, so only it exercises the
  strict row check. The scoreboard takes every load accepted within 100 ns
  before a core reset as possibly lost, and the edge at which a cut pair
  turns from old to new, which the interface leaves free, is not checked.
* The top's abstract was not tried in a chip route. Its M7 obstructions
  lie at the least spacing from the reserved tracks. The reservation on
  the routed layout and in the abstract needs a routed build, so CI checks
  it on the placed DEF alone.
* The lane's transmit tree is 18.6 ps slower than in release 1.0, because it
  has one more buffer level behind the root
  ([runs/lane-tx-tree-1.rst](runs/lane-tx-tree-1.rst)); it stays inside the
  limits.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: floorplan, clocking, units, schedule, formats, resets, crossings, offsets, budgets, test plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, clocks and modes, budgets, grid, scan chains |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [doc/offsets.rst](doc/offsets.rst) | the scheduled clock offsets measured on the routed design (generated) |
| [tb/README.rst](tb/README.rst), [model/murphi/README.rst](model/murphi/README.rst) | testbench runs and surviving mutants; the Murphi models of the slot scheduler |
| [runs/](runs/) | the run table, the sign-off figures and a record of each run that decided something |
