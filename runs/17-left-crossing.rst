Movable left crossing passes: the model, the RTL and a layout that misses setup
================================================================================

The four-column vertical-only window gives 461 segments each 1,000 cycles against 500. A model of its
schedule shows that no rule for the existing crossing reservations can fill the engine there: a region's
left crossing pass has to be able to give its slot as well. The tracker and the crossing control of da10f56
let it do so once, and keep the sources of the crossing register's passes instead of the passes, so that
the netlist fits the frozen outline. In the bench window c rose to 499. The layout of that RTL missed setup
by 49.3 ps after its ECO stage, with three times the routing overflow, so the change was reverted (f70de2e)
and stays as ``staged/left_crossing.patch``, which applies to 409cff6. The design and its signed-off layout
remain those of b1feafa.

The window's schedule
---------------------

Window c of ``vertical_windows`` is a 64x1024 picture in four columns. Its three vertical spans have their
P and Q sides at ports 0 and 1, 1 and 2, and 2 and 3, so the streams of ports 1 and 2 run full, one beat a
cycle, and each of them must have a side taken every three cycles. In each 12 cycles the engine must issue
six vertical passes and six crossing passes. At 409cff6 (Verilator build of the bench, seed 1) it settled
into a 13-cycle pattern with one idle engine cycle, cycles 2412 to 2424 for example: the idle cycle follows a
cycle in which both middle ports had a side taken, and each port takes its next side two cycles after the
last at best; the crossing passes stood 6 and 7 cycles after their lower pass, and only the right one could
move, by one slot.

``scripts/vertical_schedule.py`` models that period: port A with four second sides (lower, lower, upper,
upper) every three cycles, port B with two (its first sides go to the write register), each taken in the
cycle it arrives or up to a given number of cycles later without costing its stream, and each lower pass's
crossing passes 4 and 5 cycles after it, each able to move a given number of slots. It searches every phase,
delay and move. It leaves out the write register, the memory port and the credits, which can only remove
schedules. ``--table``:

===============================  ==========================  ===============================
Sides late by at most            Crossing passes may move    Phases with a full schedule
===============================  ==========================  ===============================
1 cycle                          right by 1 (409cff6)        0
1 cycle                          right by 2                  0
2 cycles (one-cycle turnaround)  right by 1                  0
1 cycle                          left by 1 and right by 1    12
2 cycles                         left by 1 and right by 1    48
===============================  ==========================  ===============================

So a faster port turnaround alone would not have helped; the left pass has to move.

The change
----------

* Tracker (c26b0d4): a lower pass's left reservation is flexible once, like the right one. An issued pass
  that sends no beat of its own (a lower pass, or a pass with no credits) may take the left pass's slot when
  the slot after the right pass is free and it is the only side that wants the engine; both crossing passes
  then go one slot later. With other sides waiting, moving the pair would hold them a further cycle.
  Assertions check the new flag against the reservations and the rule.
