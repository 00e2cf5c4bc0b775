Release 1.0 run from a clean checkout
=====================================

One ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` was started on a clean clone of commit 10413ba
with an empty build folder, on 2026-12-23 at 03:41. It is meant to be release 1.0.

The constraint order
--------------------

Commit 10413ba sources ``constraints/drive.tcl`` (each input's driving cell, the 4 fF output load) before
the port budgets in every mode file, as before commit 9f4a0d0. The budgets ask the timer for the clock's
mean arrival, and a load set after that arrival made the sign-off timer drop the extracted wire of each
output net. An OpenSTA session on the late layout of runs/09-release-run.rst (slow libraries, its SPEF,
``constraints/func.sdc`` read in each order) shows it at ``wb_valid``:

::

    drive after the budgets (df96199)             drive first (10413ba)
    4.00 fF at output28190/Y, 0.00 ps to the pin   4.23 fF at output28190/Y, 0.49 ps to the pin
    clock mean arrival 337.42 ps                   337.88 ps (the clock input's driving cell counted)
    worst setup +16.10 ps, worst hold +19.50 ps    the same

No worst slack moved, since the output paths keep about 190 ps of slack. The layout stages read the
flow's own constraint file, whose order was changed alike; the layout came out the same (below).

That commit also expected the timing audit to return to its earlier length with this order. It did not:
the audits of this run took 113 minutes again, as in runs/09-release-run.rst, so the order is not what
made them slower. Other checks were slower than in runs/07-late-change.rst too (drc 2,075 s against 913
s). The sign-off command's files on this machine are dated 2026-12-22 19:35, after the runs of
runs/08-hold-and-congestion.rst and before those of runs/09-release-run.rst, so a new installation of the
command or of the machine may be what changed; that was not shown.

The builds
----------

The flow rebuilt both builds in about 30 minutes at four threads, with figures equal to those of flows
23306da and df96199:

::

    standard_cells 91466
    eco: after, setup 5.1 ps, hold 6.9 ps
    eco: SL  12898 cells, 11.4%
    late_change: 100 cells added (4 ties), 48 removed, 480 load pins moved to a side's copy
    late_change: 113 nets routed again
    late_change: late_routed, setup 5.1 ps, hold 6.9 ps

Both equivalence proofs of the late change passed and ``make bumps`` left the bump points unchanged.

The frozen build's whole run
----------------------------

Passed, in 199 minutes at 12 threads:

::

    PASS  drc          3 of 3 items passed, 2075 s
    PASS  lvs          7 of 7 items passed, 2151 s
    PASS  ir           2 of 2 items passed, 4266 s
    PASS  slack        36 of 36 items passed, 4279 s
    PASS  exceptions   3 of 3 items passed, 11180 s
    PASS  constrained  19 of 19 items passed, 11181 s
    PASS  clocks       10 of 10 items passed, 11182 s
    PASS  sdc          22 of 22 items passed, 11183 s
    PASS  routing      5 of 5 items passed, 11936 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=91466 die_area_um2=67815 ... power_mw=123.89 period_ns=1 setup_slack_ns=0.014899 hold_slack_ns=0.006817 ...
    SIGNOFF PASS dbf_stitcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +14.9 ps at the slow corner, hold slack +6.8 ps, static IR drop 1.55% on VDD and 1.87% on VSS
and power 123.9 mW (both estimates on the macros' stated power), no routing or deck violation: the same
figures as the run of flow 23306da in runs/08-hold-and-congestion.rst, so runs/signoff.csv did not change.
The ``shift`` timing run started 6 minutes into the run and the ``func`` one 50 minutes in; the
single-threaded timing audit of each mode started at 73 minutes and took 113. From then on the load average
stood near 2 on fifteen cores.

Own checks
----------

Run on the release run's builds from the same commit, beside the start of the late change's whole run
(``make own-checks``, ``make late-own-checks``, ``make check-pin-order`` on both builds): all pass. SLVT
11.42% of 112,924 cells; utilization 55.83% at 1.6000:1; 867 signal pins on their edges; the four-state
reset check; a shift of 3,200 cycles through all eight chains of 3,072 flops, 129 bits compared on each, none
wrong; the clock at both corners:

::

    clock: slow corner: registers 302.9 to 347.0 ps (mean 321.8, spread 44.1), macros 195.4 to 209.2
    clock: fast corner: registers 172.0 to 210.2 ps (mean 187.5, spread 38.2), macros 117.6 to 125.9
    clock: insertion 347.0 ps, register skew 44.1 ps (limit 60)

The late change's whole run
---------------------------

Started by the same ``make signoff`` at 07:32, after the frozen build's. Passed, in 169 minutes at 12
threads:

::

    PASS  frozen       3 of 3 items passed, 764 s
    PASS  exceptions   3 of 3 items passed, 9265 s
    PASS  routing      5 of 5 items passed, 10136 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=92640 ... power_mw=123.91 period_ns=1 setup_slack_ns=0.016099 hold_slack_ns=0.006817 ...
    SIGNOFF PASS dbf_stitcher_late: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack +16.1 ps, hold +6.8 ps, IR drop 1.55% on VDD and 1.87% on VSS, 123.9 mW; against the frozen
layout 100 cells added, 48 removed, none moved (goal at most 3,387), 188 nets rerouted, no change to pins,
pin order or outline. So both builds of flow 10413ba have SIGNOFF PASS in whole runs of one
``make signoff``. After it, that command's own checks, late own checks, the engine's unit test under the
changed rule (``filter_engine_tb: PASS 3996 FAIL 0``) and both pin-order checks passed, and the frozen
build's hand-off read back with every item passed. The late build's hand-off failed, as foreseen below:
``FAIL signoff_summary: the run judged another GDS (build/late/final.gds), not the one handed over``, so
``make signoff`` ended with exit status 2 and release 1.0 is not made.

Found in the make file
----------------------

At its end, ``make signoff`` of 10413ba calls ``make handoff``, whose prerequisites make the views and
the late change again: the late build would be remade after its whole run, with a new GDS (the stream
wrote timestamps), and the hand-off check would then find that the run judged another GDS. Commit
0237ce7 makes ``make signoff`` gather the views that it has built (``make handoff-gather``) and streams
the GDS without timestamps (two streams of this run's late layout gave one sha256). So this run's own
hand-off step failed on the late build's sign-off summary, as above.

The frozen build's hand-off
---------------------------

The frozen build's files were gathered with the scripts of commit 11148ca, its abstract first opened over
the pins by ``scripts/abstract_pins.py`` (544 pin shapes on M4 and 323 on M5 opened by 0.072 um, 63 supply
shapes on M9 by 1 um), with the summary of its whole run above. Every item of the read-back check passes,
among them ``obstructions`` and ``pin_access`` (930 pin shapes, none with an obstruction within its
layer's spacing), 864 ``func`` and 865 ``shift`` port budgets from one reference pin, and
``signoff_summary`` (verdict SIGNOFF PASS, which judged the handed-over GDS and DEF).
``make selftest-check-handoff`` on that hand-off passes: each of its eleven spoil cases, the two new
abstract cases among them, fails on its item. The manifest names the checked-out commit, since this build
records none.

Not in this run
---------------

Commits after 10413ba change the hand-off but not the layout: the abstract's obstructions are opened over
the pins (6f1ad9d; the release builds' abstracts fail the new ``pin_access`` item with 930 pin shapes under
an obstruction, and pass it once opened), the stamps record the commit of each stage (1a3353b), and the
gathering change above (0237ce7, which also changes the finish and eco stages' keys through the stream
script, so the next build remakes those two stages).
