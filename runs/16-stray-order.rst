Stray event order, the events' bound, and the layout of b1feafa
===============================================================

A port's stray event could wait behind any number of its own port's later format events, so no bound held
on how far an event could leave out of the order made. The tracker now sends a port's events in the order
made, and the *Stitcher interface* states the bound that follows from the queue's structure. The RTL of
b1feafa holds that mend and the grant order change of the record *The engine's grant order, the write
registers and the credit flags*, and went through one new layout of the frozen build and the late change
on it, with the same limits, outline, pins and pin order.

The stray event's order
-----------------------

The event queue takes one token a cycle from the ports' lane, and the ports take turns for it. A port's
stray event was sent only when the port had no format event waiting. A core that sent a stray side and then
a run of format errors, while the other three ports flooded theirs, kept its port's count of waiting format
events above zero, so the stray event left after every later format event of the port.

Each port now keeps the number of its format events made before its waiting stray (three bits a port) and
sends the stray when that number reaches zero (b8e7b22). The bench test ``stray_before_flood`` (244325a)
has cores 0, 2 and 3 send 30 to 60 records back to back while core 1 sends 8 records, a side of a picture
with no configuration, 30 to 60 more records and a kind 3 beat. It fails when a port's event leaves after an
event of the same port made more than a cycle later. Verilator build of the bench, sign-off file list:

=====================  ==================================================  ==============================
Seed                   0e380a9                                             b8e7b22
=====================  ==================================================  ==============================
1                      the stray event, made in cycle 80, leaves in cycle  leaves in cycle 95, after the
                       212, after all 48 format events of port 1 (lag      port's 8 earlier format events
                       119 cycles)                                         (lag 0)
2 to 11                fails alike, lags of 96 to 157 cycles               passes, lag 0
=====================  ==================================================  ==============================

The test runs in the chain ``last_beat_hold+format_errors+event_order+stray_pictures+stray_before_flood``,
so the bench still has 12 runs. Across ports, the same test sees events leave up to 10 cycles behind events
of other ports made after them, which the bench's general order check (eight cycles) would reject, so that
check is used only in the earlier event tests, where it holds.

The bound
---------

The queue takes a token from each of four lanes in a cycle in which at most 12 of its 16 places are full,
and one token leaves in every cycle, so after a cycle that takes tokens the next such cycle comes within
as many cycles as tokens were taken, at most four, and the first within three cycles of any cycle. In
every such cycle one port with a waiting event is served, the next after the last served, so a waiting port
is served at least every fourth time. A port holds at most eight waiting events: seven format events
(``ready`` closes at four, and three more beats are already under way) and one stray. A format event is
counted two cycles after its beat reaches the assembler, and it enters the queue at the latest in the 32nd
serving cycle, 3 + 31 x 4 = 127 cycles after it is counted, so within 129 cycles of its beat. A stray event
is counted a cycle after its side is dropped. Configuration errors wait at most four deep, and a span's
event waits behind at most nine others, so no other source waits as long. The interface and the
integration notes state 129 cycles. The bound counts the configuration, span and picture lanes as taking a
token in every serving cycle, which no input keeps up for 31 turns, so the longest wait that an input can
reach is below it; the largest seen in the bench is 10 cycles between ports.

Horizontal-only windows
-----------------------

The bench had no window of horizontal work alone, so the grant order change could not be shown to keep it.
The test ``horizontal_windows`` (8ee4934, chained after ``latency``) sends a 1024x256 picture in a 2x2 grid
with horizontal sides first, and one in four slices whose middle cores alternate between their two spans,
and fails below 500 segments each 1,000 cycles, from the 10th to the 90th percentile of the horizontal
segments' completion. Both windows give 500 at seed 1 on the RTL of 0e380a9 (Verilator build of the bench)
and on that of 8ee4934 (the sign-off command's ``--only lock,design,bench``, which passed every run but the
pending one).

The layout
----------

A first clean clone, of b8e7b22 with the stray mend alone, was laid out (setup +19.0 ps and hold +6.1 ps
after the ECO stage, 3,953 hold buffers); its sign-off run was stopped once the grant order change was
ready, and after the disk had filled under it. The flow then ran unchanged on the RTL of b1feafa in a clean
clone with an empty build folder (``make eco``, 4 threads, 11:17 to 11:31 UTC). Synthesis gave 95,292
cells (95,227 for the stray mend alone in a clean clone of b8e7b22, 94,862 at ed23d5f). The floorplan stage
kept the frozen outline.

======================================  ===================  ===================
Figure (flow's own)                     ed23d5f              b1feafa
======================================  ===================  ===================
Standard cells after synthesis          94,862               95,292
Setup, route stage (global routes)      -27.1 ps             -134.4 ps
Hold buffers of the route stage         3,611                4,309
Setup, hold on the extracted wires      +33.1, +6.2 ps       -99.1, +7.1 ps
Setup, hold after the ECO stage         +33.1, +6.2 ps       +5.8, +7.1 ps
Nets routed again by the ECO stage      0                    292
Global-routing overflow before repair   20,417 tracks on     9,368 tracks on
                                        10,037 edges         6,623 edges
SLVT share (own check)                  20.00% of 117,811    14.12% of 120,068
Register skew, slow / fast (own check)  47.1 / 33.2 ps       49.2 / 44.2 ps
======================================  ===================  ===================

Eight endpoints failed setup on the extracted wires before the ECO stage, all in the engine's pass
register (``engine_p_strip``, ``engine_q_strip``, ``engine_p_record``, ``engine_q_record``). All start at
one of four macro outputs, H4's ``rd_out[41]`` and ``rd_out[45]``, H6's ``rd_out[98]`` and P3's
``rd_out[116]``, whose unbuffered wires of 89 to 107 fF to the pass register's select gates took up to
640 ps at the slow corner. The ECO stage buffered those nets and left +5.8 ps. The grant order's new terms
are not on these paths.

The sign-off runs
-----------------

One ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran in the same clean clone of b1feafa from
11:34 UTC, on the layout above. The frozen build's whole run (``signoff run signoff/dbf_stitcher.toml -j 8
--record``), from 11:42 to 13:33 UTC:

::

    OPEN  coverage     1 of 2 items passed, 135 s
    OPEN  bench        14 of 15 items passed, 138 s
    OPEN  mutants      0 of 1 items passed, 245 s
    OPEN  gatesim      22 of 24 items passed, 935 s
    PASS  lvs          7 of 7 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1495 s
    PASS  slack        36 of 36 items passed, 2204 s
    PASS  ir           2 of 2 items passed, 6052 s
    PASS  sdc          22 of 22 items passed, 6079 s
    PASS  routing      5 of 5 items passed, 6670 s
    PASS  goals        3 of 3 items passed, 0 s
    slack setup/func/SS 0.004673 ns, u_strip_store.g_hlane[2].u_hbank0.u_ram/rd_out[41] to
        u_tracker.u_pass_register.engine_q_strip[41]$_DFF_P_/D
    slack hold/func/FF 0.00711 ns, g_ingress[1].u_ingress.queue_kind[1]$_DFFE_PP_/QN to
        u_tracker.u_config_table.stored[34]$_DFFE_PP_/SI
    ir drop/VDD 1.3014 % (at most 2), ir drop/VSS 1.5187 % (at most 2)
    power total 128.8 mW on the run test=workload, mode func, corner TT
    goals bench_segments_per_kcycle 501 (at least 500), bench_latency_max_cycles 15, die_area_um2 67815
    SIGNOFF OPEN dbf_stitcher (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +4.7 ps (ed23d5f: +35.6), hold +7.1 ps (+6.1), IR drop 1.30% on VDD and 1.52% on VSS (1.36%
and 1.48%), 128.8 mW (129.0), all on the macros' typical views and stated power, so estimates. The worst
setup path is the one that the ECO stage repaired, from H4's read data to the engine's pass register. The
open checks are the pending items alone: the ``whole_picture+vertical_windows`` run on the RTL and on both
netlists (window c, 461), and coverage and mutants, which cannot run while it fails. ``--record`` wrote the
frozen build's figures to runs/signoff.csv.

The late change on this layout: 1,074 cells read the side flags, 116 cells added (2 ties), 57 removed, 129
nets routed again, flow setup +5.8 ps and hold +7.1 ps, and both equivalence proofs pass. Its whole run
(``signoff run signoff/dbf_stitcher_late.toml -j 8 --record``) followed in the same command, from 13:33 to
15:18 UTC:

::

    PASS  slack        36 of 36 items passed, 1922 s
    PASS  sdc          22 of 22 items passed, 5761 s
    PASS  routing      5 of 5 items passed, 6312 s
    PASS  goals        4 of 4 items passed, 0 s
    goals cells_moved 0 (at most 3441), bench_segments_per_kcycle 501 (at least 500), die_area_um2 67815
    frozen pins 0 changes, pin_order 0 changes, outline 0 changes
    slack setup/func/SS 0.005093 ns, slack hold/func/FF 0.00711 ns
    ir drop/VDD 1.3014 %, ir drop/VSS 1.5184 %, power total 128.8 mW
    SIGNOFF OPEN dbf_stitcher_late (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record

The command then ran the own checks on both builds, all passing: SLVT 14.12% of 120,068 standard cells
(late 14.13% of 120,127), utilization 56.55% at 1.6000:1 after the scan swap, register skew 49.2 ps slow
and 44.2 ps fast (late 48.8 and 44.3), 867 pins on their edges, the four-state reset check, and a shift
through all eight chains of 3,157 or 3,158 flops with no wrong bit. The engine's unit test on the late
change passed (3,997, 3,997 and 3,996 passes at seeds 1 to 3, no failure), both pin-order checks passed,
and ``make handoff-gather`` read back both hand-offs with every item PASS, each with this session's whole
run as its sign-off summary. It ended with exit status 0 at 15:25 UTC. ``--record`` wrote both builds'
figures to runs/signoff.csv.

In this layout the clock reaches the registers 323.3 to 372.5 ps after the ``clk`` pin at the slow corner
(mean 345.3 ps) and the macros 213.3 to 226.7 ps; at the fast corner 181.5 to 225.8 ps (mean 200.1 ps) and
128.2 to 136.7 ps.

What is open
------------

* Vertical window c gives 461 segments each 1,000 cycles against 500, so the
  ``whole_picture+vertical_windows`` run fails, and with it gatesim, coverage and mutants (the pending
  items). On the other eleven runs alone (b1feafa, ``--only lock,design,bench,coverage,mutants``), lines
  are 99.10% (1,868 of 1,885), branches 99.01% (697 of 704), mutants 30 of 30 and 18 of 20 in control
  logic; the two survivors are the configuration table's lines 121 and 653, which ``make tilings`` covers.
* Setup slack is 4.7 ps, on macro read paths whose select gates were placed far from the macro pins, and
  which the ECO stage repaired.
* Hold buffers rose to 4,309 (3,611 at ed23d5f).
* The credit flags are chosen by the packer's returned count, which is 0 to 2 (the sum of two one-bit terms);
  the equivalence tool warns that a count of 3 would read past the three flags. No assertion states the
  limit.
* The bound of 129 cycles is derived, not measured: no bench input reaches it.
