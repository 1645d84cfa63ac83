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

**Release 1.1 is commit f421dc1, and the design is signed off.** `make
signoff`, run whole from a clean checkout of that commit with the locked
limits beside it, gives SIGNOFF PASS on the lane and on the top in both
modes, and every one of the project's own target scripts passes, flat
timing across the hierarchy in both modes at SS and FF and the netlist run
through shift mode included. `signoff run --release` then passes on both
levels, and `make release-views` writes the release folder.
`signoff/pending` is empty. The release run is described in
[runs/release-1.1.rst](runs/release-1.1.rst), and the table below gives its
figures unless a row names another source. The layouts are described in
[runs/spares-1.rst](runs/spares-1.rst), and the figures of the sign-off
command are in [runs/signoff.csv](runs/signoff.csv). Commits after f421dc1
change documents, run records, the layout pictures and the expected message
of one negative case, as the release record says. Release 1.0 (commit bb1d83a) is
recorded in [runs/release-1.0.rst](runs/release-1.0.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | slack >= 0 | lane +90.1 ps, top +98.9 ps | sign-off |
| Hold at FF (and SS, TT), every mode | slack >= 0 | lane +8.3 ps, top +10.8 ps | sign-off |
| Flat timing over both levels, SS and FF, both modes | slack >= 0 | func: setup +42.8 ps (SS), hold +30.7 ps (SS), +8.3 ps (FF); shift: hold +30.7 ps (SS), +12.0 ps (FF); every register of both levels clocked in both modes | own check |
| Shift lag, tx_clk pin after core_clk pin, each lane | 40 to 120 ps | 93.4 to 95.7 ps at SS, 60.2 to 62.5 ps at FF | own check |
| Payload per lane and crossing | 512 bits | 512 bits | bench workload, sign-off |
| Header latency at word delay 0 | <= 30 ns, spread <= 2.495 ns | 17.796 to 17.822 ns | sign-off |
| Die area (goals) | lane <= 4,000 um2, top <= 130,000 um2 | lane 3,963.5 um2, top 129,388.0 um2 | sign-off |
| Utilization, lane (placed) | 58% | 59.0%, spares included | floorplan check, release 1.1 placement |
| Utilization, top (placed, lanes at footprint) | 46% | 45.8% (top's own cells 6.9%), spares included | floorplan check, release 1.1 placement |
| Channels between lanes | <= 12 um | 10.01 um | floorplan check, release 1.1 placement |
| SLVT share | <= 35% | lane 1.5%, top 9.7%, whole 4.1% | own check |
| Hold buffers | < 10% of cell area | lane 4.53%, top 5.35% | own check |
| Spare cells, share of standard-cell area | 0.8 to 2.0% | lane 1.00% (203 cells, 7 groups), top 1.11% (580 cells, 20 groups) | own check |
| Spare reach, farthest register from its nearest group | lane <= 45 um, top <= 150 um | lane 42.1 um, top 133.9 um | own check |
| core_clk insertion, top registers | <= 350 ps | 336.8 ps at SS, 226.9 ps at FF | own check, flat |
| core_clk insertion, lane registers | <= 600 ps | 391.1 ps at SS | own check, flat |
| tx_clk insertion and skew | <= 350 ps, <= 80 ps | 201.4 ps and 5.1 ps at SS (lane 7) | own check, flat |
| core_clk skew outside the scheduled groups | <= 100 ps | 77.5 ps at SS, 67.8 ps at FF | own check, flat |
| Scheduled offsets, each member | within 20 ps of plan, within 150 ps | SRAMs -31.0 to -27.2 ps (SS), -13.5 to -9.9 ps (FF); loop -18.1 to -10.1 ps (SS), -14.1 to -4.8 ps (FF) ([doc/offsets.rst](doc/offsets.rst)) | own check, flat |
| Static IR drop (2.0% top, 1.0% lane) | <= 3% per rail in all | top 0.87%, lane 0.18% | sign-off |
| DRC, LVS, router | clean | clean at both levels | sign-off |
| Coverage | 90% lines and branches | top 99.1% / 97.9%, lane 97.8% / 95.7% | sign-off, CI |
| Mutants | 85% all, 70% control | top 96.7% / 90%, lane 93.3% / 90% | sign-off, CI |
| Scan shift through all 36 chains | every chain shifts | 38,655 flops, no miss | own check |
| Shift mode entered and left in mid-playback | every PHY word after the reload | 20,952 words and 271 frames on 8 lanes, 48 registers at reset | own netlist run |
| Top models carry both modes | shift ports timed from the model alone, functional arcs unchanged | all 36 scan inputs and outputs timed at SS, TT and FF (worst hold +50.5 ps at FF); 2,056 functional arcs equal to the functional model within 0.000 ps | own check |
| No unknown control output after reset | four-state simulation | 16,314 checks, none unknown | own check on the RTL |
| Placed cells | 22,000 a lane and 191,000 in all in the statement of work; about 140,000 in the corrected plan | function: lane 12,211, top 44,705, all 142,393; spares: lane 203, top 580, all 2,204 | own cell check |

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

### What changed from release 1.0

* Spare cells at both levels for metal-only changes: one mix of 29 cells a
  group (inverters, buffers, NAND, NOR, AOI/OAI, XOR, an AO22 as
  multiplexer, scan flops, ties), 20 groups at the top on the memory loop,
  the read bus, the load port and the west-edge inputs, and 7 in the lane
  at the framer, the FIFO's transmit side, the encoder and the input stage
  (specification, section 3.1). They are placed FIRM and dont_touch before
  global placement, tied low and left open, named `spare_*`, and counted
  apart in every cell figure.
* The top's register tree is built with a skew allowance of 35 ps, which
  took its insertion back under the limit on the new placement.
* The top's Liberty models carry the shift arcs of scan_clk as well as the
  functional arcs, which stay exactly as before.
* A netlist run enters shift mode in mid-playback, shifts every chain,
  leaves shift mode and checks the reset values, the ports in reset and
  every PHY word after the reload (review finding K2).
* The flat timing check counts each register once, by level, and fails when
  a mode leaves any register unclocked. The own clock checks count the 552
  read-bus registers u_lane_bus.* at the top, where before they were left
  out.

## Release 1.1

| Item | State |
|---|---|
| Release commit | f421dc1 |
| `make signoff` from a clean checkout | SIGNOFF PASS lane, SIGNOFF PASS injector, own scripts all passed (lock check run and passed) |
| `signoff run --release` | SIGNOFF PASS lane, SIGNOFF PASS injector |
| Hand-off views | `make release-views`: GDS, LEF, netlist, Liberty (both modes) and SPEF at SS, TT and FF, functional and shift SDC of both levels, with a manifest |
| Committed abstracts | `views/lane`, `views/injector`, equal to the built ones (sign-off's rebuilt check) |
| Offset table | [doc/offsets.rst](doc/offsets.rst) equals the one regenerated from the routed database of the release build |
| Integration notes | [doc/integration.rst](doc/integration.rst) |
| Open items | none in `signoff/pending`; the notes below list margins and what is not checked |

## Notes and limits

* Margins: the top's register insertion is 336.8 ps at SS against 350 ps,
  and the tree's insertion moved by up to 35 ps between placements in the
  runs of [runs/spares-1.rst](runs/spares-1.rst); the lane's spare reach is
  42.1 um against 45 um.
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
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane flow through placement with its equivalence proof, `signoff run --early` on both levels, and the floorplan checks with their negative cases |
| `make model` | the Murphi models of the slot scheduler (outside CI) |
| `make sim`, `make sim-4state` | every bench run in two-state and four-state simulation |
| `make lane-views`, `make injector-views` | each level from RTL to GDS and hand-off views, one saved database per stage |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own target scripts |
| `make release-views` | the hand-off views of both levels in `build/release`, with a manifest |
| `make abstracts` | copies each level's LEF and Liberty models to `views/`, which sign-off's `rebuilt` check compares |
| `make offset-table-update` | writes `doc/offsets.rst` from the routed database; `make offset-table` fails when the committed table differs |
| `make shift-exit` | the netlist run through shift mode on the routed netlists |
| `make model-shift-check`, `make model-arcs-compare` | the top's models: shift ports timed from a model alone, and each mode's arcs unchanged by the merge |
| `make signoff-scripts-negative` | every own check on its bad inputs, each of which must fail |

`.ci/run` installs what CI uses and calls `make ci`. `build/` may be a link
to a cache folder, and make rebuilds every result in it from committed files.
