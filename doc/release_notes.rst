Stitcher release notes
======================

After release 1.0
-----------------

Status: **not released.** The RTL of commit aba54d9 mends these defects of release 1.0 and of the commits
after it (records *Five port defects mended, and the new layout*, *Event order, the new layout and the
throughput trials*, *The engine's grant order, the write registers and the credit flags*, *Stray event
order, the events' bound, and the layout of b1feafa* and *Give-way only to a side that can go on, and the
layout of aba54d9*):

* a configuration beyond the next picture is held until the current picture is done, even when the next
  picture, of one region, is already done;
* a core that sat out 8 to 14 pictures has its next copy taken, not dropped with code 4;
* after a reset, a waiting picture is dropped with code 4 when an owner offers a copy later than the latest
  picture taken (before, a copy seven above the latest but eight above the waiting picture left it waiting
  for good);
* pictures 4,096 luma samples wide are filtered (heights of 4,096 and more stay refused);
* events leave through one queue, at most 129 cycles out of the order made, and none is lost: a port's
  ``ready`` is held while four of its format events wait to be queued, a stray side waits while its port's
  previous stray event does, and each port's own events leave in the order made;
* each stray (code 5) event names its own side's picture;
* a port assembles its next side while a complete one waits;
* the engine serves sides that waited first, a first side well ahead of its partner gives way at its write
  register, and returned write-back credits count in the cycle they arrive, so the whole 3840x2160 picture
  gives 492 segments each 1,000 cycles (488 at release 1.0) and the two 2x2 vertical-only windows 500 and
  502;
* a first side gives way at its write register only to a side that can go on at once (a horizontal side
  whose column has been read, a vertical side that holds or can be given a slot). Before, ports could give
  way to a side that waited for one of them, and the block then took no beat until a reset: a 272x216
  picture of three bands, the middle one split, stopped so with its cores' sides sent back to back.

One throughput figure is not met: the four-column vertical-only window gives 461 segments each 1,000 cycles
against 500. The workload's steady window gives 501, and both horizontal-only windows 500.

Its frozen build, on the same outline, pins and pin order, made by one ``make signoff`` on a clean clone
of aba54d9, had a whole sign-off run with verdict SIGNOFF OPEN: 23 checks passed, and open are only
bench, coverage, mutants and gatesim, because the ``whole_picture+vertical_windows`` run fails; the lock
check was not applicable in that clone, and passed in a run of its own beside the specification. Setup
slack +4.7 ps, hold +6.1 ps, IR drop 1.27% on VDD and 1.50% on VSS, 129.1 mW (estimates on the macros'
typical views and stated power). The late change on it adds 92 cells and removes 45, passes both
equivalence proofs, moves no cell, keeps pins, pin order and outline, and had a whole sign-off run with
verdict SIGNOFF OPEN: 24 checks passed, and open are only the same pending items (setup +4.6 ps, hold +6.1
ps). Both builds come from one ``make signoff`` on a clean checkout, which ended with exit status 2: the
own clock check measures 76.7 ps of register clock skew at the slow corner on both builds, against its
limit of 60 ps (record *Give-way only to a side that can go on, and the layout of aba54d9*).

Release 1.0
-----------

Status: **released** from commit 0c06a18. Release 1.0 is the ``make signoff`` of that commit on a clean
checkout with an empty build folder, run on 2026-12-23: it built both builds below to GDS, gave SIGNOFF
PASS in the whole sign-off run of each, passed the own checks and the pin-order checks on both, and gathered
and read back both hand-offs (record *Release 1.0: one make signoff from a clean checkout*). The runs of
commits df96199 and 10413ba before it did not pass as a whole (records *Release run from a clean checkout*
and *Release 1.0 run from a clean checkout*).

What it holds
~~~~~~~~~~~~~

Two builds of ``dbf_stitcher`` on one floorplan, outline and pin order:

``dbf_stitcher``
    The frozen RTL: the tile-boundary deblocking stitcher as the *Stitcher interface* specification states
    it, four filter lines (``LINES`` = 4, the only value implemented), 17 SRAM macros, eight scan chains of
    3,072 flops.

