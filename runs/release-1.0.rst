Release 1.0: make signoff and the release bars from a clean checkout
====================================================================

Release 1.0 is built from commit bb1d83a.  A clean clone of the repository
at that commit, with build/ as an empty folder, ran ``make signoff
THREADS=8``, which builds both levels from the RTL to GDS and hand-off
views, runs the sign-off command on the lane and then on the top with
``--record``, and then the project's own target scripts.  The sign-off
command was then run on each level with ``--release``, into a folder of its
own, and ``make release-views`` wrote the release folder.  In runs/runs.csv the two
sign-off runs of make signoff are lane-signoff-4 and injector-signoff-6, and
the release runs lane-release-1 and injector-release-1.

Flow
----

Every stage of both levels reproduced the figures of the working tree's
runs (*Lane, third route* and *Top level, third route*) to the last digit:
the top routed with no violation, setup +87.6 ps at SS and hold +7.9 ps
(func) and +4.8 ps (shift) at FF on the flow's extraction, and the repair
stage on the routed database found no miss.  The committed abstracts under
views/ equal the built ones.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna,
        levels, faults, record
    SIGNOFF PASS injector: 29 passed; not applicable: lock, frozen, antenna, faults,
        record
    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, macros, antenna,
        levels, faults                                      (--release)
    SIGNOFF PASS injector: 30 passed; not applicable: lock, frozen, antenna,
        faults                                              (--release)

The lock check is not applicable in a clone without the locked copies
beside it; the working tree's ``signoff lock`` passes.  The main figures,
recorded in runs/signoff.csv, are those of the working tree's runs
lane-signoff-3 and injector-signoff-5:

=============================  ==============  ==============
Figure                         lane            injector
=============================  ==============  ==============
setup slack, SS                +100.3 ps       +87.5 ps
hold slack, FF                 +3.5 ps         +7.9 ps
placed cells                   12,167          45,385
cell area                      2,302.6 um2     5,971.9 um2
die area                       3,963.5 um2     129,388.0 um2
power                          2.04 mW         158.5 mW
static IR drop                 0.24%           0.86%
header latency spread          -               0.026 ns
=============================  ==============  ==============

Own checks
----------

The own target scripts ran on the sign-off command's netlists and
parasitics of the release run, and every one passed:

.. code-block:: text

    check_cells: every check passed   (SLVT 1.7% / 8.0% / 3.7%, hold buffers 4.40% / 4.60%)
    scan_shift: every chain shifted its pattern (38655 flops)
    XCHECK 16314 checks, 0 unknown
    PASS core_clk_insertion_top   329.2 ps (SS), 221.8 ps (FF) (limit 350)
    PASS core_clk_skew            72.0 ps (SS), 59.7 ps (FF) (limit 100)
    PASS shift_lag_lane0..7       +89.8 to +92.9 ps (SS), +57.5 to +60.0 ps (FF) (window 40 to 120)
    PASS mem_sram   SS -36.6 to -32.4 ps      FF -18.4 to -14.7 ps
    PASS mem_loop   SS -11.4 to -8.2 ps       FF -9.0 to -6.6 ps
    PASS offset_table_committed doc/offsets.rst equals the table regenerated from the routed database
    flat-timing SS func    setup core_clk +43.2 ps, hold core_clk +19.5 ps
    flat-timing SS shift   hold scan_clk +26.5 ps
    flat-timing FF func    hold core_clk +7.9 ps
    flat-timing FF shift   hold scan_clk +11.7 ps

Release folder
--------------

``make release-views`` wrote 22 files, the GDS, abstract, netlist, the
Liberty models and SPEF at SS, TT and FF, and the functional and shift
constraints of each level, with MANIFEST.tsv naming commit bb1d83a4241f.
Netlists, GDS and SPEF stay out of the repository.
