Event and order mends staged, their layouts, and the vertical windows measured
==============================================================================

This record covers work on the RTL of commit 2ec1a68 (the layout of 3cae081) that did not reach the main
line's design: three defects at the ports mended and tested, five flow runs of the mended RTL of which none
closed, and measurements of the vertical-only windows that fail the throughput target. The mends and the
flow changes tried are kept as patches in ``staged/`` (see staged/README.rst), so that the main line's RTL,
layout and sign-off stay one consistent set.

The mends
---------

The three defects listed as found and not mended in *Five port defects mended, and the new layout*:

==========================  ==========================================  ======================================
Defect                      Mend                                        Bench test (chained after)
==========================  ==========================================  ======================================
A held port waits while     The ports take turns for their format and   ``event_turns`` (format_errors): cores
other ports keep making     stray events, a port's format events        0 to 2 send 100 format errors each,
errors (fixed priority)     first                                       core 3 four
Two stray sides of          A stray side waits in its assembler while   ``stray_pictures`` (event_turns):
different pictures queued   a stray event of another picture waits on   stray sides of pictures 6 and 7 on
on one port both name the   its port                                    port 3 while every port floods errors
later picture
After a reset, an owner's   The offer is compared with the latest       ``skipped_picture`` (returning_owner):
offer of N+8 while N waits  picture taken: later than an entry when     N waits for core 1, N+1 is done, core
is not seen as later        later than the latest, or the latest        1 offers N+8
(compared with N, within    picture itself when the entry is not
seven), so N and every
later picture wait for
good
==========================  ==========================================  ======================================

Each test was run at seed 1 in a Verilator build of the bench (the sign-off command's file list and the
bench's probe module, compiled without optimisation to build in about a minute) on the RTL of 2ec1a68 and
on the mended RTL:

* ``event_turns``: before, all four of core 3's format events were still to come 70 cycles after they were
  made; after, none.
* ``stray_pictures``: before, both events named picture 7 (one unexpected event, and the expected event of
  picture 6 never came); after, each named its own picture, in cycles 64 and 67. With the turns but without
  the stray wait, the test still fails.
* ``skipped_picture``: before, nothing moved until the bench's watchdog stopped the run; after, N was
  dropped with code 4 from port 1 in cycle 58, and N+2 to N+8 followed.

``signoff run --only lock,design,bench`` on the mended RTL passed 14 of the 15 bench items, the failing one
being the ``vertical_windows`` run of the pending list (466, 448 and 418, unchanged); the figures of the
workload run were unchanged (504 and 482 segments each 1,000 cycles, latency 15). The late change's patches
applied unchanged and its bench gave the same result.

Coverage and mutants on the mended RTL were run on a copy of the configuration without the
``vertical_windows`` run (``--only design,bench,coverage,mutants``): lines 99.075% (1,820 of 1,837), branches
98.996% (690 of 697), all mutants 29 of 30 and control mutants 18 of 20. The new survivor among all mutants
was port 3's plan reading the other crossing point's records when it decides whether a vertical piece
completes its tile buffer (boundary_tracker.sv line 427). The test ``tile_record_order`` (after
wide_picture) builds that order in 3x2 tiles: point A has its four crossing records and point B its two
upper ones when core 3's side of the head segment at B comes second. With the mutant written into a copy of
the RTL, the crossing control's assertion stopped the run (tile buffer 1 completed before its four
records); on the mended RTL the test passes. The side run repeated with the test gave all mutants 30 of
30, control mutants 18 of 20 and the same coverage. The two control survivors are the ones that ``make tilings``
covers; the configuration table's point search moved by five lines, and ``make tilings`` with the new line
numbers passed.

Layouts of the mended RTL
-------------------------

Synthesis gave 94,545 cells (94,162 for 3cae081). The flow of the main line was run on it unchanged, and
then with two changes aimed at what the first run showed. Figures are the flow's own.

==========================  ===========  ===========  ========  ===============  ===========  ==========
Run                         After scan   Route stage  Hold      Detailed route   Extracted    After ECO
                            reorder      (global)     buffers                    (finish)     stage
==========================  ===========  ===========  ========  ===============  ===========  ==========
3cae081 (main line)         -70.1 ps     -35.2 ps     3,466     0 violations     +9.5 ps      nothing to
                                                                                              repair
Mended RTL, flow unchanged  -50.8 ps     -126.9 ps    3,535     894 violations   extraction   --
                                                                                 refused
With a 40% density limit    -21.5 ps     -131.0 ps    4,180     not used         --           --
over the gap above the
vertical group
With the limit and a        -212.8 ps    -80.5 ps     5,018     0 violations     -122.7 ps    -70.5 ps
region for P4's write
register
With the region only        -190.4 ps    -168.6 ps    3,926     0 violations     -179.3 ps    -70.1 ps
==========================  ===========  ===========  ========  ===============  ===========  ==========

