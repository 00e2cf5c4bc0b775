Five port defects mended, and the new layout
============================================

Five defects were found at the ports of release 1.0, in the frozen build and the late build alike. Each
was mended in the RTL at its cause, with a bench test that fails on the RTL of release 1.0. The late
change's patches touch only the filter engine and the bench model, where none of the causes lies, so
they apply unchanged. The RTL then went through one new layout of the frozen build and the late change
on it, with the same limits, outline, pins and pin order.

The mends
---------

======  ==========================================  ==============================  =========================
Case    Cause                                       Mend (commits)                  Bench test
======  ==========================================  ==============================  =========================
1       A one-region next picture retired at its    Allocate only into an empty     ``third_picture``
        done event and freed its entry, so a        table, or beside the current    (run two_pictures+
        third picture was taken beside the open     picture when it holds the       third_picture)
        current one; the copy of N+16 then met      latest number taken (b7a1a13)
        N's entry and N was refused (code 2)
2       A port's last copy, 8 to 14 pictures old,   A bit for each port: its last   ``returning_owner``
        looked 1 to 7 pictures ahead in the 4-bit   copy is of the latest picture   (run reset+
        compare, so a returning owner's copy was    taken (7557a39)                 returning_owner)
        dropped (code 4) and the block stopped
3       Width bit 9 refused 4,096-wide pictures     Span ends, span pointers and    ``wide_picture``
        (code 3), because span ends were built      the packer's next column in 11  (run slices_tiles+
        from bits 8 to 0                            bits; heights of 4,096 and      wide_picture)
                                                    more stay refused (118efc7)
4       2-bit counts of events still to be given    A stray side waits while its    ``format_errors``
        dropped format (code 1) and stray (code 5)  count is full; a port's ready   (run last_beat_hold+
        events; port 3 lost them first              is held while four format       format_errors)
                                                    events wait (8be7f28, 4642758)
5       The assembler held a complete side until    The next side is assembled      ``vertical_windows``
        the tracker took it, so every cycle that a  while the complete one waits,   (run vertical_windows),
        side waited was lost from the stream        and a region's right crossing   still failing
                                                    pass may yield its slot for
                                                    one cycle (fa14531, 8b91ba3)
======  ==========================================  ==============================  =========================

Before and after, at seed 1, with the bench of commit 3cae081 (``signoff run --only design,bench``) on the
RTL of release 1.0 and on the RTL of commit 3cae081:

======================================  =========================================  =================================
Test                                    Release 1.0                                After the mends
======================================  =========================================  =================================
``third_picture``                       picture 5 done before the order of         passes
                                        taking reached it, then code 2 for 3
``returning_owner``, k = 8 to 14        code 4 for picture 9, never done, all      passes
                                        seven gaps fail
``wide_picture``, 4096x2160 2x2         code 3 on each copy, no write-back         filtered, luma beat of columns
                                                                                   4092 to 4095 written
``format_errors``, n = 6 to 12          port 3 gets 4 of n code 1 events           n of n on every port
``vertical_windows`` a, b, c            433, 430 and 371 segments each 1,000       466, 448 and 418
                                        cycles
======================================  =========================================  =================================

Case 5 is not closed. The first mend removed the cycles in which no port had a complete side (43 of
469 in window a), but the engine then idled on lower vertical passes blocked by the crossing
reservations. A search of periodic schedules shows why: with two spans whose upper and lower passes come
from the same two ports, a port turnaround of two cycles and crossing passes held at 4 and 5 cycles after
the lower pass, no schedule fills every engine slot. Letting the right crossing pass yield for a cycle
raised window a from 444 to 466; the rest of its idle cycles wait for write-back credits (31 of 38) or
for their own crossing slots. A one-cycle port turnaround (a second match and plan in the tracker for each
port) was not tried. The test stays in and fails, and the pending list names it.

The picture-order check and the reference model were brought to the rule at the same time: a picture
beyond the next waits until the current one is done, whatever the next one has done, and a late copy of
the last refused picture is modelled, so ``refused`` now runs with the order check on (c7601d7). The
sign-off command takes twelve runs at most, so the new tests are chained after related runs with a reset
between them, and the vertical windows have the run of ``bypass``, which now follows ``qp_offsets``
(5c01fab).

Bench and the checks that need every run
----------------------------------------

With ``vertical_windows`` failing, the sign-off command's coverage and mutants cannot run, and gatesim
fails that run on both netlists. A side run (``signoff run --only design,bench,coverage,mutants`` on a
copy of the configuration whose design file leaves that run out) gave:

