Release 1.0: one make signoff from a clean checkout
===================================================

One ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` was started on a clean clone of commit 0c06a18
with an empty build folder, on 2026-12-23 at 16:46:55 UTC. Commit 0c06a18 differs from 568681a only in the
README; the flow, constraints, sign-off configurations and hand-off scripts are those of commits 0237ce7
(``make signoff`` gathers the views that it built, and the GDS is streamed without timestamps), 6f1ad9d
(the abstract's obstructions opened over the pins) and 1a3353b (each layout stage records its commit).

The builds
----------

The flow rebuilt both builds from the RTL, views, pictures, bump points and the late change's proofs
included, in 17 minutes at four threads (16:46:55 to 17:03:44, when the first whole run started; about 30
minutes in runs/10-release-1.0.rst). The figures are those of flows 23306da and 10413ba:

::

    standard_cells 91466
    route: 3608 hold buffers
    eco: before, setup -14.7 ps, hold 6.9 ps, 0 limit violations
    eco: 251 nets routed again
    eco: after, setup 5.1 ps, hold 6.9 ps
    eco: SL  12898 cells, 11.4%
    abstract_pins: M4: 544 pin shapes opened by 0.072 um, 545 obstruction rectangles
    abstract_pins: M5: 323 pin shapes opened by 0.072 um, 326 obstruction rectangles
    abstract_pins: M9: 63 pin shapes opened by 1 um, 66 obstruction rectangles
    bump_sources: 84 VDD and 72 VSS points into signoff/dbf_stitcher.bumps.toml
    late_change: 100 cells added (4 ties), 48 removed, 480 load pins moved to a side's copy
    late_change: 113 nets routed again
    late_change: late_routed, setup 5.1 ps, hold 6.9 ps
    equivalence: PASS   (the late change's synthesis against its RTL)
    equivalence: PASS   (its layout netlist against its synthesis, scan_en = 0)

``make bumps`` left the committed bump points unchanged. The GDS files have these sha256 sums, the same as
two streams of the same layouts in an earlier, interrupted start of this run:

::

    build/flow/final.gds  084c9dad3e105c82695fcc1bb2c32781b56f662d3667e1601ec19396834d2e16
    build/late/final.gds  136f5fae672c0f370a04bbb35865031f93cfb919c546e706b3f53735187c84ee

The frozen build's whole run
----------------------------

Passed, in 98 minutes at 12 threads (17:03:44 to 18:41:44):

::

    PASS  drc          3 of 3 items passed, 961 s
    PASS  lvs          7 of 7 items passed, 1200 s
    PASS  slack        36 of 36 items passed, 1760 s
    PASS  corners      11 of 11 items passed, 1760 s
    PASS  power        3 of 3 items passed, 1908 s
    PASS  exceptions   3 of 3 items passed, 5108 s
    PASS  constrained  19 of 19 items passed, 5108 s
    PASS  clocks       10 of 10 items passed, 5109 s
    PASS  sdc          22 of 22 items passed, 5109 s
    PASS  macros       11 of 11 items passed, 5110 s
    PASS  ir           2 of 2 items passed, 5346 s
    PASS  routing      5 of 5 items passed, 5880 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=91466 die_area_um2=67815 core_area_um2=66664 cell_area_um2=17950
             wire_length_um=1.6308e+06 power_mw=123.89 period_ns=1 setup_slack_ns=0.014899
             hold_slack_ns=0.006817 timed_endpoints=1.2769e+05 ...
    SIGNOFF PASS dbf_stitcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +14.9 ps at the slow corner, hold slack +6.8 ps, static IR drop 1.554% on VDD and 1.873% on VSS
and power 123.9 mW (both estimates on the macros' stated power), no routing or deck violation. These are the
figures of runs/10-release-1.0.rst and of flow 23306da, so ``--record`` wrote runs/signoff.csv unchanged.
The single-threaded timing audits ended 85 minutes into the run, against 186 minutes in
runs/10-release-1.0.rst; what made them shorter was not looked into.

The late change's whole run
---------------------------

Started by the same ``make signoff`` at 18:42, after the frozen build's. Passed, in 97 minutes at 12
threads (to 20:18:45):

::

    PASS  frozen       3 of 3 items passed, 539 s
    PASS  lvs          7 of 7 items passed, 849 s
    PASS  drc          3 of 3 items passed, 1177 s
    PASS  slack        36 of 36 items passed, 1915 s
    PASS  exceptions   3 of 3 items passed, 5279 s
    PASS  ir           2 of 2 items passed, 5344 s
    PASS  routing      5 of 5 items passed, 5807 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=92640 ... cell_area_um2=17954 wire_length_um=1.6316e+06 power_mw=123.91
             period_ns=1 setup_slack_ns=0.016099 hold_slack_ns=0.006817 ...
    SIGNOFF PASS dbf_stitcher_late: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack +16.1 ps, hold +6.8 ps, IR drop 1.553% on VDD and 1.872% on VSS, 123.9 mW. Against the frozen
layout: 100 cells added, 48 removed, none moved (goal at most 3,387), 188 nets rerouted, and no change to
pins, pin order or outline (the ``frozen`` check's three items).

Own checks, engine test and pin order
-------------------------------------

Run by the same ``make signoff`` after both whole runs, all passed:

::

    slvt: share 11.42% of 112924 standard cells (limit 32%)            frozen
    slvt: share 11.42% of 112976 standard cells (limit 32%)            late
    utilization: 55.83% (target 56 +- 1 points), aspect 1.6000:1
    pins: PASS, 867 signal pins on their edges                         both builds
    reset_xcheck: PASS, control outputs known from cycle 3             RTL and late RTL
    scan_shift: 3200 cycles, 8 chains of 3072, 129 bits compared each, 0 wrong   both builds
    filter_engine_tb: PASS 3997 / 3997 / 3996 (seeds 1 to 3), collision assertion fired   late unit
    pin_order: PASS, 867 pins of build/flow/final.def match doc/pin_order.rst
    pin_order: PASS, 867 pins of build/late/final.def match doc/pin_order.rst

The clock check (``scripts/clock_tree.sh``, derates off):

::

                     registers: min    mean    max  spread      macros: min    max
    frozen, slow            302.9   321.8  347.0    44.1             195.4  209.2
    frozen, fast            172.0   187.5  210.2    38.2             117.6  125.9
    late, slow              302.9   321.9  347.1    44.2             195.4  209.2
    late, fast              172.0   187.6  211.2    39.1             117.6  125.9

The hand-off
------------

``make handoff-gather`` gathered 17 files into each build's folder under ``build/handoff/``, each with its
sha256, source, the commit 0c06a18 that each stage recorded, and its stage or run, and the read-back check
passed on both: outline 328.752 x 206.280 um in the DEF, LEF and GDS; 867 signal pins alike in the DEF, LEF,
both Liberty views, netlist and SPEF, labelled in the GDS; ``obstructions`` (the whole die blocked on M1 to
M9 but for the pins) and ``pin_access`` (930 pin shapes, none with an obstruction within its layer's
spacing); 864 ``func`` and 865 ``shift`` port budgets from one reference pin; the pin order; and
``signoff_summary``, a whole run with verdict SIGNOFF PASS that judged the GDS and DEF handed over. The
fast Liberty view's minimum period comes from an SRAM path and is marked an estimate. After the run,
``make selftest-check-handoff`` on the frozen hand-off passed: the unspoiled copy passed and each of the
ten spoil cases in ``tests/cases/handoff`` failed on its item.

``make signoff`` ended with exit status 0 at 20:26:31, 3 hours 40 minutes after it started. This is
release 1.0.

The release bars
----------------

The ``make signoff`` runs the whole sign-off runs with the ordinary bars and with ``--record``, under which
the ``record`` check writes the figures to runs/signoff.csv instead of comparing them. After it, the frozen
build of the same clone was judged once more with the command's release bars, under which no item may stand
open, and without ``--record``, so that ``record`` compared its figures with the committed ones (``signoff
run signoff/dbf_stitcher.toml -j 12 --release --out build/signoff/release_frozen``, 20:32 to 22:12, 100
minutes):

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dbf_stitcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the run above, and ``record`` compared them with runs/signoff.csv. The late
build was not judged with the release bars: a second run of about 100 minutes did not fit in the time
left. Its configuration has, like the frozen one's, no pending row, extra bench or release-only fault.

Tried beside the run: a tighter register tree
---------------------------------------------

The hold buffers are the largest open figure (3,755 against an aim of 2,000), and most of them pad paths
between gated clock branches. One build on a copy of the same flow, before this run, asked the clock tree
builder, through its hook in ``tools/``, for a register skew bound of 15 ps instead of its default;
nothing else changed.

::

                                               default tree     15 ps bound
    builder's register skew                    30.3 ps          15.3 ps
    hold-missing endpoints before repair       4,955            6,930
      functional, across gated branches        250              632
      scan, across gated branches              4,239            5,803
    hold buffers inserted by the route stage   3,608            4,238

The builder met its own figure, but the timer, which counts the gates and the extracted wire, put the
registers 67.2 ps apart on that tree; the hold misses and the buffers grew, and the route stage ended
with -31.6 ps of setup slack. The default tree was kept.
