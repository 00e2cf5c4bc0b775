The engine's grant order and the vertical group's write register
================================================================

This record covers two changes to the boundary tracker's grants (commit 8f1bed7) and one change to the
bench (d4f3e7e), made on the RTL of 0e380a9. The whole 3840x2160 picture now meets its figure, and the three
vertical-only windows rise but stay below 500. No synthesis or layout was run on this RTL.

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

Mend
----

* The engine grant serves the ports whose side was complete and not taken in the previous cycle first. A
  port takes its next side two cycles after the last at best, so one cycle of waiting costs its stream
  nothing and each further cycle costs one.
* A first side 16 or more segments ahead of its partner's pointer gives way at its write register while
  another port holds a complete first side for the same group that is not so far ahead.

The change adds 8 flops (a waited flag and a plan bit for each port) and, by estimate from the code, about
250 cells: four 11-bit compares in the plan stage, the give-way terms and the mask in front of the engine's
priority search. The mask adds one level to the grant path, whose worst path had 35.6 ps of setup slack in
the signed-off layout; this is not yet checked by synthesis.

Figures
-------

Fast bench, seed 1:

============================  ===============  ==============  ===============  ===============
Figure                        0e380a9          waited first    give way alone   8f1bed7 (both)
============================  ===============  ==============  ===============  ===============
Whole picture                 482 (3,113       488 (3,071)     475 (3,157)      492 (3,050)
                              cycles)
Workload, steady window       504              503             505              501
Vertical window a             466              478             456              478
Vertical window b             448              478             445              478
Vertical window c             418              411             407              461
Latency, most cycles          15               not run         not run          15
============================  ===============  ==============  ===============  ===============

Every other run of the sign-off configuration passes on the fast bench at 8f1bed7, the refused run with the
bench change below. The unit benches pass. The sign-off command's design and bench groups (``--only
design,bench``, 4 threads) on 86c2816 gave the same figures:

::

    PASS  design       14 of 14 items passed, 8 s
    OPEN  bench        14 of 15 items passed, 80 s
    figures: bench_segments_per_kcycle=501 bench_picture_segments_per_kcycle=492 bench_cycles=3050
             bench_latency_max_cycles=15

The open item is the pending run, on its three vertical windows alone.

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

In windows a and b a lower pass takes four write-back credits at once, and the credits come back one a
cycle as the port takes beats. The 16 credits cover the loop from a lower pass to its last beat's credit with
almost no slack, so about 25 cycles of each window are lost waiting for credits, and the port then idles. In
window c the middle span's ports wait behind the crossing passes' fixed slots, which come in runs of several
cycles, and their streams lose about 9% of their beats.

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
