Event order, the new layout and the throughput trials
=====================================================

Four more cases were found at the ports of commit e6be16b, in the frozen build and the late build alike.
Three are mended in the RTL at their cause, each with a bench test that fails on e6be16b; the fourth, a
slower 4K picture, and the vertical-only throughput stay open. The late change's patches touch only the
filter engine and the bench model, so they apply unchanged. The RTL then went through one new layout of
the frozen build and the late change on it, with the same limits, outline, pins and pin order.

The mends
---------

======  ==========================================  ==============================  =========================
Case    Cause                                       Mend (commits)                  Bench test
======  ==========================================  ==============================  =========================
1       After a reset, an owner's offer of a later  The offer is compared with the  ``skipped_picture``
        copy was compared with the waiting          latest picture taken (3377698)  (run reset+
        picture's own number, so N+8 while N                                        returning_owner+
        waited, seven above the latest (N+1), was                                   skipped_picture)
        neither later nor next: N and every later
        picture waited for good
2       One picture number per port for its stray   A token carries its stray       ``stray_pictures``
        events, overwritten by each new stray side  event's picture (3377698,       (run last_beat_hold+
                                                    4e6ea17)                        format_errors+
                                                                                    event_order+
                                                                                    stray_pictures)
3       Events chosen by kind and by lowest port    One queue of tokens in the      ``event_order``,
        (configuration errors, format, stray, then  order made (3377698, 4e6ea17)   ``span_order`` (run
        span and picture events), kept as counts                                    qp_offsets+bypass+
        per port                                                                    span_order)
4       The assembler change of fa14531 costs the   Not mended                      ``whole_picture``
        4K picture's last cycles: the port that                                     (pending)
        sends only second sides loses engine
        rounds to the others
======  ==========================================  ==============================  =========================

The event queue holds 16 tokens and takes one from each of four lanes a cycle: the configuration table's
errors, the ports' format and stray events (the ports take turns), one span and one picture. A lane enters
only while four places are free; an event that cannot enter waits at its source (a count of format events
for each port, whose ``ready`` is held at four as before, the port's one stray picture, a count of
configuration errors, and the span and picture flags). A picture's done event is made once its span events
have left and retires the entry then, and a dropped entry is not taken again while its span tokens wait.
The first version queued 64 tokens from seven lanes; synthesis gave 98,141 cells (+3,979 on 3cae081) and
the core derived at 56% came out 2.1% over the frozen outline, so the floorplan stage refused it. The
four-lane queue gives 94,862 cells (+700).

The bench checks the order in the new tests: each format, stray and span event must leave after every
event made more than eight cycles before it, where a format error is made when its kind 3 beat is
accepted, a stray event when the stray side's last beat is, and a span's event when its last write-back
beat is. At seed 1, in a Verilator build of the bench with the sign-off command's file list:

======================  ===============================================  ==================================
Test                    e6be16b                                          After the mends
======================  ===============================================  ==================================
``skipped_picture``     no event for N; nothing moves until the bench's  N dropped with code 4 from port 1,
                        watchdog (7 pictures open)                       N+2 to N+8 done
``stray_pictures``      the code 5 events name picture 7 where 5 and 6   each names its picture; the worst
                        were due, and format events wait behind later    event leaves 4 cycles behind one
                        ones                                             made after it
``event_order``         port 2's events made from cycle 51 leave after   no event behind one made after it
                        events made 14 cycles later (9 errors)
``span_order``          the right-hand span's event, made in cycle 254,  no event behind one made after it
                        leaves in cycle 524, 265 cycles behind format
                        events made after it
``whole_picture``       1,500 segments in 3,113 cycles (482)             the same (pending)
======================  ===============================================  ==================================

One path of the first queue, a port's format and stray events taken in one cycle as one token, was never
reached by the bench, since a stray side is taken three cycles after its last beat and a format error one
cycle after its bad beat; the four-lane queue has no such path.

Coverage and mutants cannot run in the whole run while ``vertical_windows`` and ``whole_picture`` fail. A
side run on cc16785 without those two runs (``--only design,bench,coverage,mutants``) gave lines 99.087%
(1,846 of 1,863), branches 98.993% (688 of 695), all mutants 30 of 30 and control mutants 18 of 20. The two
survivors, drawn as numbers 99 and 103, are the configuration table's lines 121 and 653, which ``make
tilings`` covers; it passes with the new line numbers, and its self-test cases fail as they must.