::

    PASS  bench        14 of 14 items passed
    coverage lines 99.07 % (at least 90), 1811 of 1828 covered
    coverage branches 98.991 % (at least 90), 687 of 694 covered
    mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control 90 % (at least 70), 18 of 20 caught
    survivor 101 (control): rtl/config_table.sv:119: 'r[i].x0 != 10'd0' inverted
    survivor 106 (control): rtl/config_table.sv:643: 'pictures[build_entry].points[c].x == point_x' inverted

The two survivors are the ones that ``make tilings`` covers; it passes on the mended table (487,893
configurations, no mutant told apart) with its line numbers moved to the table's new lines (2e15fe6).

Found on the way and not mended
-------------------------------

* A port keeps one register for the picture of its stray events, so two stray sides of different
  pictures queued on one port both report the later picture's number in ``done_pic``.
* Events are chosen by fixed port priority, so a port held for its format events waits as long as a
  lower-numbered port makes an error in every cycle.
* After a reset, the drop of a picture whose owner offered a later copy compares that copy with the
  waiting picture's number, not with the latest picture taken.
* The workload's whole-picture figure fell from 488 to 482 segments each 1,000 cycles (its steady window
  rose from 500 to 504). A port now holds up to five beats before its configuration, the bench's limit.

The first three are mended and tested in a staged patch that is not yet laid out (record *Event and order
mends staged, their layouts, and the vertical windows measured*).

The layout
----------

The first layout of the mended RTL missed setup. After the scan reorder the worst slack on placement
estimates was -209.7 ps (+33.4 ps after the tree), after the route stage's repair -127.8 ps, and on the
extracted wires -95.9 ps, with slews up to 766 ps. The ECO stage's incremental detailed route then left 10
shorts near the south edge, which extraction refused (RCX-0577). The worst paths ended at or started from
the write-back queue's output register (``out_entry``), part of which stood up to 215 um west of its
``wb_data`` pins:

::

    Startpoint: u_writeback.u_packer.u_queue.out_entry[170]$_DFFE_PP_
    Endpoint: wb_data[85] (output port clocked by clk)
         2   69.6  158.6   48.0  473.1 v rebuffer19841/Y (BUFx3_ASAP7_75t_SL)
         1   17.9  259.9  384.1  857.2 ^ _105104_/Y (INVx3_ASAP7_75t_SL)
                             -218.8   slack (VIOLATED)
    net net19841 wire length 300.94

Two changes followed. The ECO stage now routes the nets of leftover router violations anew (f84b42d),
which cleared the 10 shorts in one round, and a repair in the scan reorder stage was tried and dropped (it
gave +29.2 ps on placement estimates but -218.8 ps on the extracted wires). The fix that held is an
inclusive region for the 291 flops of the output register along the south edge, from x = 175 um to the
core's east edge and 20 um deep, under the write-back pins (383abdc):

