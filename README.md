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

**Release 2.0 (commit 1a5ab6e) is the last signed-off release.**

**Release 2.1 (commit 66f704d) meets every target of the specification, but
it misses the two clock-margin aims that it set itself, so by the project's
rule it is not called signed off.** One clean `make signoff` of 66f704d, with the locked limits beside it,
gave SIGNOFF PASS on the lane and on the top, `signoff run --release` passed
on both, and every own target script passed except the clock check, which
reports the two aims:

* **core_clk insertion aim (open):** 316.5 ps at the top's latest register,
  flat at SS, against the aim of 315 ps (limit 350 ps).
* **core_clk skew aim (open):** 79.0 ps at SS and 65.4 ps at FF, flat,
  against the aim of 65 ps (limit 100 ps).

Both are in `signoff/pending`, which holds nothing else. Before the release
run, the whole `make signoff-scripts-negative` set ran on the working build
of 66f704d, and every case failed on its bad input, as it must. Release 2.1 moves the core_clk port to the
north edge (specification, section 16). On the north layouts the two
margins sum to 48.0 to 61.5 ps against the 70 ps that both aims need,
because the lanes' registers end about 115 ps after their pins and the
skew limit ties the top's earliest register to them
([runs/core-clock-2.rst](runs/core-clock-2.rst)). A shorter lane core_clk
tree was derived and tried at the tree stage; its best structure gains at
most 10.3 ps behind the top's buffer, against the 26.1 ps the skew aim needs,
so the lane stays as it is
([runs/lane-core-tree-1.rst](runs/lane-core-tree-1.rst)).

The release run of 44f2d05 had also missed flat hold in shift mode at FF at
two lane-driven scan outputs (-5.9 ps). The repair on routed wires now
reads every output's hold flat against the flat check's own reference and
buffers the outputs that fall short, whoever drives them
([runs/output-hold-1.rst](runs/output-hold-1.rst)). Both release runs of 2.1
are recorded in [runs/release-2.1.rst](runs/release-2.1.rst), and the
table below gives the run of 66f704d unless a row says otherwise. The commits
after 66f704d change only documents, records, the pending list and this README. RTL freeze of revision 3 is commit 7e72c5f.

Releases 2.0, 1.2 (cb4269b), 1.1 (f421dc1) and 1.0 (bb1d83a) are signed off
and recorded in `runs/release-*.rst`, with each release's changes.

| Target | Specification | Release 2.1, run of 66f704d (release 2.0 in brackets) | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | slack >= 0 | lane +69.2 ps (the same), top +104.7 ps (+100.0) | sign-off |
| Hold at FF (and SS, TT), every mode | slack >= 0 | lane +7.6 ps (the same), top +8.8 ps (+5.4) | sign-off |
| Flat timing over both levels, SS and FF, both modes | slack >= 0 | func: setup +66.3 ps at SS (+34.1), hold +27.1 / +8.1 ps at SS / FF (+24.1 / +5.4); shift: hold +33.1 / +10.3 ps (+24.1 / +7.4); every register of both levels clocked | own check |
| core_clk insertion, top registers | <= 350 ps; aim 315 ps at SS | 316.5 ps at SS (331.5), **aim missed**; 209.5 ps at FF (223.3) | own check, flat |
| core_clk skew outside the scheduled groups | <= 100 ps; aim 65 ps at SS and FF | 79.0 / 65.4 ps at SS / FF (92.6 / 78.5), **aim missed** | own check, flat |
| core_clk insertion, lane registers | <= 600 ps | 374.7 ps at SS (404.6) | own check, flat |
| tx_clk insertion and skew | <= 350 ps, <= 80 ps | 222.2 to 223.7 ps and 4.1 ps at SS (the same within 0.3 ps) | own check, flat |
| Shift lag, tx_clk pin after core_clk pin, each lane | 40 to 120 ps | 92.1 to 95.8 ps at SS (90.4 to 95.6), 59.2 to 62.8 ps at FF (58.1 to 62.4) | own check |
| Scheduled offsets, each member | within 20 ps of plan, within 150 ps | SRAMs -36.9 to -33.0 ps at SS, loop -24.5 to -19.4 ps ([doc/offsets.rst](doc/offsets.rst)) | own check, flat |
| core_clk entry (specification, section 16) | north edge, within 0.5 um of the array's centre, no pin within 2 um | x = 196.716 um against 196.722 um (release 2.0: west edge) | floorplan check |
| Payload per lane and crossing | 512 bits | 512 bits | bench, sign-off |
| Header latency at word delay 0 | <= 30 ns, spread <= 2.495 ns | 17.822 ns in every run that prints it | sign-off |
| Die area (goals) | lane <= 4,000 um2, top <= 130,000 um2 | lane 3,963.5 um2, top 129,388.0 um2 (the same) | sign-off |
| Utilization at placement | lane 58%, top 46% | lane 59.1%, top 45.9% with the lanes at footprint (the same) | floorplan check |
| Channels between lanes | <= 12 um | 10.01 um | floorplan check |
| SLVT share | <= 35% | lane 1.9%, top 9.3% (9.5%), whole 4.2% (4.1%) | own check |
| Hold buffers | < 10% of cell area | lane 4.80%, top 4.40% (5.39%) | own check |
| Spare cells and reach | 0.8 to 2.0% of cell area; lane <= 45 um, top <= 150 um | lane 1.14%, 34.8 um; top 1.14%, 66.8 um (1.20%, 66.1 um) | own check |
| Synchronizer stages (specification, section 9.3) | within 10 um, one cell, 30 ps (core_clk) or 500 ps | at most 2.3 um, one inverter, 22.0 ps (the same) | own check |
| MTBF at SS and 100 C (specification, section 9.4) | injector >= 4,000 years, chip >= 1,000 years | 1.1e14 and 2.7e13 years (1.2e14 and 3.0e13) | own check |
| Static IR drop | <= 3% per rail | top 0.78%, lane 0.23% (0.81%, 0.23%) | sign-off |
| Power at SS on the workload | reported | 158.3 mW, of which the lanes 8 x 2.06 mW and the clock network 2.88 mW (158.1 and 2.79 mW) | sign-off, `make power-levels` |
| DRC, LVS, router | clean | clean at both levels | sign-off |
| Coverage, lines / branches | 90% | top 99.1 / 98.0%, lane 97.9 / 95.8% | sign-off, CI |
| Mutants, all / control | 85% / 70% | top 93.3 / 90%, lane 93.3 / 90% | sign-off, CI |
| Scan shift, 36 chains; shift mode in mid-playback | every chain shifts; every word after the reload | 38,697 flops; 20,952 words and 271 frames on 8 lanes | own checks |
| Top models, both modes | shift ports timed from the model, func arcs unchanged | 36 scan ports at SS, TT and FF; 2,056 func and 2,098 shift arcs equal | own check |
| No unknown control output after reset | four-state simulation | 16,314 checks, none unknown | own check on the RTL |
| Placed cells | about 140,000 in all in the corrected plan (22,000 a lane in the statement of work) | lane 12,306, top 44,947 (42,126), all 143,395, spares apart | own check |

