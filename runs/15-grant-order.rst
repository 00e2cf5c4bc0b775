The engine's grant order, the write registers and the credit flags
==================================================================

This record covers three changes to the boundary tracker (commits 8f1bed7, 16078f5 and b51b3c1) and one
change to the bench (d4f3e7e), made on the RTL of 0e380a9. The whole 3840x2160 picture meets its figure
again, vertical windows a and b reach 500, and window c rises from 418 to 461. The synthesis, layout and
sign-off of this RTL, together with the stray event mend, are in the record *Stray event order, the events'
bound, and the layout of b1feafa*.

Cause
-----

The figures were measured at seed 1 in a Verilator build of the bench (the sign-off command's file list,
compiled without optimisation) with a probe that printed the tracker's grants, credits and reservations
each cycle.

The engine grant searched the ports from a rotating start that moves on in every cycle that takes a side.
Two ports next to each other in that order do not get equal shares. On the 4K workload ports 2 and 3 asked
for the engine together in 225 cycles of cycles 400 to 2400, and port 2 won 167 of them. Port 3, whose sides
are all second sides, fell behind. In cycle 2000 it still had 883 beats to send, against 305 on port 0, and
the picture ended on its stream alone while the write-back port idled.

In the four-column window the vertical group's one write register serves the leading sides of the two outer
spans (ports 0 and 3, up to 63 segments ahead) and the first sides of the middle span (ports 1 and 2). Ports 1
and 2 also carry the outer spans' second sides, so they set the rate. Port 2 waited 259 cycles of the window
for the write register while ports 0 and 3 won it.

In windows a and b a lower pass takes four write-back credits at once and the write-back port runs at one beat
a cycle. The packer returns a credit a cycle after the port takes the beat, and the grant's credit flags, made
a cycle ahead, saw that return a cycle later still. A lower pass waited for its fourth credit in 25 cycles of
each window.

Mend
----

* The engine grant serves the ports whose side was complete and not taken in the previous cycle first. A
  port takes its next side two cycles after the last at best, so one cycle of waiting costs its stream
  nothing and each further cycle costs one.
* A first side 8 or more segments ahead of its partner's pointer gives way at its write register while
  another port holds a complete first side for the same group that is not so far ahead. Sides sent in step
  stay within a segment or two of each other, and a vertical side may lead by 63. With 16, as first made in
  8f1bed7, ports 0 and 3 still won the write register at the start of window c.
* The credit flags are kept for each count the packer can return in the next cycle, and the count chooses
  among them when it arrives. The credits it returns are for beats the port took in the cycle before, so their
  queue entries are free already.

The changes add 12 flops (a waited flag and a plan bit for each port, and four credit flags) and, by estimate
from the code, about 300 cells: four 11-bit compares in the plan stage, the give-way terms, the mask in front
of the engine's priority search and the credit flags' compares and choice. The mask adds one level to the
grant path, whose worst path had 35.6 ps of setup slack in the signed-off layout, and the credit choice adds
one in front of the credit terms, driven by the packer's register. Synthesis gave 95,292 cells for b1feafa,
95,227 for the stray mend alone (b8e7b22) and 94,862 for ed23d5f, and neither path was among the setup
misses of the layout of b1feafa before its ECO stage.

Figures
-------

Fast bench, seed 1:

============================  ==========  ===========  ===========  ===========  ===========  ===========
Figure                        0e380a9     waited       give way     8f1bed7      16078f5      b51b3c1
                                          first        alone        (both)       (credits)    (lead 8)
============================  ==========  ===========  ===========  ===========  ===========  ===========
Whole picture                 482         488          475          492          491          492
                              (3,113      (3,071)      (3,157)      (3,050)      (3,052)      (3,051)
                              cycles)
Workload, steady window       504         503          505          501          501          501
Vertical window a             466         478          456          478          500          500
Vertical window b             448         478          445          478          502          502
Vertical window c             418         411          407          461          448          461
Latency, most cycles          15          not run      not run      15           15           15
============================  ==========  ===========  ===========  ===========  ===========  ===========

The columns *waited first* and *give way alone* are each of the first two changes alone on 0e380a9, with a
lead of 16. Every other run of the sign-off configuration passes on the fast bench at 8f1bed7 and at
b51b3c1, the refused run with the bench change below. The unit benches pass. The sign-off command's design
and bench groups (``--only design,bench``, 4 threads) were run once, on 86c2816 (RTL of 8f1bed7), and gave
the same figures:

::

    PASS  design       14 of 14 items passed, 8 s
    OPEN  bench        14 of 15 items passed, 80 s
    figures: bench_segments_per_kcycle=501 bench_picture_segments_per_kcycle=492 bench_cycles=3050
             bench_latency_max_cycles=15

The open item was the pending run, on its three vertical windows alone. The command was not run on b51b3c1.

The refused run
---------------

With the new grant order the refused run reported two code 4 events for picture 1 (cycles 1557 and 1559)
where it expected code 3. Cores 0 and 2 had sent their copies of refused picture 1 while it was the last
refused picture, but core 3's copy of picture 2 was taken and refused before them. The *Stitcher interface*
answers a copy of a picture that is no longer the last refused with code 4, so the bench now accepts code 4
in place of an expected code 3 for that picture and port once its order model has seen another picture
refused or dropped.

What remains
------------

In window c the middle span's ports wait behind the crossing passes' fixed slots, which come in runs of
several cycles, and their streams lose about 9% of their beats. Its steady part repeats a 13-cycle pattern of
six vertical passes and six crossing passes, with one cycle in which neither port 1 nor port 2 has a side,
because both were taken in the cycle before.

Tried and not kept:

* Strict turns for the engine while a horizontal side waits (the port after the one last served first).
  Alone it gave the whole picture 492 and left the windows as they were. With the waited-first grant it
  added 8 cycles to the whole picture's gain and took one from the steady window, so it was left out.
* Strict turns for every pass put the two spans' lower passes back to back (window a 446, b 446).
* The waited-first grant made from registers alone, as the start of the priority search rather than a mask,
  gave 449, 456 and 425 (with the give-way and the strict turns).
* Without the give-way, preferring lower passes among the waiting sides gave a 478, b 478, c 410 and a whole
  picture of 3,152 cycles, and preferring upper passes 446, 446 and 416.
* Giving way to first sides not ahead by a mask in the write grant itself gave 478, 478 and 451.
* Taking two credits at an upper pass and two at its lower pass, instead of four at the lower pass, gave 404,
  403 and 377.
* A lead of 4 segments for giving way gave the windows of b51b3c1 and a whole picture of 3,073 cycles (488).
