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

Both levels are routed to GDS, and `make signoff`, run whole from a clean
checkout of commit 102ad41, gives SIGNOFF PASS on each: the lane in run
lane-signoff-2 ([lane record](runs/lane-route-2.rst)) and the top in run
injector-signoff-4 ([top record](runs/injector-route-2.rst)). Every figure
below comes from that run unless it names another. **The design is not
signed off yet**: the project's own flat timing across the hierarchy misses
hold in shift mode (see Open items).

The table below gives the targets of the specification against the measured
results. The runs and their commits are listed in
[runs/runs.csv](runs/runs.csv), the sign-off command's figures in
[runs/signoff.csv](runs/signoff.csv), and each run is described in the
records under [runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | slack >= 0 | lane +97.9 ps, top +59.5 ps | lane-signoff-2, injector-signoff-4 |
| Hold at FF (and SS, TT), every mode | slack >= 0 | lane +3.0 ps, top +2.6 ps | lane-signoff-2, injector-signoff-4 |
| Flat timing over both levels, SS and FF, both modes | slack >= 0 | func: setup +13.7 ps, hold +2.6 ps; shift: hold -27.7 ps at SS, -61.5 ps at FF (missed) | own check, make signoff |
| Payload per lane and crossing | 512 bits | 512 bits | bench workload, both sign-off runs |
| Header latency at word delay 0 | <= 30 ns, spread <= 2.495 ns | 17.796 to 17.822 ns | injector-signoff-4 |
| Utilization, lane (placed) | 58% | 58.3% | lane-place-2 |
| Utilization, top (placed, lanes at footprint) | 46% | 45.9% (top's own cells 7.1%) | floorplan check, commit 6e782e0 |
| Channels between lanes | <= 12 um | 10.01 um | floorplan check, commit 6e782e0 |
| SLVT share | <= 35% | lane 1.6%, top 7.4%, whole 3.5% | own check |
| Hold buffers | < 10% of cell area | lane 2.88%, top 7.17% | own check |
| core_clk insertion, top registers | <= 350 ps | 341.6 ps at SS, 225.4 ps at FF | own check, flat |
| core_clk insertion, lane registers | <= 600 ps | 380.3 ps at SS | own check, flat |
| tx_clk insertion and skew | <= 350 ps, <= 80 ps | 175.0 ps, 2.9 ps at SS | own check, flat |
| core_clk skew outside the scheduled groups | <= 100 ps | 66.0 ps at SS, 64.0 ps at FF | own check, flat |
| Scheduled offsets, each member | within 20 ps of plan, within 150 ps | met at SS and FF ([doc/offsets.rst](doc/offsets.rst)) | own check, flat |
| Static IR drop (2.0% top, 1.0% lane) | <= 3% per rail in all | top 0.84%, lane 0.24% | injector-signoff-4, lane-signoff-2 |
| DRC, LVS, router | clean | clean at both levels | both sign-off runs |
| Coverage | 90% lines and branches | top 99.1% / 97.9%, lane 97.8% / 95.7% | both sign-off runs, CI |
| Mutants | 85% all, 70% control | top 96.7% / 90%, lane 93.3% / 90% | both sign-off runs, CI |
| Scan shift through all 36 chains | every chain shifts | 38,655 flops, no miss | own check |
| No unknown control output after reset | four-state simulation | 16,314 checks, none unknown | own check on the RTL |
| Placed cells | 22,000 a lane, 191,000 in all (planned) | lane 11,698, top 46,845 (with buffers and taps), all 140,429 | both sign-off runs |

The scheduled offsets are those fixed in the specification after the first
routed top: -30 ps (SS) and -18 ps (FF) at the SRAM clock pins, -15 and -9
ps at the loop registers. The plan's first values of -100 and -60 ps could
not be built under the 350 ps insertion limit (review finding L1 in
[doc/design_review.rst](doc/design_review.rst)).

Measured sizes at commit 102ad41: the lane synthesizes to 9,891 cells,
places and routes to 11,698 cells of 2,266.4 um2 in a 39.04 x 101.52 um
footprint; the top synthesizes to 17,439 cells of its own and routes to
46,845 cells of 6,134.2 um2 in a 393.44 x 328.86 um die, with 16 SRAMs of
76,396 um2.

RTL freeze is declared at commit 09a26ff, where coverage joined CI. The RTL
has not changed since commit 85d0e36. After it, an RTL change needs a reason
from a report, a review or a failing test.

## Open items

The first item stands in `signoff/pending` as two rows, with its figures.

* Flat hold in shift mode misses by 27.7 ps at SS (28 endpoints) and
  61.5 ps at FF (43 endpoints). The misses are inside the lanes, on the
  crossings from transmit to core registers, which shift mode times as
  paths of scan_clk: at the top, scan_clk reaches a lane's core_clk pin
  through the core_clk mux on the west edge and the lanes' branch, about
  150 ps at SS after it reaches the tx_clk pin. On a trial layout the lanes'
  scan inputs also missed at FF, because the lane's model is written in the
  functional mode and gives the top no hold need on them. A trial fix (the
  transmit trees delayed in shift mode, delay cells ahead of the lane's
  synchronizers and on the lanes' scan inputs) passed at SS and still missed
  by 45.1 ps at FF; it is described in the top record and not committed.
* The same misses are not seen by the sign-off command, which times each
  lane by its model at the top and each lane with both its clock pins on one
  scan clock alone.
* Margins are thin: insertion at the top's registers is 8.4 ps under its
  limit, hold at FF is +2.6 ps at the top and +3.0 ps in the lane, and flat
  hold at FF in the functional mode is +2.6 ps.
* On the flat check the SRAM clock pins lie up to 5.8 ps after their plan
  at SS and 7.7 ps at FF, inside the 20 ps windows.
* The lane's planned size of 22,000 cells was corrected in the specification
  to the measured one, because the lane holds about half of that with the
  word delay at its largest depth of 16; no logic was added to reach a size.
* The top's GDS stage is rerun whenever make is called with other view
  variables than the run that built it; its output is the same merge.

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
