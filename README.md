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

**Release 1.2 is commit cb4269b, and the design is signed off.** Release
1.2 is revision 2 of the top: both SYNC_COUNT fields stop at 0xFFFF, and
the ID register reads 0x534E4A32 (specification, section 14). It is made
in the metal layers alone, with spare cells, on the routed top of release
1.1, whose RTL, testbench, constraints and layout scripts are unchanged.
`make signoff`, run whole from a clean checkout of that commit with the
locked limits beside it, rebuilds both levels of release 1.1, makes the
change, and gives SIGNOFF PASS on the lane, on the release 1.1 top and on
the changed top, and every one of the project's own target scripts passes
on the released design (the changed top with the lanes of release 1.1).
`signoff run --release` then passes on the lane and on the changed top,
and `make release-views` writes the release folder. `signoff/pending` is
empty. The release run is described in
[runs/release-1.2.rst](runs/release-1.2.rst), the change and its tries in
[runs/rev2-1.rst](runs/rev2-1.rst), and the table below gives the release
run's figures unless a row names another source. Figures of release 1.1
that the change could not move are those of its layout, which the release
run rebuilt exactly. The figures of the sign-off command are in
[runs/signoff.csv](runs/signoff.csv). Commits after cb4269b change only
the run records and this README. Releases 1.1 (commit f421dc1) and
1.0 (commit bb1d83a) are recorded in
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.0.rst](runs/release-1.0.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | slack >= 0 | lane +90.1 ps, changed top +17.0 ps (release 1.1 top +98.9 ps) | sign-off |
| Hold at FF (and SS, TT), every mode | slack >= 0 | lane +8.3 ps, changed top +10.8 ps | sign-off |
| Flat timing over both levels, SS and FF, both modes | slack >= 0 | func: setup +17.0 ps (SS, +42.8 ps in release 1.1), hold +30.7 ps (SS), +8.3 ps (FF); shift: hold +30.7 ps (SS), +12.0 ps (FF); every register of both levels clocked in both modes | own check |
| Shift lag, tx_clk pin after core_clk pin, each lane | 40 to 120 ps | 93.4 to 95.7 ps at SS, 60.2 to 62.5 ps at FF | own check |
| Payload per lane and crossing | 512 bits | 512 bits | bench workload, sign-off |
| Header latency at word delay 0 | <= 30 ns, spread <= 2.495 ns | 17.796 to 17.822 ns | sign-off |
| Die area (goals) | lane <= 4,000 um2, top <= 130,000 um2 | lane 3,963.5 um2, top 129,388.0 um2 | sign-off |
| Utilization, lane (placed) | 58% | 59.0%, spares included | floorplan check, release 1.1 placement (unchanged in 1.2) |
| Utilization, top (placed, lanes at footprint) | 46% | 45.8% (top's own cells 6.9%), spares included | floorplan check, release 1.1 placement |
| Channels between lanes | <= 12 um | 10.01 um | floorplan check, release 1.1 placement |
| SLVT share | <= 35% | lane 1.5%, top 9.7%, whole 4.1% | own check |
| Hold buffers | < 10% of cell area | lane 4.53%, top 5.35% | own check |
| Spare cells, share of standard-cell area | 0.8 to 2.0% | lane 1.00% (203 cells, 7 groups), top 1.11% (580 cells, 20 groups, 22 of them in use by revision 2) | own check |
| Spare reach, farthest register from its nearest group | lane <= 45 um, top <= 150 um | lane 42.1 um, top 133.9 um | own check |
| core_clk insertion, top registers | <= 350 ps | 336.8 ps at SS, 226.9 ps at FF | own check, flat |
| core_clk insertion, lane registers | <= 600 ps | 391.1 ps at SS | own check, flat |
| tx_clk insertion and skew | <= 350 ps, <= 80 ps | 201.4 ps and 5.1 ps at SS (lane 7) | own check, flat |
| core_clk skew outside the scheduled groups | <= 100 ps | 77.5 ps at SS, 67.8 ps at FF | own check, flat |
| Scheduled offsets, each member | within 20 ps of plan, within 150 ps | SRAMs -31.1 to -27.2 ps (SS), -13.5 to -9.9 ps (FF); loop -18.2 to -10.1 ps (SS), -14.1 to -4.8 ps (FF) ([doc/offsets.rst](doc/offsets.rst)) | own check, flat |
| Static IR drop (2.0% top, 1.0% lane) | <= 3% per rail in all | top 0.87%, lane 0.18% | sign-off |
| DRC, LVS, router | clean | clean at both levels | sign-off |
| Coverage | 90% lines and branches | top 99.1% / 97.9%, lane 97.8% / 95.7% | sign-off, CI |
| Mutants | 85% all, 70% control | top 96.7% / 90%, lane 93.3% / 90% | sign-off, CI |
| Metal-only change (frozen check and goals) | no cell added, removed, moved or resized; base layers, placement, clock tree, ports, pins, outline unchanged; at most 120 nets rerouted | all held; 114 nets rerouted (50 touched by the script) | sign-off, revision 2 |
| Revision 2 behaviour | SYNC_COUNT fields hold at 0xFFFF, ID 0x534E4A32 | +test=saturate passes on the patched RTL; changed netlist equal to the patched RTL | sign-off, revision 2 |
| Scan shift through all 36 chains | every chain shifts | 38,655 flops, no miss | own check |
| Shift mode entered and left in mid-playback | every PHY word after the reload | 20,952 words and 271 frames on 8 lanes, 48 registers at reset | own netlist run |
| Top models carry both modes | shift ports timed from the model alone, functional arcs unchanged | all 36 scan inputs and outputs timed at SS, TT and FF (worst hold +50.5 ps at FF); 2,056 functional arcs equal to the functional model within 0.000 ps | own check |
| No unknown control output after reset | four-state simulation | 16,314 checks, none unknown | own check on the RTL |
| Placed cells | 22,000 a lane and 191,000 in all in the statement of work; about 140,000 in the corrected plan | function: lane 12,211, top 44,705, all 142,393; spares: lane 203, top 580 (22 used, 558 free), all 2,204 | own cell check |

The scheduled offsets are those fixed in the specification after the first
routed top: -30 ps (SS) and -18 ps (FF) at the SRAM clock pins, -15 and -9
ps at the loop registers (review finding L1 in
[doc/design_review.rst](doc/design_review.rst)).

Measured sizes: the lane synthesizes to 9,891 cells and places and routes to
12,211 function cells and 203 spare cells, 2,326.4 um2 in all, in a 39.04 x
101.52 um footprint; the top synthesizes to 17,448 cells of its own and
routes to 44,705 function cells and 580 spare cells, 6,036.5 um2 in all, in
a 393.44 x 328.86 um die. The 16 SRAMs take 44,688 um2, and with the eight
lane footprints the macros take 76,396 um2. Power on the workload is
158.7 mW at the top, with each SRAM counted at 5 mW as the specification
counts them, and 2.02 mW a lane.

RTL freeze is declared at commit 09a26ff, where coverage joined CI. The RTL
has not changed since commit 85d0e36.

### What changed from release 1.1

* Revision 2: SYNC_COUNT's slip and BX-reset fields hold at 0xFFFF until
  core_rst_n instead of wrapping, and ID reads 0x534E4A32. Every other
  counter still wraps, and the lanes are unchanged
  ([doc/interface.rst](doc/interface.rst), section 10.1).
* The RTL and testbench changes are patches in `eco/rev2`, which `make
  rev2-source` applies to a copy in `build/rev2`; the release 1.1 sources
  build release 1.1 as before.
* `flow/injector/rev2.tcl` makes the change on the routed release 1.1 top.
  It finds the registers, their nets and the nearest free spares by query
  and by simulating the logic cones, rewires 22 of the top's 580 spare
  cells, and routes only the 50 nets it touched (the router ripped up 64
  neighbours). No cell is added, removed, moved or resized.
* Each counter's held enable is an eight-cell tree over bits 9 to 15 joined
  with an early prefix of the incrementer's own carry ripple, because the
  plain carry was 190 to 400 ps too late for the head of the increment
  chain ([runs/rev2-1.rst](runs/rev2-1.rst), design review E1 to E9).
* Revision 2 has its own sign-off configuration with the top's limits, a
  frozen table (base layers, placement, clock tree, ports, pins, pin order
  and outline) and goals of no added, removed, moved or resized cell and at
  most 120 rerouted nets. A saturation run drives both fields past 65,535
  on the patched RTL, and equivalence proves the changed netlist against
  the patched RTL.
* The floorplan and cell checks read the list of spares in use: used ones
  must be wired, every other one stays tied and open, and used and free
  spares are counted apart.
* The top's worst setup path is now the BX counter's new enable: +17.0 ps
  at SS against +98.9 ps in release 1.1.

## Release 1.2

| Item | State |
|---|---|
| Release commit | cb4269b |
| `make signoff` from a clean checkout | SIGNOFF PASS lane, SIGNOFF PASS injector (release 1.1), SIGNOFF PASS injector_rev2, own scripts all passed on the released design (lock check run and passed) |
| `signoff run --release` | SIGNOFF PASS lane, SIGNOFF PASS injector_rev2 |
| Inputs of the release 1.1 build | unchanged from f421dc1 but for one table of `tools/README.rst`; the rebuilt release 1.1 databases equal those of the release 1.1 run |
| Hand-off views | `make release-views`: the changed top's GDS, LEF, netlist, Liberty (both modes) and SPEF at SS, TT and FF and both SDCs, the lane's as in 1.1, with a manifest |
| Committed abstracts | `views/lane`, `views/injector` (release 1.1) and `views/injector_rev2`, equal to the built ones (sign-off's rebuilt check) |
| Offset table | [doc/offsets.rst](doc/offsets.rst), regenerated from the changed top; two figures moved by 0.1 ps |
| Integration notes | [doc/integration.rst](doc/integration.rst) |
| Open items | none in `signoff/pending`; the notes below list margins, weaknesses and what is not checked |

## Notes and limits

* Margins: the top's setup slack at SS is +17.0 ps, on the BX counter's new
  enable; the top's register insertion is 336.8 ps at SS against 350 ps;
  the lane's spare reach is 42.1 um against 45 um.
* Synchronizer stages stand far apart in the layouts of release 1.1, which
  the metal-only release 1.2 keeps: the top's loaded flags of lanes 6 and 7
  have their first stages in the channels between lanes, 131.6 and
  230.1 um and 328.4 and 264.1 ps from their second stages (pclk, with
  over 9.2 ns left), and the lane's read-pointer synchronizer has its
  stages up to 33.3 um apart (core_clk, 642.4 ps left). The specification
  now states a placement rule that binds from the next full layout
  ([runs/synchronizers-1.rst](runs/synchronizers-1.rst)).
* The resolution time of the two-stage core_clk synchronizers is short: a
  circuit simulation of the kit's flop, made outside the flow, puts the
  mean time between failures of all of them together below one year at SS
  and 100 C. The figure is an estimate; a third stage, left to the next
  full release, would close it (specification, section 9.3).
* The lane's transmit tree is 18.6 ps slower than in release 1.0 because
  its tree has one more buffer level behind the root, not because of
  routing ([runs/lane-tx-tree-1.rst](runs/lane-tx-tree-1.rst)); it stays
  inside the limits.
* The saturation run is long (about 132,000 TTC pulses), so it runs on the
  patched RTL as an extra bench of revision 2's configuration, which
  `--release` leaves out; the netlist is covered by equivalence to the
  patched RTL.
* The top's spare reach is set by one synchronizer first stage that
  placement put in the channel between lanes 6 and 7; every other top
  register lies within 70 um of a group.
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
* The four-state run of `+test=orbit` fails the same way on release 1.1's
  sources ("lane 3 has 8 reads at a synchronizer race, too many to
  replay"); it was not investigated. The two-state runs and sign-off's
  bench pass.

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
only), the four tools named in [tools/README.rst](tools/README.rst), and the
sign-off command `signoff`. Only `signoff`'s SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, `--only lock,design,bench` on revision 2's patched copy, the lane flow through placement with its equivalence proof, `signoff run --early` on both levels, and the floorplan checks with their negative cases |
| `make model` | the Murphi models of the slot scheduler (outside CI) |
| `make sim`, `make sim-4state` | every bench run in two-state and four-state simulation |
| `make lane-views`, `make injector-views` | each level from RTL to GDS and hand-off views, one saved database per stage |
| `make signoff` | both levels of release 1.1 to GDS, revision 2 on the 1.1 top, the sign-off command on the lane and on both tops, then the project's own target scripts on the released design |
| `make rev2-source`, `make rev2-views` | the patched copy of the RTL and testbench; revision 2 made on the routed 1.1 top, to its hand-off views |
| `make sync-stages` | the table of synchronizer stages of both levels (distance, delay between stages, resolution time left) |
| `make release-views` | the hand-off views of the lane and the changed top in `build/release`, with a manifest |
| `make abstracts` | copies each level's LEF and Liberty models to `views/`, which sign-off's `rebuilt` check compares |
| `make offset-table-update` | writes `doc/offsets.rst` from the routed database; `make offset-table` fails when the committed table differs |
| `make shift-exit` | the netlist run through shift mode on the routed netlists |
| `make model-shift-check`, `make model-arcs-compare` | the top's models: shift ports timed from a model alone, and each mode's arcs unchanged by the merge |
| `make signoff-scripts-negative` | every own check on its bad inputs, each of which must fail |

`.ci/run` installs what CI uses and calls `make ci`. `build/` may be a link
to a cache folder, and make rebuilds every result in it from committed files.
