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

**Release 2.1 is not signed off.** Its release run passes sign-off on both
levels, but it misses the two clock-margin aims that it set itself, and
the project's flat timing misses hold at two scan outputs in shift mode at
FF. It is commit 44f2d05, built whole from a clean checkout with `make
signoff`, with the locked limits beside it. Both levels give SIGNOFF PASS, in that run and
with `signoff run --release`, and `make release-views` wrote the hand-off
folder. Every one of the project's own target scripts passed except two: the
clock check, which reports the release's aims beside the limits, and the
flat timing of both levels in shift mode at FF:

* **core_clk insertion aim (open, `signoff/pending`):** 316.5 ps at the
  top's latest register at SS, flat, against the aim of 315 ps (limit
  350 ps, margin 33.5 ps; release 2.0: 331.5 ps, margin 18.5 ps).
* **core_clk skew aim (open, `signoff/pending`):** 79.0 ps at SS and
  65.4 ps at FF, flat, against the aim of 65 ps (limit 100 ps, margin
  21.0 ps; release 2.0: 92.6 ps, margin 7.4 ps).
* **Flat hold in shift mode at FF (failed, `signoff/pending`):** -5.9 and
  -4.9 ps at scan_out[33] and scan_out[32], both driven from lane 7's
  input registers through two buffers. The flat check takes the ports'
  reference at a register near the mean scan_clk arrival over both levels,
  here a lane 6 transmit-side register 67.6 ps after the launching
  register; the repair on routed wires of 88666a5 buffers only the
  outputs that the top's own registers drive. The top's sign-off passes
  these ports. Release 2.0 passed this check with +7.4 ps.

Release 2.1 moves the core_clk port from the west edge to the north edge,
on the SRAM array's centre line (specification, section 16). The aims are
35 ps under each limit, the largest spread of the tree measured between
placements. Seven layouts were routed and timed flat
([runs/core-clock-2.rst](runs/core-clock-2.rst)): the south entry, the
north entry with and without the pin keep-out, four lane leads and a
tighter register tree. On every north layout the two margins sum to 51 to
58 ps, against the 70 ps that both aims need, because the lanes' registers
end about 115 ps after their pins and the skew limit ties the top's
earliest register to them. The north entry with a lane lead of 71 ps was
taken. The run is described in
[runs/release-2.1.rst](runs/release-2.1.rst), and the table below gives its
figures unless a row names another source. The figures of the sign-off
command are in [runs/signoff.csv](runs/signoff.csv). The commits after
44f2d05 change the pending list, the run records, the integration notes,
the layout pictures, this README and the pattern of one negative case of
the clock check (ebb7756), which had stopped before the check ran.

**Release 2.0 is signed off** at commit 1a5ab6e
([runs/release-2.0.rst](runs/release-2.0.rst)). It builds from a clean
checkout of that commit with `make signoff`, with the core_clk port on the
west edge. Releases 1.2 (commit cb4269b), 1.1 (commit f421dc1) and 1.0
(commit bb1d83a) are signed off and recorded in
[runs/release-1.2.rst](runs/release-1.2.rst),
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.0.rst](runs/release-1.0.rst), and each builds from its own
commit the same way; release 1.2's metal-only change of the release 1.1 top
is part of that commit's flow and does not exist on later commits.

