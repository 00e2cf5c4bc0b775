Release run from a clean checkout
=================================

One ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` was started on a clean clone of commit df96199
with an empty build folder, on 2026-12-22. It was meant to be release 1.0.

The builds
----------

The flow rebuilt both builds from the RTL in about 20 minutes at four threads, views and the late change
included. The frozen layout came out equal in every figure that the flow and the own checks print to the
layout of flow 23306da (runs/08-hold-and-congestion.rst), as expected at a pinned thread count, since no
input of the layout stages changed in content (the commit that moved the ports' drive into
``constraints/drive.tcl`` changes no constraint):

::

    eco: before, setup -14.7 ps, hold 6.9 ps, 0 limit violations
    eco: 251 nets routed again
    eco: after, setup 5.1 ps, hold 6.9 ps
    late_change: 100 cells added (4 ties), 48 removed, 480 load pins moved to a side's copy
    late_change: 113 nets routed again
    late_change: late_routed, setup 5.1 ps, hold 6.9 ps

A later reading found that claim wrong for the sign-off timing, though not for the layout: the mode files
now sourced ``constraints/drive.tcl`` after the port budgets, which ask the timer for a clock arrival, and
a load set after that arrival made the timer drop the extracted wire of each output net (``wb_valid``'s
driver saw 4.00 fF instead of 4.23 fF). This run's timing audit also took twice as long as before. Commit
10413ba sets drive and load first again (runs/10-release-1.0.rst).

Both equivalence proofs of the late change passed, and ``make bumps`` left the committed bump points
unchanged. The views now come from ``constraints/views.sdc``, without an input driving cell, and each
mode's constraints are written on the layout (``flow/mode_sdc.tcl``).

The frozen build's whole run: a time-out
----------------------------------------

The whole sign-off run of the frozen build passed 24 checks and failed four, all on one time-out:

::

    PASS  slack        36 of 36 items passed, 3418 s
    PASS  corners      11 of 11 items passed, 3418 s
    ERROR sdc          0 of 1 items passed, 7125 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 7125 s
    ERROR clocks       0 of 1 items passed, 7125 s
    ERROR constrained  0 of 1 items passed, 7125 s
    PASS  ir           2 of 2 items passed, 7261 s

The timing audit behind sdc, exceptions, clocks and constrained reads every endpoint's constraints on one
thread. It took about 52 minutes in the run of runs/07-late-change.rst and had not ended after the 60
minutes of the default patience here, in a run whose other checks were also slower (drc ended at 1,863 s
against 913 s there). The run was stopped during the routing check, so it printed no verdict. The
configuration now doubles every time-out (``patience = 6``, commit 2228801), which changes no limit and no
input of the builds: the commits between df96199 and 2228801 change the integration notes, the clock
check and the two sign-off configurations only.

So ``make signoff`` did not give SIGNOFF PASS for both builds in one run, and release 1.0 was not made.

The late change's whole run
---------------------------

The whole run of the late change, with the configuration of commit 2228801 (``--record``), ran on the late
build of this run in 198 minutes at 12 threads and signed it off:

::

    PASS  frozen       3 of 3 items passed, 950 s
    PASS  slack        36 of 36 items passed, 4009 s
    PASS  exceptions   3 of 3 items passed, 10634 s
    PASS  constrained  19 of 19 items passed, 10636 s
    PASS  clocks       10 of 10 items passed, 10637 s
    PASS  sdc          22 of 22 items passed, 10638 s
    PASS  ir           2 of 2 items passed, 10753 s
    PASS  routing      5 of 5 items passed, 11883 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=123.91 period_ns=1 setup_slack_ns=0.016099 hold_slack_ns=0.006817 ...
    SIGNOFF PASS dbf_stitcher_late: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack is +16.1 ps at the slow corner and hold slack +6.8 ps; the static IR drop is 1.55% on VDD and
1.87% on VSS and the power 123.9 mW, both estimates on the macros' stated power. Against the frozen
layout, the sign-off command counts 100 cells added, 48 removed, none moved (goal at most 3,387) and 188
nets rerouted, with no change to pins, pin order or outline. The timing audit took 110 minutes here,
which the old 60-minute time-out would have failed as well. Its figures are in runs/signoff.csv.

The frozen build's timing checks again
--------------------------------------

A whole run of the frozen build did not fit in the time left after the late change's. The four timing
checks were started again alone on it (``--only sdc,exceptions,clocks,constrained``, configuration of
2228801, three cores), which would have been no sign-off in any case. Its timing runs took 43 minutes and
its ``func`` audit then ran for 94 minutes without ending; at three cores the ``shift`` audit would have
followed it, so the run was stopped. The frozen build of this flow therefore has no verdict on those four
checks; the same layout passed them in the whole run of flow 23306da.

Own checks
----------

The rest of ``make signoff`` was run on the same builds from commit 2228801: ``make own-checks`` and
``make late-own-checks`` pass (SLVT 11.42% of 112,924 cells in the frozen layout, utilization 55.83% at
1.6000:1, 867 pins on their edges, the four-state reset check, a shift through all eight chains), as do
``make late-unit`` (the engine's unit test under the changed bypass rule) and ``make check-pin-order`` on
both builds. The clock check now measures both corners:

::

    clock: slow corner, rising edge, derates off, times in ps
    clock: registers   24579    302.9    321.8    347.0     44.1
    clock: macros         17    195.4    204.3    209.2     13.8
    clock: fast corner, rising edge, derates off, times in ps
    clock: registers   24579    172.0    187.5    210.2     38.2
    clock: macros         17    117.6    121.9    125.9      8.3

The hand-off was gathered from the frozen build and read back: every view passes, the written constraints
source nothing and give 864 ports of the ``func`` mode (``scan_en`` held by case analysis) and 865 of the
``shift`` mode a budget from one reference clock pin of the netlist; only its sign-off summary was
missing, since the frozen build's whole run gave no verdict. The late build's hand-off, gathered with its
whole run's summary, reads back with every item passed (``check_handoff: ... dbf_stitcher_late: PASS``,
verdict SIGNOFF PASS on the handed-over GDS and DEF). The manifests name the checkout's commit, 2228801,
and the key of the flow's last stage, which is the same for df96199.
