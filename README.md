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

**Release 1.0 is commit bb1d83a, and the design is signed off.** `make
signoff`, run whole from a clean checkout of that commit, gives SIGNOFF PASS
on the lane and on the top in both modes, and every one of the project's own
target scripts passes, flat timing across the hierarchy in both modes at SS
and FF included. `signoff run --release` then passes on both levels.
`signoff/pending` is empty. The release run is described in
[runs/release-1.0.rst](runs/release-1.0.rst); it reproduced the working
tree's runs lane-signoff-3 and injector-signoff-5 figure for figure, and the
table below gives those figures unless a row names another source. The
records of the layouts are [runs/lane-route-3.rst](runs/lane-route-3.rst) and
[runs/injector-route-3.rst](runs/injector-route-3.rst), and the figures of the
sign-off command are in [runs/signoff.csv](runs/signoff.csv). Commits after
bb1d83a change documents and run records only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | slack >= 0 | lane +100.3 ps, top +87.5 ps | sign-off |
| Hold at FF (and SS, TT), every mode | slack >= 0 | lane +3.5 ps, top +7.9 ps | sign-off |
| Flat timing over both levels, SS and FF, both modes | slack >= 0 | func: setup +43.2 ps (SS), hold +19.5 ps (SS), +7.9 ps (FF); shift: hold +26.5 ps (SS), +11.7 ps (FF) | own check |
| Shift lag, tx_clk pin after core_clk pin, each lane | 40 to 120 ps | 89.8 to 92.9 ps at SS, 57.5 to 60.0 ps at FF | own check |
| Payload per lane and crossing | 512 bits | 512 bits | bench workload, sign-off |
| Header latency at word delay 0 | <= 30 ns, spread <= 2.495 ns | 17.796 to 17.822 ns | sign-off |
| Die area (goals) | lane <= 4,000 um2, top <= 130,000 um2 | lane 3,963.5 um2, top 129,388.0 um2 | sign-off |
| Utilization, lane (placed) | 58% | 58.3% | lane-place-2 |
| Utilization, top (placed, lanes at footprint) | 46% | 45.9% (top's own cells 7.1%) | floorplan check, commit 6e782e0 |
| Channels between lanes | <= 12 um | 10.01 um | floorplan check, commit 6e782e0 |
| SLVT share | <= 35% | lane 1.7%, top 8.0%, whole 3.7% | own check |
| Hold buffers | < 10% of cell area | lane 4.40%, top 4.60% | own check |
| core_clk insertion, top registers | <= 350 ps | 329.2 ps at SS, 221.8 ps at FF | own check, flat |
| core_clk insertion, lane registers | <= 600 ps | 384.8 ps at SS | own check, flat |
| tx_clk insertion and skew | <= 350 ps, <= 80 ps | 175.0 ps and 3.1 ps at SS (lane 0) | own check, flat |
| core_clk skew outside the scheduled groups | <= 100 ps | 72.0 ps at SS, 59.7 ps at FF | own check, flat |
| Scheduled offsets, each member | within 20 ps of plan, within 150 ps | SRAMs -36.6 to -32.4 ps (SS), -18.4 to -14.7 ps (FF); loop -11.4 to -8.2 ps (SS), -9.0 to -6.6 ps (FF) ([doc/offsets.rst](doc/offsets.rst)) | own check, flat |
| Static IR drop (2.0% top, 1.0% lane) | <= 3% per rail in all | top 0.86%, lane 0.24% | sign-off |
| DRC, LVS, router | clean | clean at both levels | sign-off |
| Coverage | 90% lines and branches | top 99.1% / 97.9%, lane 97.8% / 95.7% | sign-off, CI |
| Mutants | 85% all, 70% control | top 96.7% / 90%, lane 93.3% / 90% | sign-off, CI |
| Scan shift through all 36 chains | every chain shifts | 38,655 flops, no miss | own check |
| No unknown control output after reset | four-state simulation | 16,314 checks, none unknown | own check on the RTL |
| Placed cells | 22,000 a lane and 191,000 in all in the statement of work; about 140,000 in the corrected plan | lane 12,167, top 45,385 (with buffers and taps), all 142,721 | sign-off |

The scheduled offsets are those fixed in the specification after the first
routed top: -30 ps (SS) and -18 ps (FF) at the SRAM clock pins, -15 and -9
ps at the loop registers (review finding L1 in
[doc/design_review.rst](doc/design_review.rst)).

Measured sizes: the lane synthesizes to 9,891 cells and places and routes to
12,167 cells of 2,302.6 um2 in a 39.04 x 101.52 um footprint; the top
synthesizes to 17,455 cells of its own and routes to 45,385 cells of
5,971.9 um2 in a 393.44 x 328.86 um die. The 16 SRAMs take 44,688 um2, and
with the eight lane footprints the macros take 76,396 um2. Power on the
workload is 158.5 mW at the top, of which 146.8 mW is the SRAMs' (5 mW
each at the typical view, as the specification counts them) and 2.0 mW a
lane.