======================================  ==================  ==================
Figure (flow's own)                     Without the region  With the region
======================================  ==================  ==================
Setup after the scan reorder            -209.7 ps           -70.1 ps
Setup after the route stage's repair    -127.8 ps           -35.2 ps
Hold buffers of the route stage         3,675               3,466
Setup, hold on the extracted wires      -95.9, +3.3 ps      +9.5, +5.9 ps
Limit violations                        7                   0
ECO stage                               fails               nothing to repair
======================================  ==================  ==================

The layout of commit 3cae081 (main's build folder, every stage made by ``make`` from content equal to
that commit's): 94,162 cells after synthesis, 114,709 standard cells placed, SLVT 10.32%, utilization
56.31% at 1.6000:1, no router violation. Global routing overflows by 14,985 tracks on 10,015 gcell edges
before repair (8,360 in release 1.0), all but 16 horizontal and 63.5% within 5 um of a macro edge, most
in the gap between the vertical group and the wall (x 110 to 120 um, y 90 to 120 um).

The late change on it: 962 cells read the side flags, 104 cells added (2 ties), 51 removed, 116 nets
routed again, flow setup +9.4 ps and hold +5.9 ps, and both equivalence proofs pass.

The late build was judged in part beside the frozen build's whole run (``--only
lock,design,structure,equiv,frozen,goals``): ``frozen`` passed with no change to pins, pin order or outline,
0 cells moved (goal at most 3,441), 104 added, 51 removed, 175 nets rerouted; ``equiv`` and ``structure``
passed. The goals on the bench and the die area had no figure in that partial run, so ``goals`` reported
an error there.

Sign-off
--------

The frozen build's whole run (``signoff run signoff/dbf_stitcher.toml -j 12 --record``), on main's build
folder, from 19:08:08 to 21:10:48 UTC:

::

    OPEN  bench        14 of 15 items passed, 126 s
    OPEN  coverage     1 of 2 items passed, 135 s
    OPEN  mutants      0 of 1 items passed, 211 s
    OPEN  gatesim      22 of 24 items passed, 559 s
    PASS  lvs          7 of 7 items passed, 964 s
    PASS  drc          3 of 3 items passed, 1199 s
    PASS  slack        36 of 36 items passed, 2339 s
    PASS  power        3 of 3 items passed, 2342 s
    PASS  sdc          22 of 22 items passed, 6562 s
    PASS  ir           2 of 2 items passed, 6866 s
    PASS  routing      5 of 5 items passed, 7346 s
    slack setup/func/SS 0.022731 ns, u_engine.g_luma[2].u_luma_filter.e3_delta[1]$_DFF_P_/QN to u_engine.e4_p[92]$_DFF_P_/D
    ir drop/VDD 1.4557 % (at most 2), ir drop/VSS 1.3081 % (at most 2)
    power total 125 mW on the run test=workload, mode func, corner TT
    SIGNOFF OPEN dbf_stitcher (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +22.7 ps (release 1.0: +14.9), hold +6.1 ps (+6.8), IR drop 1.46% on VDD and 1.31% on VSS
(1.55% and 1.87%), 125.0 mW (123.9), all on the macros' typical views and stated power, so estimates. The
open checks are the pending items alone. ``--record`` wrote the frozen build's figures to
runs/signoff.csv. The single-threaded timing audits took about 70 of the run's 122 minutes.

The own checks passed on both builds: SLVT 10.32% of 114,709 standard cells (10.33% of 114,762 in the
late build), utilization 56.31% at 1.6000:1, 867 signal pins on their edges, the four-state reset check, a
shift through all 8 chains of 3,134 or 3,135 flops, and a register clock skew of 50.3 ps at the slow corner
(limit 60) and 37.2 ps at the fast. The engine's unit test on the late change passed (3,996 of 3,996) and
both builds' pins match *Stitcher pin order*. CI (``.ci/run`` on a clean clone of 3cae081, empty HOME)
passed.

``make handoff-gather`` gathered both builds. The frozen build's read-back passed every item, its sign-off
summary being this run (verdict SIGNOFF OPEN); its manifest names commit 871c0b2 with a modified work tree,
because the layout stages ran before their flow changes were committed (their content equals 3cae081's).
The late build's read-back failed on ``signoff_summary`` alone, since it has no whole run.

The late build's whole run (``signoff run signoff/dbf_stitcher_late.toml -j 8 --record``) followed in the
next session, on main's build folder at commit 2ec1a68 (whose RTL, flow and late patches have the content
of 3cae081's, so the layout is the one above), from 22:26:37 to 00:37:11 UTC:

::

    PASS  frozen       3 of 3 items passed, 600 s
    PASS  slack        36 of 36 items passed, 2381 s
    PASS  sdc          22 of 22 items passed, 7114 s
    PASS  ir           2 of 2 items passed, 7173 s
    PASS  routing      5 of 5 items passed, 7814 s
    PASS  goals        4 of 4 items passed, 0 s
    goals cells_moved 0 (at most 3441), bench_segments_per_kcycle 504 (at least 500), die_area_um2 67815
    slack setup/func/SS 0.022812 ns, u_engine.g_luma[2].u_luma_filter.e3_delta[1]$_DFF_P_/QN to u_engine.e4_p[92]$_DFF_P_/D
    ir drop/VDD 1.4557 % (at most 2), ir drop/VSS 1.3081 % (at most 2)
    SIGNOFF OPEN dbf_stitcher_late (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record

Setup slack +22.8 ps, hold +6.1 ps, 125.0 mW, the same IR drop as the frozen build (estimates, as above).
``frozen`` found no change to pins, pin order or outline, and no cell moved. The open checks are the pending
items alone, as in the frozen build's run. ``--record`` wrote the late build's figures to runs/signoff.csv.
``make handoff-gather`` then read back both hand-offs: PASS for each, the late build's sign-off summary now
being this run.

Reproduction from a clean clone
-------------------------------

A clean clone of commit a4bc0fc (the same RTL, flow and late patches as 3cae081) with an empty build folder
ran ``make eco late`` (12 minutes 53 seconds at the flow's 4 threads) and then ``make views image late-views
late-image``. Every file compared had the same sha256 as in main's build folder, on which both whole runs
were made: for the frozen build the synthesized netlist, ``place_global.def``, ``route.def``, ``final.def``,
``final.gds``, ``final.spef``, both Liberty views, the LEF abstract and both modes' written constraints; for
the late build ``final.def``, ``final.gds``, ``final.spef``, ``final.v`` and the same views. Its ECO stage
found nothing to repair (setup +9.5 ps, hold +5.9 ps on the flow's extraction), and the late change
routed 116 nets again (setup +9.4 ps). The whole sign-off runs were not repeated on the clone, so this is
not a ``make signoff`` from a clean checkout; it shows that ``make`` rebuilds the files that those runs
judged.