* Crossing control (c26b0d4, 46aa714, da10f56): a left pass whose slot went to the E0 register waits a cycle,
  and the region's right pass waits with it. A held left pass keeps only what it takes from the result
  register (the region's flags, its tag and the forwarded half) and is rebuilt through the same logic; the
  crossing register keeps the same kind of sources for a region's right pass, and a tile go's two passes are
  built from the tile go's tag and buffer registers. Passes are built when they issue, from the slot
  half-buffers and tile buffers, and new assertions check that no buffer is written under a pass that waits to
  be built from it.

The rule was chosen with a run-time switch in a scratch copy of the tracker (not in the tree), on the three
windows and the whole picture at seed 1 (the first and the chosen rule gave the same figures at seeds 1 to
5):

=================================================  ====================  ==================
Left slot may go to                                Windows a / b / c     Whole picture
=================================================  ====================  ==================
no pass (409cff6)                                  500 / 502 / 461       3,051 cycles
any pass                                           429 / 432 / 499       --
any lower pass                                     432 / 441 / 499       --
a lower pass that did not wait                     500 / 499 / 440       --
a pass that waited                                 429 / 432 / 462       --
the only side that wants the engine                499 / 502 / 499       3,076 (fails)
the only side that wants the engine, no beat       499 / 502 / 499       3,047
=================================================  ====================  ==================

Two other ideas did worse: letting a lower pass issue right after another with its crossing passes a slot
later (500 / 500 / 413), and preferring lower passes for a right pass's slot (502 / 502 / 400). With the
chosen rule window c settles into a 12-cycle pattern with no idle cycle, and window a into an 8-cycle
pattern with a left pass moved every four cycles; each window loses three engine cycles at its start before
it settles (cycles 74, 83 and 92 in window a, 1661, 1674 and 1687 in window c of the run alone), which the
bench's windows count, so both give 499.

Area
----

The outline and pins are frozen, and the floorplan refuses a netlist whose cell area gives a core more than
2% over the outline (the own utilization check allows 56% +- 1 point). Synthesis of the three forms:

==============================================  ==========  ==============  ===========================
Form                                            Std cells   Flops           Core from the cell area
==============================================  ==========  ==============  ===========================
409cff6                                         95,292      25,262          +1.1% (56.55% utilization)
left pass held whole (c26b0d4)                  97,365      --              +2.1%, refused
held sources (46aa714)                          98,225      --              +2.1%, refused
held sources, crossing register of sources      97,593      25,174          +1.6% (56.9%)
(da10f56)
==============================================  ==========  ==============  ===========================

The flop count falls, but the netlist grows by 2,301 cells: the slot half-buffers and tile buffers are now
read by index in more places, and synthesis maps more of those paths to larger gates.

Bench
-----

da10f56, Verilator build of the bench, seed 1: whole 3840x2160 picture 3,047 cycles (3,051 at 409cff6),
workload steady window 500 (501), latency 15, horizontal windows 500 and 500, vertical windows a, b and c
499, 502 and 499 (500, 502, 461). The eleven other runs pass, as do random seeds 2 to 30 and the unit
benches. Left passes held in the twelve runs: 373 in ``whole_picture+vertical_windows``, 188 in
``two_pictures+third_picture``, 126 in ``ready_drops``, 1 to 53 in the others; one of them, in
``slices_tiles+wide_picture+tile_record_order``, is a tile crossing's, so that path is run once. A run of the
sign-off command's lock, design, bench, coverage and mutants checks on a copy of da10f56 without the failing
run passed them all: lines 99.12% and branches 99.03% covered (99.10% and 99.01% at b1feafa), mutants 30 of
30 and 18 of 20 in control logic caught, the same two survivors.

Layout
------

A clean clone of da10f56 with an empty build folder went through ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` (flow at four threads, 17:51 to 18:05 UTC on 2026-12-25). The core derived from the
cell area was 329.184 x 205.740 um, inside the floorplan's 2% of the frozen outline, and the floorplan held
56.9% after scan. Against the layout of b1feafa (runs/16-stray-order.rst):

======================================  ============================  ============================
Stage                                   b1feafa                       da10f56
======================================  ============================  ============================
Synthesis, standard cells               95,292                        97,593
Global routing overflow, before repair  9,368 tracks on 6,623 edges   29,877 tracks on 23,032 edges
Hold buffers at the route stage         4,309                         3,280
Setup at the route stage (global)       -134.4 ps                     -121.6 ps
Setup on extracted wires                -99.1 ps                      -62.7 ps
Setup after the ECO stage               +5.8 ps (292 nets rerouted)   -49.3 ps (243 nets rerouted;
                                                                      633 endpoints, 478 after)
Hold after the ECO stage                +7.1 ps                       +7.2 ps
======================================  ============================  ============================

The ECO stage resized 56 cells and inserted no buffer on the setup paths. Worst endpoints of the database
before the ECO stage, read with the extraction written after it (104 nets of the ECO's own changes were not
joined, so these slacks are within a few ps of the stage's own), slow corner:

======================================================  ==========  ================================
Endpoint                                                Slack       Path
======================================================  ==========  ================================
``u_strip_store.g_vbank[2].u_vbank.u_ram/addr_in[0]``   -63.7 ps    port 0's skid count, side ready,
                                                                    engine grant, the winner's
                                                                    address, an INVx8 and three
                                                                    INVx11 (26 to 37 fF each)
``u_tracker.u_config_table.area[19]``                   -63.1 ps    configuration table
``u_strip_store.g_vbank[0].u_vbank.u_ram/addr_in[0]``   -62.9 ps    as the first
``u_tracker.match[66]``                                 -51.4 ps    a port's head beat to the lookup
``g_ingress[2].u_ingress.queue_data[119]``              -43.4 ps    skid queue load
``u_param_queue.g_held[4].word[0]``                     -40.1 ps    vertical record write register
======================================================  ==========  ================================

The vertical banks are clocked about 170 ps before the tracker's registers (197 against 366 ps of clock
network delay), so the grant-to-address path has about 750 ps. The added term of the grant (the only side
that wants the engine) lies on it; the other failing paths do not touch the change and are worse because the
layout is more crowded. The sign-off run that followed in the same command was stopped at its start, since
its slack check could not pass.

Not taken
---------

The change is reverted (f70de2e) and kept as ``staged/left_crossing.patch``. Before another layout, the
left-slot rule should come off the grant path (for example, the count of sides that want the engine taken
at the end of the grant rather than in each port's eligibility), and the routing overflow should be looked
at in the congestion map.

Two trials after the revert, in scratch folders (not in the tree), show how close the netlist stands to the
outline's limit:

* The count of sides that want the engine applied at the end of the grant instead of in each port's
  eligibility (the same behaviour: the bench's figures did not change) gave synthesis 98,529 cells,
  35,784 um2 and a worst slack of -307.7 ps (TNS -155 ns, against -340.1 ps and -437 ns at da10f56), and a
  core 2.1% over the outline, which the floorplan refused.
* A held left pass kept whole with the crossing register of sources gave 96,954 cells and 35,785 um2, as
  much as the refused trial above (its floorplan was not run).

So the change needs its area found elsewhere, or a form with less storage, before another layout. Open with
the patch:

* Windows a and c give 499 at seed 1: three engine cycles lost at each window's start. The steady patterns
  have no idle cycle.
* A held tile-crossing left pass occurs once in the bench.
* The protocol model of the pipeline (``model/murphi``) has the crossing passes in fixed slots; it was not
  run on the new rule.