The layout
----------

The main line's flow, run unchanged on the mended RTL with the staged trials applied (records *Five port
defects mended, and the new layout* and *Event and order mends staged*), had closed only narrowly and then
not at all. Four flow changes followed, each judged on placement or global routes before detailed routing
and kept only where it held:

======================================  ===================================================================
Change (commit)                         Cause and effect
======================================  ===================================================================
A buffer beside the source flop of      The scan flop has only its inverted output, so each chain link hangs
each chain link of 20 um or more        on a functional net. The leaf-by-leaf order left 44 links of 50 um
(72daae7)                               or more, up to 305 um; one engine register drove 58 fF with a
                                        914 ps slew, and setup after the reorder fell from +33.0 to
                                        -212.8 ps. With the buffers, +25.5 ps on the same database.
The vertical group's west edge in line  The group and the wall block M1 to M4. With the group's east edge at
with the wall's (a0a90d0)               40% of the core width, the engine's lanes were placed west of it and
                                        the crossing control east of it, so the crossing loop crossed the
                                        group twice (-201 ps on global routes) and detailed routing left 78
                                        violations on M6 over P4. With the group moved 33 um west, the
                                        engine stands in the middle band.
P4's write register held beside P4's    Placed freely, the 128 flops that write P4 went up to 160 um east of
pin channel, found by its write-data    its pins; their wires back to its pin edge left several hundred M6
pins and sized from P4; the gap above   shorts over that edge. The gap's density limit lowers the overflow
the group at 40% density in global      where the group's buses cross under the wall's pins.
placement (83e0c5c)
Leftover router violations routed anew  On 4e6ea17 with the floorplan above, the route stage ended at 286
in the route stage, as in the ECO       violations on M6, V5 and V6 over P4 and the vertical banks (175 of
stage (d8412ce)                         their 249 nets cross the group), and extraction refused the layout.
                                        One round of rerouting those nets left none.
At most 100 um between two clock cells  The own clock check read 80.1 ps of register skew (limit 60). A
(f8cc5d7)                               gated branch whose registers spread over the die, a crossing tile
                                        buffer, had been built with wires of 127 to 253 um between clock
                                        cells, and its registers were the latest.
======================================  ===================================================================

On the RTL of 4e6ea17, main's build folder, 4 threads, figures of the flow:

======================================  ==================  ==================
Figure                                  d8412ce             f8cc5d7
======================================  ==================  ==================
Register skew, slow / fast corner       80.1 / -- ps        52.3 / 37.8 ps
Hold buffers of the route stage         3,803               3,557
Setup, route stage (global routes)      -34.0 ps            -54.7 ps
Router violations of the route stage    286, then 0         0
                                        after one round
Setup, hold on the extracted wires      -2.8, +6.4 ps       +9.4, +6.3 ps
Setup, hold after the ECO stage         +5.8, +7.0 ps       +9.4, +6.3 ps
======================================  ==================  ==================

The layout of f8cc5d7 in main's build folder: 94,862 cells after synthesis (94,162 for 3cae081), 118,474
standard cells placed, SLVT 14.67%, utilization 56.50% at 1.6000:1 after the scan swap, 25,238 scan flops
on eight chains, 699 chain links buffered at their source; the own checks passed on it.

The signed-off layout
---------------------

The whole runs were made by one ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a clean clone
of ed23d5f (flow as in f8cc5d7) with an empty build folder, started at 05:53:57 UTC. Its layout is not the
one of main's build folder: synthesis, floorplan, placement and clock tree gave the same files, byte for
byte, but the scan reorder stage, run on the same clock-tree database, gave a different DEF (490 gate and
2,456 leaf changes in both, chain wire 115,889 um against 115,886 um), and every later stage differed.