* Flow unchanged: global routing at the route stage overflowed by 23,598 tracks on 10,159 gcell edges
  (14,985 on 10,015 for 3cae081), most in the gap between the vertical group and the wall. Detailed routing
  left 894 violations after its rounds, nearly all M6 shorts and spacing faults over the east edge of P4,
  the vertical record macro, and its pin channel (x 120 to 140 um, y 0 to 60 um), and the finish stage's
  extraction refused the layout (RCX-0577, 348 faults).
* The density limit was first set in the floorplan; detailed placement then failed on the fixed taps under
  it (DPL-0033), so it was kept for global placement only. That run overlapped the next one in the same
  build folder, so only its route-stage figures, read before the next run overwrote the logs, are used.
* P4's 128-flop write register (``u_param_queue.g_held[4]``) stood at x 61 to 295 um (median 202) in the
  first run, against 28 to 209 (median 137) in 3cae081's layout, while P4's pins are at x 132 um. An
  inclusive region east of P4's pin channel, as tall as P4, held it there, and detailed routing then ended
  with no violation in both runs that had it.
* Setup was then missed on many unrelated paths. With the limit and the region: the engine's crossing loop
  (``u_engine.e4_tag`` through the crossing control to ``u_engine.u_luma_decision.e1_dq0``, with a 58.9 fF
  net and a launch clock 65 ps later than the capture clock) and the write-back queue's output register
  (-27.9 ps); 120,999 cells with 17.1% SLVT. With the region only: the output register (-70.1 ps), an
  ingress pin register (-62.2 ps) and the engine's decision stage (-37.1 ps); 119,908 cells with 14.3%
  SLVT. Its ECO stage left no router violation.

No run closed, so the mends were not laid out, and the main line keeps the RTL and layout of
*Five port defects mended, and the new layout*. The runs show that the floorplan closes only narrowly:
a change of 383 cells in the tracker moved P4's write register 65 um, and the hold buffers, the clock skew
inside the engine and the overflow in the gap came out differently in each run. The layout of any later RTL
should start with the write registers of the vertical group placed by region beside the group, as the plan
intends, and with the crossing loop and the write-back register's inputs kept short.

The vertical windows
--------------------

The ``vertical_windows`` run was measured cycle by cycle on the RTL of 2ec1a68, with a trace of the
tracker's choices added to a copy, and then on copies with one change each. A cycle is counted at the
tracker's grant: a pass issued, a crossing pass's reserved slot, or idle.

======================  =======  ==============  =================================================================
Window                  Cycles   Issued /        Idle cycles and their cause
                                 crossing
======================  =======  ==============  =================================================================
a (2x2, in step)        540      245 / 246       31 a lower pass short of write-back credits, 7 a lower pass whose
                                                 crossing slots were taken, 11 no complete side
b (Q 20 behind)         562      245 / 246       27 short of credits, 10 crossing slots taken, 34 no complete side
c (four columns)        1,820    756 / 756       146 only first sides complete, waiting for the vertical group's
                                                 write register, 73 with the rest waiting for their pair to be
                                                 stored, 76 crossing slots taken, 13 other
======================  =======  ==============  =================================================================

* With ``WB_CREDITS`` = 22 (seven rows in each bank of the write-back queue), the windows gave 448, 482 and
  418. In window a the engine had no idle cycle from about cycle 85 to 435; the upper span was then done
  and the lower span's last sides came from one port at its stream's rate. The two spans are not served
  alike, so one finishes first and the other's tail sets the figure.
* With 22 credits and an eight-beat skid queue on each port, the figures were the same, 448, 482 and 418
  (the bench's check of how far a port may run ahead, which counts the skid queue's two beats, was raised
  for that copy).
* In window c the streams of cores 1 and 2 allow exactly 500 segments each 1,000 cycles, so any wait on
  their ports is lost. With 22 credits, port 1 waited 402 cycles for crossing slots, and port 2 waited 275
  cycles for the vertical group's write register and 183 for crossing slots. The middle span's sides arrive
  one after the other rather than together, so each of its segments is written and read, and the vertical
  group's single write register and its macros are busy in nearly every cycle.

So the target needs more than one change: enough write-back credits for the loop from a lower pass to its
beats, service shared evenly between spans, crossing passes that do not hold fixed slots (queued, or a
one-cycle port turnaround that lets a port fill the slot that is left), and relief for the vertical group's
write register where both sides of a span arrive close together. None of these is in the RTL yet.

Found by reading the event logic
--------------------------------

Events do not leave strictly in the order made, as the *Stitcher interface* says ("Two events in one
cycle: both are queued; they leave one a cycle in the order made"). A configuration error leaves first,
then the ports' format and stray events, then span and picture events; within the ports' events the
RTL of the main line serves the lowest port first (the staged mend takes turns). The events of one port and
one kind keep their order, and a port's format events leave before the done event of a picture whose
sides came after them, which the bench checks. This is listed as open.