The weaknesses that stay open are listed under [Notes and
limits](#notes-and-limits): the clock margins, the lane synchronizers that
the ports cannot show, the top's hold at FF, and the header latency,
printed by the nominal-clock runs only.

| Target | Specification | Measured, release run of 44f2d05 (release 2.0 in brackets) | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | slack >= 0 | lane +69.2 ps (the same), top +104.7 ps (+100.0) | sign-off |
| Hold at FF (and SS, TT), every mode | slack >= 0 | lane +7.6 ps (the same), top +8.8 ps (+5.4) | sign-off |
| Flat timing over both levels, SS and FF, both modes | slack >= 0 | func: setup +66.2 ps (SS; +34.1), hold +27.1 ps (SS; +24.1), +8.1 ps (FF; +5.4); shift: hold +27.5 ps (SS; +24.1), **-5.9 ps (FF; +7.4), scan_out[33] and [32] from lane 7, failed**; every register of both levels clocked in both modes | own check |
| Shift lag, tx_clk pin after core_clk pin, each lane | 40 to 120 ps | 92.1 to 95.8 ps at SS (90.4 to 95.6), 59.2 to 62.8 ps at FF (58.1 to 62.4) | own check |
| Payload per lane and crossing | 512 bits | 512 bits | bench workload, sign-off |
| Header latency at word delay 0 | <= 30 ns, spread <= 2.495 ns | 17.822 ns in every run that prints it (the same) | sign-off |
| Die area (goals) | lane <= 4,000 um2, top <= 130,000 um2 | lane 3,963.5 um2, top 129,388.0 um2 (same outlines) | sign-off |
| Utilization, lane (placed) | 58% | 59.1% (the same), spares included | floorplan check |
| Utilization, top (placed, lanes at footprint) | 46% | 45.9% (45.9%), top's own cells 7.0% (7.0%), spares included | floorplan check |
| Channels between lanes | <= 12 um | 10.01 um | floorplan check |
| core_clk entry (specification, section 16) | north edge, within 0.5 um of the array's centre line, no pin within 2 um | x = 196.716 um, array centre 196.722 um, no pin within 2 um (release 2.0: west edge) | floorplan check |
| SLVT share | <= 35% | lane 1.9% (1.9%), top 9.3% (9.5%), whole 4.2% (4.1%) | own check |
| Hold buffers | < 10% of cell area | lane 4.80% (4.80%), top 4.40% (5.39%) | own check |
| Spare cells, share of standard-cell area | 0.8 to 2.0% | lane 1.14% (232 cells, 8 groups; the same), top 1.14% (580 cells, 20 groups; 1.20%) | own check |
| Spare reach, farthest register from its nearest group | lane <= 45 um, top <= 150 um | lane 34.8 um (34.8), top 66.8 um (66.1) | own check |
| core_clk insertion, top registers | <= 350 ps; aim of release 2.1 <= 315 ps at SS | 316.5 ps at SS (331.5), **aim missed by 1.5 ps**; 209.5 ps at FF (223.3) | own check, flat |
| core_clk insertion, lane registers | <= 600 ps | 374.7 ps at SS (404.6) | own check, flat |
| tx_clk insertion and skew | <= 350 ps, <= 80 ps | 222.2 to 223.7 ps and 4.1 ps at SS (222.5 to 223.4 and 4.1 ps) | own check, flat |
| core_clk skew outside the scheduled groups | <= 100 ps; aim of release 2.1 <= 65 ps at SS and FF | 79.0 ps at SS (92.6), 65.4 ps at FF (78.5), **aim missed by 14.0 and 0.4 ps** | own check, flat |
| Scheduled offsets, each member | within 20 ps of plan, within 150 ps | SRAMs -36.9 to -33.0 ps (SS), -18.6 to -15.9 ps (FF); loop -24.5 to -19.4 ps (SS), -12.9 to -6.2 ps (FF) ([doc/offsets.rst](doc/offsets.rst)) | own check, flat |
| Synchronizer stages (specification, section 9.3) | within 10 um, one cell, 30 ps (core_clk) or 500 ps between stages | at most 2.3 um, one inverter, 22.0 ps (core_clk) and 20.2 ps (tx_clk, pclk) (2.0: 2.3 um, 22.0 and 20.3 ps) | own check |
| MTBF of the synchronizers at SS and 100 C (specification, section 9.4) | one injector >= 4,000 years, chip of four >= 1,000 years | 1.1e14 and 2.7e13 years (1.2e14 and 3.0e13) | own check |
| Static IR drop (2.0% top, 1.0% lane) | <= 3% per rail in all | top 0.78% (0.81%), lane 0.23% (0.23%) | sign-off |
| Power at SS on the workload | reported | top 158.3 mW in injector-signoff-11 (158.1 mW in injector-signoff-10), of which the eight lanes 16.5 mW from lane-signoff-9's 2.06 mW each; clock network 2.88 mW (2.79 mW) | sign-off, `make power-levels` |
| DRC, LVS, router | clean | clean at both levels | sign-off |
| Coverage | 90% lines and branches | top 99.1% / 98.0%, lane 97.9% / 95.8% (the same) | sign-off, CI |
| Mutants | 85% all, 70% control | top 93.3% / 90%, lane 93.3% / 90% (the same) | sign-off, CI |
| Scan shift through all 36 chains | every chain shifts | 38,697 flops, no miss (the same) | own check |
| Shift mode entered and left in mid-playback | every PHY word after the reload | 20,952 words and 271 frames on 8 lanes, 48 registers at reset (the same) | own netlist run |
| Top models carry both modes | shift ports timed from the model alone, functional arcs unchanged | all 36 scan inputs and outputs timed at SS, TT and FF; 2,056 functional and 2,098 shift arcs equal to each mode's own model within 0.000 ps (the same) | own check |
| No unknown control output after reset | four-state simulation | 16,314 checks, none unknown (the same) | own check on the RTL |
| Placed cells | 22,000 a lane and 191,000 in all in the statement of work; about 140,000 in the corrected plan | function: lane 12,306 (the same), top 45,014 (42,126), all 143,462; spares: lane 232, top 580 | own cell check |

RTL freeze of revision 3 is declared at commit 7e72c5f, the RTL change; no
later layout change called for another.

### Clock margins

* **Open.** Release 2.1's core_clk insertion is 316.5 ps against the limit
  of 350 ps and the skew 79.0 ps against 100 ps at SS, flat, margins of
  33.5 and 21.0 ps (release 2.0: 18.5 and 7.4 ps). Both limits hold. The
  release aimed at 35 ps under each, the spread of the tree between
  placements, and misses both aims (`signoff/pending`). The cause is the
  geometry: the lanes end about 115 ps after their core_clk pins, the top's
  registers span the core from the load port to the band above the lanes,
  and the skew limit ties the top's earliest register to the lanes' latest,
  so on every north layout the two margins sum to 51 to 58 ps against the
  70 ps both aims need. The lane lead moves about 1.7 ps of insertion for
  2.5 ps of skew, in steps of one delay buffer. The tries are in
  [runs/core-clock-2.rst](runs/core-clock-2.rst) and the eleven of release
  2.0 in [runs/core-clock-1.rst](runs/core-clock-1.rst).

### What changed from release 2.0

* core_clk enters on the north edge at x = 196.716 um, on the SRAM
  array's centre line, with the other pins 2 um clear; the clock mux sits
  beside the port, the tree keeps its branches, and the lane lead is 71 ps
  (specification, section 16; the top's LEF and
  [doc/integration.rst](doc/integration.rst), section 2.2).
* The floorplan check holds the entry, and the clock check reports the
  release's aims beside the limits; each has a new negative case.
* `make power-levels` (in `make signoff`) holds the top's power figure to
  eight lanes of the lane's own run on the same GDS. The working runs'
  141.6 mW against 158.1 mW in the release run came from top runs made
  beside a failed lane run, which count the lanes at 0 mW.
* Design review before the layout: findings G1 to G7
  ([doc/design_review.rst](doc/design_review.rst)).
* No RTL, testbench, constraint or lane change.

### What changed from release 1.2

* Revision 3 of the RTL: every synchronizer into core_clk has three stages
  (the lane FIFO's read pointer and clear handshake on its core side, the
  core side of the configuration and status transfers, the core reset), and
  revision 2's saturating SYNC_COUNT and a new ID are in the RTL. The core
  runs from edge r+3 after core_rst_n, and the other figures that moved by
  one core_clk cycle are listed in [doc/interface.rst](doc/interface.rst),
  section 10.1.
* The crossing entries of both sign-off configurations require three
  stages into core_clk.
* The flow finds every synchronizer by its stage names, places its stages
  side by side, holds the nets between them from repair, chains them in
  order in the scan stitch and locks them through the tree, routing and
  repair ([runs/synchronizers-2.rst](runs/synchronizers-2.rst)).
* `make sync-stages` checks the placement rule and the MTBF of every
  synchronizer against the specification's target and joins `make
  signoff`; its three negative cases join `make
  signoff-scripts-negative`. `make mtbf-deck` simulates the kit's
  synchronizer flop, read from the kit in place, for the resolution time
  constant (22.0 ps) and aperture (6.2 ps) that the check uses.
* The testbench checks the new ID and every latency the third stage moves,
  at the edge where each outcome changes; revision 2's saturation run is a
  step of `+test=reset_core`; the race replay of the start rule was wrong
  (it gave up beyond four reads near a tx_clk edge, while about eight in a
  row fall there whenever the read phase passes the edge) and is fixed, so
  the four-state run of `+test=orbit` passes.
* The top's clock trees run on M6 and M7, the lanes' branch uses the two
  strongest buffers, and the lanes lead by 85 ps in place of 70. The
  repair on routed wires mends hold to 3 ps. The lane has an eighth spare
  group on its status and configuration transfers.
* Revision 2's patches, sign-off configuration, layout script and views
  left the build; its spare queries stay as `flow/common/spare_eco.tcl`.
* Design review before the layout: findings S1 to S5
  ([doc/design_review.rst](doc/design_review.rst)).

## Release 2.1

| Item | State |
|---|---|
| Release commit | 44f2d05 (RTL freeze 7e72c5f) |
| `make signoff` from a clean checkout | SIGNOFF PASS lane (28 passed), SIGNOFF PASS injector (30 passed); own scripts: check-clocks failed on the release's two aims, flat-timing on hold in shift mode at FF at two lane-driven scan outputs, every other passed (lock check run and passed) |
| `signoff run --release` | SIGNOFF PASS lane (29 passed), SIGNOFF PASS injector (31 passed) |
| Hand-off views | `make release-views` in the release run's build: 22 files, GDS, LEF, netlist, Liberty (both modes) and SPEF at SS, TT and FF and both SDCs of both levels, with a manifest naming 44f2d0550857 |
| Committed abstracts | `views/lane` (unchanged), `views/injector` (new core_clk pin), equal to the built ones in the release run (sign-off's rebuilt check) |
| Offset table | [doc/offsets.rst](doc/offsets.rst), written from the working build of the release layout and equal to the table that the release run regenerated |
| Integration notes | [doc/integration.rst](doc/integration.rst): the north-edge entry, pins by edge, clock arrivals and IR drop of release 2.1 |
| CI | `.ci/run` rehearsed twice on a clean clone of 44f2d05 with an empty HOME while the release run shared the machine: passed in 21.1 and 20.8 minutes, over the 20-minute aim; not rehearsed on an idle machine |
| Open items | the two clock-margin aims and the flat hold in shift mode at FF (`signoff/pending`); the weaknesses below |

## Release 2.0

Release 2.0 builds from a clean checkout of commit 1a5ab6e with `make
signoff`, with the core_clk port on the west edge.

| Item | State |
|---|---|
| Release commit | 1a5ab6e (RTL freeze 7e72c5f) |
| `make signoff` from a clean checkout | SIGNOFF PASS lane (28 passed), SIGNOFF PASS injector (30 passed); every own script passed, sync-stages with its MTBF figure among them (lock check run and passed) |
| `signoff run --release` | SIGNOFF PASS lane (29 passed), SIGNOFF PASS injector (31 passed) |
| Hand-off views | `make release-views` in the release run's build: 22 files, GDS, LEF, netlist, Liberty (both modes) and SPEF at SS, TT and FF and both SDCs of both levels, with a manifest naming 1a5ab6ed5a06 |
| Committed abstracts | `views/lane`, `views/injector`, equal to the built ones in the release run (sign-off's rebuilt check) |
| Offset table | [doc/offsets.rst](doc/offsets.rst), equal to the one the release run wrote |
| Integration notes | [doc/integration.rst](doc/integration.rst): new latencies, ID, synchronizers and MTBF per clock in section 4.1 |
| Open items | none in `signoff/pending`; the weaknesses below |

## Notes and limits

* Margins: see the clock margins above. The top's hold slack at FF is
  +8.8 ps in release 2.1 (release 2.0: +5.4 ps, release 1.2: +10.8 ps),
  and the lane's setup slack at SS +69.2 ps.
* The top's cell area grew from 5,550.6 to 5,869.9 um2 on the new
  placement of release 2.1, mostly timing-repair buffers (2,393 more
  rebuffer and 1,035 more long-wire buffers, 491 fewer hold buffers); the
  utilization at placement stays at 45.9%.
* The testbench cannot tell the lane's clear-acknowledge and read-pointer
  synchronizers at two stages from three at its ports; the crossing
  check's stage count and `make sync-stages` cover them
  ([tb/README.rst](tb/README.rst), section 4).
* The MTBF figures rest on a simulation of SDFHx1 alone, with rates that
  are upper bounds from the specification; the reset synchronizers'
  release through the reset pin was not simulated.
* The latency checks of the testbench hold at the nominal clock periods
  only, and the header latency across runs comes from the runs at nominal
  clocks alone, which all print 17.822 ns (spread 0); the runs at other
  clock ratios do not print it.
* The lane's transmit tree is 18.6 ps slower than in release 1.0 because
  its tree has one more buffer level behind the root, not because of
  routing ([runs/lane-tx-tree-1.rst](runs/lane-tx-tree-1.rst)); it stays
  inside the limits.
* The SRAMs have a typical view only. Their timing at SS and FF uses a
  doubled derate, and their power is an estimate.
* The kit has no layout of the SRAM, so DRC and LVS treat it as a black box.
* The lane's planned size of 22,000 cells was corrected in the
  specification to the measured one: the lane holds about half of that with
  the word delay at its largest depth of 16, and no logic was added to reach
  a size.
* The CI equivalence proof runs with scan held off, so scan mode is not
  proved; the scan shift simulation and the netlist run through shift mode
  cover the chains.
* The netlist run through shift mode has no cell delays, so pulses cut at
  the clock muxes and hold in shift mode are left to static timing.
* The top's models carry unconditional arcs: the chip times the scan_clk
  arcs in its shift mode only and holds scan_clk at 0 in its functional
  mode.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: floorplan, clocking, units, schedule, formats, resets, crossings, offsets, budgets, test plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, clocks and modes, budgets, grid, scan chains |
| [doc/offsets.rst](doc/offsets.rst) | the scheduled clock offsets measured on the routed design (generated) |
| [model/murphi/README.rst](model/murphi/README.rst) | Murphi models of the slot scheduler and what they found |
| [tb/README.rst](tb/README.rst) | testbench runs, what each checks, surviving mutants |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 with pytest, rumur (for `make model`
only), ngspice with the kit's BSIM-CMG model (for `make mtbf-deck` only), the
four tools named in [tools/README.rst](tools/README.rst), and the sign-off
command `signoff`. Only `signoff`'s SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane flow through placement with its equivalence proof, `signoff run --early` on both levels, and the floorplan checks with their negative cases |
| `make model` | the Murphi models of the slot scheduler (outside CI) |
| `make sim`, `make sim-4state` | every bench run in two-state and four-state simulation |
| `make lane-views`, `make injector-views` | each level from RTL to GDS and hand-off views, one saved database per stage |
| `make signoff` | both levels to GDS and hand-off views, the sign-off command on the lane and on the top, then the project's own target scripts |
| `make sync-stages` | the synchronizer stages of both levels against the placement rule, their resolution time and MTBF against the target, and the table of both |
| `make mtbf-deck` | the circuit simulation of the synchronizer flop that gives the resolution time constant and aperture, compared with the figures `make sync-stages` uses |
| `make release-views` | the hand-off views of the lane and the top in `build/release`, with a manifest |
| `make abstracts` | copies each level's LEF and Liberty models to `views/`, which sign-off's `rebuilt` check compares |
| `make offset-table-update` | writes `doc/offsets.rst` from the routed database; `make offset-table` fails when the committed table differs |
| `make shift-exit` | the netlist run through shift mode on the routed netlists |
| `make model-shift-check`, `make model-arcs-compare` | the top's models: shift ports timed from a model alone, and each mode's arcs unchanged by the merge |
| `make signoff-scripts-negative` | every own check on its bad inputs, each of which must fail |

`.ci/run` installs what CI uses and calls `make ci`. `build/` may be a link
to a cache folder, and make rebuilds every result in it from committed files.
