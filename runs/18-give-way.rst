Give-way only to a side that can go on, and the layout of aba54d9
=================================================================

A first side well ahead of its partner could give way at its write register to a side that was itself
waiting for another port, and on legal input the ports then waited on each other until a reset. The tracker
of aba54d9 gives way only to a side that can go on at once. The RTL of aba54d9 went through one new layout of
the frozen build and the late change on it, with the same limits, outline, pins and pin order. The
four-column vertical-only window stays at 461 segments each 1,000 cycles against 500, and the movable left
crossing pass (``staged/left_crossing.patch``) stays out of the layout.

The stop
--------

The give-way came with the grant order change (8f1bed7, record *The engine's grant order, the write
registers and the credit flags*), and b51b3c1 set its lead to eight segments. ``give_way[q]`` was set for a
side with ``plan.ahead`` whenever another port held a complete first side of the same group that was not
ahead. That side did not have to be writable: a horizontal side whose column had not been read yet
(``first_ok`` low) or a vertical side without a slot counted too. A leading side could therefore yield to a
side that waited, directly or through other ports, for the leading side itself, and the group's write
register was then never granted again.

The bench test ``split_band`` (aba54d9) sends one 272x216 picture in three bands: core 2 owns rows 0 to 79,
cores 0 and 3 share rows 80 to 143 at column 80, and core 1 owns rows 144 to 215. Core 2 sends its span with
core 3 before its span with core 0, core 1 its span with core 0 before its span with core 3, and cores 0 and
3 take each next side from the span least far along in proportion to its length (the upper of two equal
first, as the *Stitcher interface* asks of a middle slice). Every side is sent back to back and ``wb_ready``
stays high. A probe of the tracker's signals at cycle 400 (a display added to a scratch copy of the bench,
RTL of bbc6983) read: all four plans valid first sides of horizontal write group 0; port 1 (row 144, index
8) not ahead, with ``first_ok`` low, since row 80 had not been read at its column and that needs core 2's
later span; ports 0, 2 and 3 ahead with ``first_ok`` high; ``first_ready`` 0010, ``want_write`` 1101 and
``give_way`` 1101, so no port could take group 0's write register.

Verilator build of the bench (sign-off file list), seed 1:

=================  ================================================  ==============================
RTL                ``split_band``                                    Other runs
=================  ================================================  ==============================
bbc6983            no progress for 4,000 cycles: 94, 175, 127 and    pass but
(that of b1feafa)  241 beats still queued at ports 0 to 3, 231       ``whole_picture+vertical_windows``
                   write-back units pending
aba54d9            passes                                            the same
=================  ================================================  ==============================

The test runs in the chain ``slices_tiles+wide_picture+tile_record_order+split_band``, so the bench keeps
twelve runs. The random run did not show the stop on the RTL of bbc6983 at seeds 100 to 400 (four pictures
each), so ``split_band`` is the only bench input that does.

The mend
--------

``first_ready`` now also asks ``plan.first_ok`` and a slot that the side holds or can be given
(``~(needs_slot & ~allocate_ok[entry])``). A side that is given way to is then written, paired with its
partner or taken from the write register at once, so its group's register always has a taker. The terms
come from the plan registers and ``allocate_ok``, so the give-way stays off the engine grant and off the
path to the macro pins.

A stricter form, giving way only to a side that wants its write register (``want_write``), also ended the
stop, but window c fell from 461 to 434 at seed 1: way given to a side that pairs with its partner helps that
window. It was not kept.

Figures at seed 1 (Verilator build), before and after:

=================================  ============  ============
Figure                             bbc6983       aba54d9
=================================  ============  ============
Whole picture                      3,051 cycles  3,051 cycles
Workload steady window             501           501
Vertical windows a, b, c           500, 502,     500, 502,
                                   461           461
Horizontal windows a, b            500, 500      500, 500
Latency                            15            15
=================================  ============  ============

Every other run passes, and so do random seeds 2 to 30.

The four-column window
----------------------

Window c stays at 461. In it (cycles 4,777 to 6,428 at seed 1, a display added to a scratch copy of the
bench), ports 1 and 2 were held by ``ready`` in 126 and 129 cycles and took 1,507 and 1,510 beats, 912 and
914 each 1,000 cycles, against one beat a cycle.

``staged/left_crossing.patch`` still applies to aba54d9 (line offsets only), and on that RTL gives windows a,
b and c 499, 502 and 499 at seed 1, the whole picture 3,047 cycles, and passes every other run, the figures
of da10f56; so even in the bench it leaves windows a and c one segment short. A second form was written in a
scratch copy: the left slot's pick (the one side that wants the engine, with no beat of its own) is made
beside the grant search and chosen at its end by the registered ``left_yield``, since no other pass can be
granted in that slot, in place of the ``alone`` term in every port's ``can_engine``. It gave the same bench
figures. Synthesis in scratch clones of aba54d9 (the flow's synthesis stage; its slack is the synthesis
estimate before placement):