## Building and signing off

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 with pytest, rumur (for `make model`
only), ngspice with the kit's BSIM-CMG model (for `make mtbf-deck` only), the
four tools named in [tools/README.rst](tools/README.rst), and the sign-off
command `signoff`. Only `signoff`'s SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane flow through placement with its equivalence proof, `signoff run --early` on both levels (the top's on its synthesized netlist, with the lanes timed by models written from the lane's placement at SS, TT and FF), and the floorplan checks with their negative cases |
| `make signoff` | both levels to GDS and hand-off views, the sign-off command on the lane and on the top, then the project's own target scripts |
| `make signoff-scripts-negative` | every own check on its bad inputs, each of which must fail |
| `make release-views` | the hand-off views of both levels in `build/release`, with a manifest |
| `make abstracts`, `make offset-table-update` | copy the built LEF and Liberty models to `views/` and write `doc/offsets.rst`, both of which sign-off and `make offset-table` compare |
| `make sim`, `make sim-4state`, `make model` | every bench run in two- and four-state simulation; the Murphi models of the slot scheduler |
| `make sync-stages`, `make mtbf-deck` | synchronizer placement and MTBF; the circuit simulation behind the MTBF figures |

A release is built from a clean checkout of its commit, with the locked
limits beside it, by `make signoff`, then `signoff run --release` on each
level and `make release-views`. Release 2.1 builds from 66f704d, release 2.0
from 1a5ab6e, 1.2 from cb4269b (its metal-only change of the 1.1 top is part
of that commit's flow), 1.1 from f421dc1 and 1.0 from bb1d83a. `.ci/run`
installs what CI uses and calls `make ci`, which took 16.2 minutes in a
rehearsal on a clean clone that shared the machine with a release run
([runs/ci-1.rst](runs/ci-1.rst)). `build/` may be a link to a cache folder,
and make rebuilds every result in it from committed files.

## Weaknesses

* The clock margins: release 2.1 leaves 33.5 ps under the insertion limit
  and 21.0 ps under the skew limit at SS and misses its own aims of 35 ps
  (above). The lane lead trades about 1.7 ps of insertion for 2.5 ps of
  skew, in steps of one delay buffer.
* The top's hold slack at FF is +8.8 ps, and the lane's setup slack at SS
  +69.2 ps.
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
* The top's cell area is 5.7% above release 2.0's (5,865.0 against 5,550.6
  um2), mostly timing-repair buffers of the north placement.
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