``dbf_stitcher_late``
    The late change (keep only the bypass side unmodified), built as an ECO on the frozen layout
    (*Late change: the bypass side alone is kept*). Its views replace the frozen build's at the top
    without other change.

For each build, ``make handoff`` gathers into ``build/handoff/``: the GDS, DEF, netlist, SPEF, LEF abstract,
Liberty views at the slow and fast corners, each mode's constraints as written on the layout
(``func`` and ``shift``) with the mode files they come from, the pin order (*Stitcher pin order*), and the
summary of the build's whole sign-off run, with a manifest that gives each file's sha256, commit and run.
In release 1.0 the read-back check passed on both hand-offs: each file is present with its sha256, the
outline and ports agree with the layout, the abstract's obstructions are open around each pin by the
layer's widest spacing, and the summary of each build's whole run is SIGNOFF PASS and judged the GDS and
DEF handed over.

Sign-off
~~~~~~~~

Both builds of release 1.0 have SIGNOFF PASS in the whole runs of its ``make signoff`` (record *Release
1.0: one make signoff from a clean checkout*):

``dbf_stitcher``
    28 checks passed; setup slack +14.9 ps at the slow corner, hold +6.8 ps, static IR drop 1.55% on VDD
    and 1.87% on VSS, power 123.9 mW.

``dbf_stitcher_late``
    29 checks passed; setup slack +16.1 ps, hold +6.8 ps, IR drop 1.55% on VDD and 1.87% on VSS, power
    123.9 mW; against the frozen layout 100 cells added, 48 removed, none moved and 188 nets rerouted, with
    pins, pin order and outline unchanged.

The own checks pass on both builds: SLVT 11.42% of 112,924 cells (112,976 in the late build), utilization
55.83% at 1.6000:1, 867 signal pins on their edges, the four-state reset check, a shift through all eight
chains, and a register clock skew of 44.1 ps at the slow corner (44.2 ps in the late build; limit 60). The
engine's unit test on the late change and both pin-order checks pass.

Known restrictions
~~~~~~~~~~~~~~~~~~

* Configurations in which a point where a vertical boundary meets a horizontal one lacks a horizontal span
  on either side (one region of the full height beside two stacked regions) are refused with error code 3.
* After a format error the core must send the broken packet again before the next packet of that picture.
  A picture that lacks an owner's configuration packet or one of its sides is never done, and it holds
  every later picture until a reset.
* A core whose region is a middle slice must send its side of a column's upper horizontal span before its
  side of the lower one; the other order can stop the stitcher.
* Only ``LINES`` = 4 is implemented; the RTL refuses any other value at elaboration.
* The SRAM macros have typical timing views only and a stated power figure, so macro path slacks, the
  Liberty arcs through the macros (listed in the manifest), the IR drop and the power are estimates. The
  GDS holds the macros as black boxes, because the kit has no layout for them.
* The kit has one set of extraction rules, so one SPEF serves the slow and the fast corner.
* The LEF abstract obstructs M1 to M9 over the whole die, except each pin's layer around the pin, which is
  open by that layer's widest spacing.
* Each scan flop inverts, and the chain order follows the clock tree, so it changes with the layout.
* Hold slack at sign-off is +6.8 ps; the block's hold inside a flat chip-level timing can read a few ps
  worse than alone.

Open items
~~~~~~~~~~

* The late build has not been judged with the sign-off command's release bars (``--release``); the frozen
  build passes them (29 checks, its figures compared with the committed ones).
* Hold buffers: 3,755 against an aim of 2,000; the functional paths between gated clock branches and the
  input ports hold about 3,000 of them. A register tree built to a 15 ps skew goal gave more (4,238 at the
  route stage against 3,608), so the default tree was kept.
* Global routing overflow: 8,360 tracks before repair, all horizontal, with free tracks on every edge and
  no violation after detailed routing.
* Size: 91,466 cells after synthesis at ``LINES`` = 4, about twice the first estimate of 48,000 and under
  the ceiling of 96,000.