The cause was in the reorder stage: it read the chains' members from ``scan_chains.tsv``, which the stitch
stage writes, and then wrote its own order over that file. Run again without the stitch, as in main's
build folder when only the clock tree had changed, it read the order of its own earlier run, an input
outside its key, and the order of its input decides ties. The stage now writes its order to
``scan_order.tsv``. A second clean clone, of ed23d5f with that change, made the frozen build (``make eco``,
08:28 to 08:43 UTC) and gave the signed-off clone's reorder and route DEFs and its final DEF, GDS,
netlist and SPEF, byte for byte, with the same flow figures.

======================================  ===================  ===================
Figure (flow's own)                     main's build folder  clean clone, signed
                                                             off
======================================  ===================  ===================
Setup, route stage (global routes)      -54.7 ps             -27.1 ps
Hold buffers of the route stage         3,557                3,611
Setup, hold on the extracted wires      +9.4, +6.3 ps        +33.1, +6.2 ps
Setup, hold after the ECO stage         +9.4, +6.3 ps        +33.1, +6.2 ps
Register skew, slow / fast corner       52.3 / 37.8 ps       47.1 / 33.2 ps
Standard cells, SLVT share              118,474, 14.67%      117,811, 20.00%
Global-routing overflow before repair   18,848 tracks on     20,417 tracks on
                                        10,067 edges         10,037 edges
======================================  ===================  ===================

In the signed-off layout the clock reaches the registers 360.6 to 407.8 ps after the ``clk`` pin at the
slow corner (mean 380.4 ps) and the macros 214.7 to 230.9 ps; at the fast corner 206.6 to 239.8 ps (mean
219.6 ps) and 131.5 to 140.5 ps. Utilization is 56.50% at 1.6000:1 after the scan swap. The overflow lies
nearly all on horizontal edges, most in the gap over the vertical group's channel (x 70 to 90 um, y 90 to
120 um), half of it within 5 um of a macro edge; detailed routing left no violation.

The frozen build's whole run (``signoff run signoff/dbf_stitcher.toml -j 8 --record``), from 06:16 to
07:52 UTC:

::

    OPEN  coverage     1 of 2 items passed, 138 s
    OPEN  bench        14 of 15 items passed, 139 s
    OPEN  mutants      0 of 1 items passed, 259 s
    OPEN  gatesim      22 of 24 items passed, 699 s
    PASS  lvs          7 of 7 items passed, 718 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  ir           2 of 2 items passed, 1980 s
    PASS  slack        36 of 36 items passed, 2031 s
    PASS  sdc          22 of 22 items passed, 5299 s
    PASS  routing      5 of 5 items passed, 5770 s
    PASS  goals        3 of 3 items passed, 0 s
    slack setup/func/SS 0.035562 ns, u_tracker.plan[196]$_DFFE_PP_/QN to g_ingress[0].u_ingress.u_record_gate.u_icg/ENA
    slack hold/func/FF 0.006083 ns, u_tracker.plan[55]$_DFFE_PP_/QN to g_ingress[2].u_ingress.queue_data[7]$_DFFE_PP_/SI
    ir drop/VDD 1.3631 % (at most 2), ir drop/VSS 1.475 % (at most 2)
    power total 129 mW on the run test=workload, mode func, corner TT
    SIGNOFF OPEN dbf_stitcher (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +35.6 ps (3cae081: +22.7), hold +6.1 ps (+6.1), IR drop 1.36% on VDD and 1.48% on VSS
(1.46% and 1.31%), 129.0 mW (125.0), all on the macros' typical views and stated power, so estimates. The
open checks are the pending items alone: the ``whole_picture+vertical_windows`` run on the RTL and on both
netlists, and coverage and mutants, which cannot run while it fails. ``--record`` wrote the frozen build's
figures to runs/signoff.csv. The own checks passed on the clone's build: SLVT 20.00% of 117,811 standard
cells, utilization 56.50%, register skew 47.1 ps (slow) and 33.2 ps (fast), 867 pins on their edges, the
four-state reset check, and a shift through all eight chains of 3,154 or 3,155 flops.

The late change on this layout: 1,101 cells read the side flags, 94 cells added (2 ties), 46 removed, 107
nets routed again, flow setup +33.1 ps and hold +6.2 ps, and both equivalence proofs pass. Its whole run
(``signoff run signoff/dbf_stitcher_late.toml -j 8 --record``) followed in the same command, from 07:52 to
09:33 UTC:

::

    PASS  frozen       3 of 3 items passed, 477 s
    PASS  slack        36 of 36 items passed, 2006 s
    PASS  sdc          22 of 22 items passed, 5495 s
    PASS  routing      5 of 5 items passed, 6074 s
    PASS  goals        4 of 4 items passed, 0 s
    goals cells_moved 0 (at most 3441), bench_segments_per_kcycle 504 (at least 500), die_area_um2 67815
    slack setup/func/SS 0.035664 ns, slack hold/func/FF 0.006083 ns
    ir drop/VDD 1.3631 %, ir drop/VSS 1.4751 %, power total 129.1 mW
    SIGNOFF OPEN dbf_stitcher_late (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record

Pins, pin order and outline are unchanged and no cell moved. The command then ran the own checks on both
builds (all pass; the late build has SLVT 20.01% of 117,859 cells and the same register skew), the
engine's unit test on the late change (3,997 passes, no failure), the pin-order checks on both builds,
and ``make handoff-gather``, whose read-back passed for both hand-offs, each with this session's whole
run as its sign-off summary. It ended with exit status 0 at 09:42:39 UTC. ``--record`` wrote both builds'
figures to runs/signoff.csv.

CI (``.ci/run`` on a clean clone of ed23d5f, HOME empty) passed in 13 minutes 40 seconds.

The throughput trials
---------------------

Three RTL changes were measured against the vertical-only windows and the whole 4K picture, each on the
previous one, at seed 1 (bench through ``signoff run --only design,bench``). They are kept in
``staged/throughput_favour.patch`` and are not in the design.

=================================  ========  =============  ================  ==================
Figure                             e6be16b   22 credits     favoured port     favour from a
                                                                              register
=================================  ========  =============  ================  ==================
Vertical window a                  466       448            496               497
Vertical window b                  448       482            494               498
Vertical window c                  418       418            440               441
Workload, steady window            504       500            500               500
Workload, whole picture            482       491 (3,053)    493 (3,045)       488 (3,071)
Latency, most cycles               15        15             15                15
Bench runs that pass               14 of 15  14 of 15       13 of 15          14 of 15
=================================  ========  =============  ================  ==================

* 22 credits (seven rows in each bank of the write-back queue instead of five): a lower pass takes four
  credits, and each stays out 12 to 15 cycles, so 16 credits ran out under vertical work and once the
  write-back port takes a beat each cycle. The six rows add 1,950 flops, and the write-back path's unit
  bench then fails its reset run (outputs seen active at the first falling edge in reset, because a beat
  was taken in the last open cycle).
* A favoured port: the engine serves one port's vertical passes first and moves the favour to the span that
  falls more than 16 segments behind, so that one span runs at its ports' rate and the other fills the
  gaps. Without it the span served less finished alone at one side each three cycles.
* The favour's choice taken from a register keeps the comparison off the grant path and the refused run
  passing; that run depends on a few cycles (a one-region picture done 32 cycles after it can be taken,
  where the bench allows 32).

No window reaches 500. A search of periodic schedules with crossing passes fixed four and five cycles after
their lower pass and a port turnaround of two cycles finds a full schedule only with unequal shares between
the spans (period 12), which the favour uses, and loses a cycle at each change of favour. Window c needs
its two shared ports, the engine and the vertical group busy in every cycle, so every wait for a crossing
slot costs stream rate. Reaching 500 needs a structural change that was not made: a one-cycle port
turnaround, or crossing passes that do not hold fixed slots. The 1,950 flops of the credits would also lift
the utilization past its target inside the frozen outline.

The favoured port and its registered choice alone, without the credits, were also measured on the RTL of
4e6ea17 (a copy with those two changes, Verilator build of the bench, seed 1): the whole 4K picture took
3,043 cycles (493 segments each 1,000 cycles, above 488), the vertical windows gave 463, 463 and 400, and
latency stayed at 15. The ``refused`` run then failed: in cycle 1557 core 1's late copy of the refused
picture 1 came after picture 2 had been refused, and the block answered it with code 4, as the *Stitcher
interface* says for a copy of a picture that is no longer the last refused, while the bench expected code
3. That expectation depends on the order of the cores' traffic, which the change moved; it is listed as a
weakness of the bench.
