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

**Release 2.0 is signed off.** It is commit 1a5ab6e, built whole from a
clean checkout with `make signoff`, with the locked limits beside it. Both
levels give SIGNOFF PASS, in that run and with `signoff run --release`,
every one of the project's own target scripts passed, and `make
release-views` wrote the hand-off folder. `signoff/pending` is empty.

Revision 3 is laid out again from the RTL (specification, section 15).
Every synchronizer into core_clk has three stages, the flow keeps the
stages of every synchronizer together, both SYNC_COUNT fields saturate at
0xFFFF as in revision 2, and ID reads 0x534E4A33. The run is described in
[runs/release-2.0.rst](runs/release-2.0.rst), and the table below gives its
figures unless a row names another source. The figures of the sign-off
command are in [runs/signoff.csv](runs/signoff.csv). The commits after
1a5ab6e add a power check across the levels and change the run records,
the pending list and this README; the later work on release 2.1 is listed
below.

The weaknesses that stay open are listed under [Notes and
limits](#notes-and-limits): the clock margins, the lane synchronizers that
the ports cannot show, the top's hold of +5.4 ps at FF, and the header
latency, printed by the nominal-clock runs only.

Releases 1.2 (commit cb4269b), 1.1 (commit f421dc1) and 1.0 (commit
bb1d83a) are signed off and recorded in
[runs/release-1.2.rst](runs/release-1.2.rst),
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.0.rst](runs/release-1.0.rst). Each builds from a clean
checkout of its own commit with `make signoff`; release 1.2's metal-only
change of the release 1.1 top is part of that commit's flow and does not
exist on later commits.

| Target | Specification | Measured, release run of 1a5ab6e (release 1.2 in brackets) | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | slack >= 0 | lane +69.2 ps (+90.1), top +100.0 ps (+17.0) | sign-off |
| Hold at FF (and SS, TT), every mode | slack >= 0 | lane +7.6 ps (+8.3), top +5.4 ps (+10.8) | sign-off |
| Flat timing over both levels, SS and FF, both modes | slack >= 0 | func: setup +34.1 ps (SS; +17.0), hold +24.1 ps (SS; +30.7), +5.4 ps (FF; +8.3); shift: hold +24.1 ps (SS; +30.7), +7.4 ps (FF; +12.0); every register of both levels clocked in both modes | own check |
| Shift lag, tx_clk pin after core_clk pin, each lane | 40 to 120 ps | 90.4 to 95.6 ps at SS (93.4 to 95.7), 58.1 to 62.4 ps at FF (60.2 to 62.5) | own check |
| Payload per lane and crossing | 512 bits | 512 bits | bench workload, sign-off |
| Header latency at word delay 0 | <= 30 ns, spread <= 2.495 ns | 17.822 ns in every run that prints it (17.796 to 17.822 ns) | sign-off |
| Die area (goals) | lane <= 4,000 um2, top <= 130,000 um2 | lane 3,963.5 um2, top 129,388.0 um2 (same outlines) | sign-off |
| Utilization, lane (placed) | 58% | 59.1% (59.0%), spares included | floorplan check |
| Utilization, top (placed, lanes at footprint) | 46% | 45.9% (45.8%), top's own cells 7.0% (6.9%), spares included | floorplan check |
| Channels between lanes | <= 12 um | 10.01 um | floorplan check |
| SLVT share | <= 35% | lane 1.9% (1.5%), top 9.5% (9.7%), whole 4.1% (4.1%) | own check |
| Hold buffers | < 10% of cell area | lane 4.80% (4.53%), top 5.39% (5.35%) | own check |
| Spare cells, share of standard-cell area | 0.8 to 2.0% | lane 1.14% (232 cells, 8 groups; 1.00%, 7 groups), top 1.20% (580 cells, 20 groups; 1.11%) | own check |
| Spare reach, farthest register from its nearest group | lane <= 45 um, top <= 150 um | lane 34.8 um (42.1), top 66.1 um (133.9) | own check |
| core_clk insertion, top registers | <= 350 ps | 331.5 ps at SS (336.8), 223.3 ps at FF (226.9) | own check, flat |
| core_clk insertion, lane registers | <= 600 ps | 404.6 ps at SS (391.1) | own check, flat |
| tx_clk insertion and skew | <= 350 ps, <= 80 ps | 222.5 to 223.4 ps and 4.1 ps at SS (201.4 and 5.1 ps) | own check, flat |
| core_clk skew outside the scheduled groups | <= 100 ps | 92.6 ps at SS (77.5), 78.5 ps at FF (67.8) | own check, flat |
| Scheduled offsets, each member | within 20 ps of plan, within 150 ps | SRAMs -32.6 to -28.6 ps (SS), -16.7 to -14.0 ps (FF); loop -11.7 to -11.2 ps (SS), -8.9 to -8.5 ps (FF) ([doc/offsets.rst](doc/offsets.rst)) | own check, flat |
| Synchronizer stages (specification, section 9.3) | within 10 um, one cell, 30 ps (core_clk) or 500 ps between stages | at most 2.3 um, one inverter, 22.0 ps (core_clk) and 20.3 ps (tx_clk, pclk); release 1.2 up to 230.1 um and 328.4 ps | own check |
| MTBF of the synchronizers at SS and 100 C (specification, section 9.4) | one injector >= 4,000 years, chip of four >= 1,000 years | 1.2e14 and 3.0e13 years (release 1.2: 0.095 and 0.024 years) | own check |
| Static IR drop (2.0% top, 1.0% lane) | <= 3% per rail in all | top 0.81% (0.87%), lane 0.23% (0.18%) | sign-off |
| Power at SS on the workload | reported | top 158.1 mW in injector-signoff-10 (158.7 mW), of which the eight lanes 16.5 mW from lane-signoff-8's 2.06 mW each (2.02 mW); clock network 2.79 mW | sign-off, `make power-levels` |
| DRC, LVS, router | clean | clean at both levels | sign-off |
| Coverage | 90% lines and branches | top 99.1% / 98.0% (99.1% / 97.9%), lane 97.9% / 95.8% (97.8% / 95.7%) | sign-off, CI |
| Mutants | 85% all, 70% control | top 93.3% / 90% (96.7% / 90%), lane 93.3% / 90% (the same) | sign-off, CI |
| Scan shift through all 36 chains | every chain shifts | 38,697 flops, no miss (38,655) | own check |
| Shift mode entered and left in mid-playback | every PHY word after the reload | 20,952 words and 271 frames on 8 lanes, 48 registers at reset (the same) | own netlist run |
| Top models carry both modes | shift ports timed from the model alone, functional arcs unchanged | all 36 scan inputs and outputs timed at SS, TT and FF; 2,056 functional and 2,098 shift arcs equal to each mode's own model within 0.000 ps (the same) | own check |
| No unknown control output after reset | four-state simulation | 16,314 checks, none unknown (the same) | own check on the RTL |
| Placed cells | 22,000 a lane and 191,000 in all in the statement of work; about 140,000 in the corrected plan | function: lane 12,306 (12,211), top 42,126 (44,705), all 140,574; spares: lane 232, top 580 | own cell check |

RTL freeze of revision 3 is declared at commit 7e72c5f, the RTL change; no
later layout change called for another.

### Clock margins

* **Open weakness.** The top's core_clk insertion is 331.5 ps against the
  limit of 350 ps and the skew 92.6 ps against 100 ps at SS, flat, which
  leaves margins of 18.5 and 7.4 ps (release 1.2: 13.2 and 22.5 ps). Both
  limits of the specification (section 12) hold, but the tree has moved by
  up to 35 ps between placements, so a later placement can break one of
  them. The cause is the west-edge entry: the lanes' branch runs about
  490 um to lane 7, the lanes add about 115 ps inside, and the lane lead
  only moves margin from one limit to the other. Eleven tries are recorded
  in [runs/core-clock-1.rst](runs/core-clock-1.rst): buffer lists, the
  trees on M6 and M7, wires of twice the width (faster on the placement
  estimate, not once routed), leads of 70 to 85 ps and three builds of the
  lane's own tree. Release 2.1 moves the entry (below).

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

## Release 2.0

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
  +5.4 ps (release 1.2: +10.8 ps), and the lane's setup slack at SS
  +69.2 ps.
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
