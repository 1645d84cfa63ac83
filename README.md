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

Both levels are routed to GDS, and the sign-off command gives SIGNOFF PASS
on each: the lane in run [lane-signoff-1](runs/lane-signoff-1.rst) (layout
of commit b8f9368, bench of commit d6a29a8) and the top in run
injector-signoff-3 of [the top's route record](runs/injector-route-1.rst)
(commit e87ff49). **The design is not signed off yet**, because two targets
that the project's own scripts measure are missed (see Open items), and
`make signoff` has not yet been run whole from a clean checkout.

The table below gives the targets of the specification against the measured
results. Each figure names the run that made it; the runs and their commits
are listed in [runs/runs.csv](runs/runs.csv) and described in the records
under [runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | slack >= 0 | lane +80.4 ps, top +14.0 ps | lane-signoff-1, injector-signoff-3 |
| Hold at FF (and SS, TT), every mode | slack >= 0 | lane +6.2 ps, top +1.5 ps | lane-signoff-1, injector-signoff-3 |
| Payload per lane and crossing | 512 bits | 512 bits | bench workload, both sign-off runs |
| Header latency at word delay 0 | <= 30 ns, spread <= 2.495 ns | 17.822 ns, spread 0.026 ns | injector-signoff-3 |
| Utilization, lane (placed) | 58% | 58.3% | lane-place-2 |
| Utilization, top (placed, lanes at footprint) | 46% | 45.9% (top's own cells 7.1%) | injector-place-2 run i |
| Channels between lanes | <= 12 um | 10.01 um | injector-place-2 run i |
| SLVT share | <= 35% | lane 0.5%, top 9.1%, whole 3.3% | own check, routed databases |
| Hold buffers | < 10% of cell area | lane 3.1%, top 8.4% | own check, routed databases |
| core_clk insertion, top registers | <= 350 ps | 486.4 ps (missed) | own check, flat, SS |
| core_clk insertion, lane registers | <= 600 ps | 245 ps in the lane alone; flat figure in the top's route record | lane-route-1b |
| tx_clk insertion and skew | <= 350 ps, <= 80 ps | 232 ps, 43 ps at SS | lane-route-1b |
| core_clk skew outside the scheduled groups | <= 100 ps | 104.6 ps at SS (missed), 87.8 ps at FF | own check, flat |
| Scheduled offsets, each member | within 20 ps of plan, within 150 ps | met at SS and FF ([doc/offsets.rst](doc/offsets.rst)) | own check, flat |
| Static IR drop (2.0% top, 1.0% lane) | <= 3% per rail in all | top 1.01%, lane 0.18% | injector-signoff-3, lane-signoff-1 |
| DRC, LVS, router | clean | clean at both levels | both sign-off runs |
| Coverage | 90% lines and branches | top 99.1% / 97.9%, lane 97.8% / 95.7% | CI |
| Mutants | 85% all, 70% control | top 96.7% / 90%, lane 93.3% / 90% | CI |
| Scan shift through all 36 chains | every chain shifts | 38,655 flops, no miss, on the signed-off netlists | own check, commit e87ff49 |
| No unknown control output after reset | four-state simulation | 16,314 checks, none unknown | own check on the RTL |
| Placed cells | 22,000 a lane, 191,000 in all (planned) | lane 11,893, top 45,771 (with buffers and taps), all 96,521 | sign-off runs |

RTL freeze is declared at commit 09a26ff, where coverage joined CI. The RTL
has not changed since commit 85d0e36.
After it, an RTL change needs a reason from a report, a review or a failing
test.

## Open items

The items below are open, and each stands in `signoff/pending` with its
figure.

* core_clk insertion at the top's registers is 486.4 ps at SS against 350 ps.
  The clock enters on the west edge and the farthest registers lie 390 um
  east, while the memories' early offset is built as a shorter branch.
* core_clk skew over the ordinary registers of both levels is 104.6 ps at SS
  against 100 ps.
* `make signoff` (both levels from a clean checkout, the sign-off command and
  the own scripts) has not been run whole in one go; its parts were run
  stage by stage on the build above. The flat timing script across the
  hierarchy has not been run on the final routed top.
* The 16 bank read-select registers are clocked 60 ps early to close the
  read gather. This is useful skew outside the specification's two scheduled
  groups, and it has not had the review that an architecture change needs.
* Hold at FF on the top has only 1.5 ps of margin, and the latest SRAM clock
  pin at SS lies 0.2 ps inside its 20 ps window.
* The lane's planned size of 22,000 cells was corrected in the specification
  to the measured one, because the lane holds about half of that with the
  word delay at its largest depth of 16; no logic was added to reach a size.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: floorplan, clocking, units, schedule, formats, resets, crossings, offsets, budgets, test plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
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

`.ci/run` installs what CI uses and calls `make ci`. `build/` may be a link
to a cache folder, and make rebuilds every result in it from committed files.