RTL freeze is declared at commit 09a26ff, where coverage joined CI. The RTL
has not changed since commit 85d0e36.

### What changed in the third pass

* In shift mode each lane's transmit mux takes scan_clk from the net that
  drives the lane's core_clk pin, through an AND gate with test_mode, so the
  two clock pins of a lane share all but their last cells. Their lag is
  budgeted at 40 to 120 ps in the specification, the lane's shift
  constraints time both ends, and the own clock check holds it at SS and FF.
  Flat hold in shift mode, missed by 61.5 ps at FF before, now passes.
* The lane's timing models carry the arcs of both modes, so the top's
  repair and sign-off time the lanes' scan inputs in shift mode.
* The flow extracts routed layouts with OpenROAD and reads slews with held
  inputs free; its final slack now agrees with sign-off's within 3.9 ps and
  its worst slew within 0.2% ([runs/correlation.rst](runs/correlation.rst)).
* The top's placement keeps each pin-channel crossing to 25% cells, the tree
  repair buffers nets over 100 um, and a scripted repair stage on the routed
  database (`make injector-eco`) mends slew and hold misses with one buffer a
  net; on the final layout it found none.
* The clock changes had a review of their own from the statement of work and
  the specification alone; findings K1 to K3 and their fixes are in
  [doc/design_review.rst](doc/design_review.rst).

## Release 1.0

| Item | State |
|---|---|
| Release commit | bb1d83a |
| `make signoff` from a clean checkout | SIGNOFF PASS lane, SIGNOFF PASS injector, own scripts all passed |
| `signoff run --release` | SIGNOFF PASS lane, SIGNOFF PASS injector |
| Hand-off views | `make release-views`: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, functional and shift SDC of both levels, with a manifest |
| Committed abstracts | `views/lane`, `views/injector`, equal to the built ones (sign-off's rebuilt check) |
| Offset table | [doc/offsets.rst](doc/offsets.rst) equals the one regenerated from the routed database of the release build |
| Integration notes | [doc/integration.rst](doc/integration.rst) |
| Open items | none in `signoff/pending`; the notes below list margins and what is not checked |

## Notes and limits

* Margins: hold at FF is +3.5 ps in the lane and +7.9 ps at the top; the lane's
  scan enable tree has 295.7 ps of slew at SS against a limit of 320 ps.
* The SRAMs have a typical view only. Their timing at SS and FF uses a
  doubled derate, and their power is an estimate.
* The kit has no layout of the SRAM, so DRC and LVS treat it as a black box.
* The lane's planned size of 22,000 cells was corrected in the
  specification to the measured one: the lane holds about half of that with
  the word delay at its largest depth of 16, and no logic was added to reach
  a size.
* The CI equivalence proof runs with scan held off, so scan mode is not
  proved; the scan shift simulation covers the chains.
* No testbench run enters or leaves shift mode; the sequence for it is a
  rule of the specification (review finding K2).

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

`.ci/run` installs what CI uses and calls `make ci`. `build/` may be a link
to a cache folder, and make rebuilds every result in it from committed files.