===========================  ===========  ===================  ===================
RTL                          Cells        Worst slack          Worst endpoint
                                          (estimate)
===========================  ===========  ===================  ===================
aba54d9                      95,483       -339.3 ps            a write register's
                                                               segment
with the staged patch        96,997       -567.4 ps            pass register
with the pick at the end     98,072       -550.1 ps            a port's pointer
===========================  ===========  ===================  ===================

The second form's floorplan kept the frozen outline at 56.9% after scan (instances 36,106 um2 against
35,904). Both forms add more than 200 ps to the estimated worst path, and the staged patch's layout missed
setup by 49.3 ps after the ECO stage with 29,877 tracks of routing overflow (record *Movable left crossing
passes: the model, the RTL and a layout that misses setup*). Neither was laid out here, and the change is not
in this layout.

The layout
----------

The frozen build and the late change came from one ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` in
a clean clone of aba54d9 with an empty build folder, started at 00:29 UTC on 2026-12-26. The flow ran
unchanged (4 threads) from 00:29 to 00:48. Synthesis gave 95,483 cells (95,292 at b1feafa), and the floorplan
stage kept the frozen outline (core derived from the cell area: 328.752 x 205.470 um, as at b1feafa).

======================================  ===================  ===================
Figure (flow's own)                     b1feafa              aba54d9
======================================  ===================  ===================
Standard cells after synthesis          95,292               95,483
Utilization after scan (floorplan)      56.55%               56.6%
Setup, route stage (global routes)      -134.4 ps            -65.7 ps
Hold buffers of the route stage         4,309                4,102
Setup, hold on the extracted wires      -99.1, +7.1 ps       -7.4, +5.3 ps
Setup, hold after the ECO stage         +5.8, +7.1 ps        +3.3, +6.2 ps
Hold buffers of the ECO stage           --                   114
Nets routed again by the ECO stage      292                  642
Global-routing overflow before repair   9,368 tracks on      24,876 tracks on
                                        6,623 edges          19,688 edges
======================================  ===================  ===================

On the extracted wires five endpoints missed setup, the worst at vertical bank 2's address pin
(``addr_in[4]``, -7.4 ps), one in port 1's ingress queue; the ECO stage resized 64 cells and left +3.3 ps.
The overflow is 2.7 times that of b1feafa for a change of a few gates, all on edges with free tracks, and
detailed routing left no violation; the router's report puts the most crowded gcells near (93.5, 49.0) um,
up to 136% of what detailed routing can fill.

The sign-off runs
-----------------

The same command then ran the frozen build's whole run (``signoff run signoff/dbf_stitcher.toml -j 8
--record``) from 00:56 to 02:55 UTC:

::

    OPEN  coverage     1 of 2 items passed, 144 s
    OPEN  bench        14 of 15 items passed, 146 s
    OPEN  mutants      0 of 1 items passed, 257 s
    OPEN  gatesim      22 of 24 items passed, 1128 s
    PASS  lvs          7 of 7 items passed, 1220 s
    PASS  drc          3 of 3 items passed, 1567 s
    PASS  slack        36 of 36 items passed, 2352 s
    PASS  sdc          22 of 22 items passed, 6528 s
    PASS  ir           2 of 2 items passed, 6560 s
    PASS  routing      5 of 5 items passed, 7165 s
    PASS  goals        3 of 3 items passed, 0 s
    slack setup/func/SS 0.004739 ns, u_tracker.plan[95]$_DFFE_PP_/QN to
        g_ingress[1].u_ingress.queue_data[25]$_DFFE_PP_/D
    slack hold/func/FF 0.006126 ns, g_ingress[2].u_ingress.pin_valid$_DFF_P_/QN to
        g_ingress[2].u_ingress.in_ready$_DFF_P_/SI
    ir drop/VDD 1.2731 % (at most 2), ir drop/VSS 1.5044 % (at most 2)
    power total 129.1 mW on the run test=workload, mode func, corner TT
    goals bench_segments_per_kcycle 501 (at least 500), bench_latency_max_cycles 15, die_area_um2 67815
    SIGNOFF OPEN dbf_stitcher (not signed off): 23 passed; open: bench, coverage, mutants, gatesim;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup slack +4.7 ps (b1feafa: +4.7), hold +6.1 ps (+7.1), IR drop 1.27% on VDD and 1.50% on VSS (1.30% and
1.52%), 129.1 mW (128.8), all on the macros' typical views and stated power, so estimates. The worst setup
path runs from the tracker's plan register to port 1's ingress queue; a dozen inverters and buffers on its
last wires take about 0.3 ns of it. The open checks are the pending items alone: the
``whole_picture+vertical_windows`` run on the RTL and on both netlists (window c, 461), and coverage and
mutants, which cannot run while it fails. The split-band chain passed in the bench and on both netlists.

The clone stood outside the project folder, so the run found no specification limits beside it and marked
the lock check not applicable (23 passed, against 24 with the lock at b1feafa). ``signoff run
signoff/dbf_stitcher.toml --only lock`` and the same for ``signoff/dbf_stitcher_late.toml``, from a clone
of aba54d9 beside them, passed (2 of 2 and 1 of 1 items).

The late change on this layout: 914 cells read the side flags, 92 cells added (2 ties), 45 removed, 108
nets routed again, flow setup +3.0 ps and hold +6.2 ps, and both equivalence proofs pass. Its whole run
(``signoff run signoff/dbf_stitcher_late.toml -j 8 --record``) followed in the same command, from 02:55 to
05:02 UTC:

::

    PASS  frozen       3 of 3 items passed, 550 s
    PASS  slack        36 of 36 items passed, 2563 s
    PASS  sdc          22 of 22 items passed, 6771 s
    PASS  ir           2 of 2 items passed, 6861 s
    PASS  routing      5 of 5 items passed, 7604 s
    PASS  goals        4 of 4 items passed, 0 s
    goals cells_moved 0 (at most 3441), bench_segments_per_kcycle 501 (at least 500), die_area_um2 67815
    frozen pins 0 changes, pin_order 0 changes, outline 0 changes
    slack setup/func/SS 0.004552 ns, slack hold/func/FF 0.006126 ns
    ir drop/VDD 1.2736 %, ir drop/VSS 1.5043 %, power total 129.1 mW
    SIGNOFF OPEN dbf_stitcher_late (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: lock, antenna, rebuilt, levels, faults, record

The command then ran the own checks on both builds. SLVT 14.09% of 121,136 standard cells (late 14.10% of
121,183), utilization 56.62% at 1.6000:1 after the scan swap, 867 pins on their edges, the four-state reset
check, and a shift through all eight chains of 3,157 or 3,158 flops with no wrong bit all pass. The clock
check fails on both builds: register skew 76.7 ps at the slow corner (late 76.6 ps) against its limit of 60
ps, with registers 319.8 to 396.6 ps after the ``clk`` pin (mean 343.6 ps) and macros 216.5 to 231.9 ps. A
listing of the latest arrivals (a copy of the check's script with a print added, run on the same layout) puts
the tail in the crossing control's slot and tile buffers: the 55 registers above 380 ps are all in
``u_writeback.u_crossing``, the latest 44 in ``g_tile[1].g_half[0].u_buffer.right``. At the fast corner the
check passes, 55.0 ps (183.1 to 238.1 ps; macros 133.0 to 142.5 ps). The engine's unit test on the late change
passed (3,997, 3,997 and 3,996 passes at seeds 1 to 3, no failure), both pin-order checks passed, and ``make
handoff-gather`` read back both hand-offs with every item PASS. The command ended with exit status 2 at 05:08
UTC, from the clock check alone. ``--record`` wrote both builds' figures to runs/signoff.csv.

What is open
------------

* Vertical window c gives 461 segments each 1,000 cycles against 500, so the
  ``whole_picture+vertical_windows`` run fails, and with it gatesim, coverage and mutants (the pending
  items). On the other eleven runs alone (RTL of aba54d9, ``--only lock,design,bench,coverage,mutants`` in a
  clone without the failing run and the pending list), lines are 99.10% (1,868 of 1,885), branches 99.01%
  (697 of 704), mutants 30 of 30 and 18 of 20 in control logic; the two survivors are the configuration
  table's lines 121 and 653, which ``make tilings`` covers.
* The movable left crossing pass stays staged: even in the bench it leaves windows a and c at 499, and both
  forms built add more than 200 ps to the synthesis estimate of the worst path.
* Register clock skew is 76.7 ps at the slow corner against the own check's 60 ps (49.2 ps at b1feafa); the
  earliest register still follows the latest macro by 87.9 ps, and the sign-off run's clock and hold checks
  pass. The tree was not changed.
* Setup slack is 4.7 ps; global-routing overflow rose to 24,876 tracks; hold buffers are 4,102 and 114.
* The random run did not reproduce the give-way stop at 301 seeds on the old RTL; only ``split_band`` does.
