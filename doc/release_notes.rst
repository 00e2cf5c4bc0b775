Stitcher release notes
======================

Release 1.0
-----------

Status: **not released**. Release 1.0 is one ``make signoff`` on a clean checkout with an empty build
folder, which builds both builds below to GDS, runs the whole sign-off run of each, the own checks, the pin
order checks and the hand-off, and gives SIGNOFF PASS for both. The run from commit df96199 failed four
timing checks of the frozen build on a tool time-out (record *Release run from a clean checkout*). The run
from commit 10413ba gave SIGNOFF PASS for both builds, but its last step remade the late build and the
late hand-off's check then failed, so it ended with exit status 2 (record *Release 1.0 run from a clean
checkout*). Release 1.0 is made by the next ``make signoff`` that passes from a clean checkout.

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
The read-back check of the hand-off passed for the late build of flow df96199. From commit 6f1ad9d the
abstract's obstructions are open around each pin and the check fails an obstruction within a layer's
spacing of a pin; the builds of 10413ba were made before that and do not pass it (930 pin shapes under an
obstruction).

Sign-off
~~~~~~~~

The frozen build of the ``make signoff`` of commit 10413ba has SIGNOFF PASS in that command's whole run:
setup slack +14.9 ps at the slow corner, hold +6.8 ps, static IR drop 1.55% on VDD and 1.87% on VSS, power
123.9 mW, the same figures as the layout of flow 23306da (records *Release 1.0 run from a clean checkout*
and *Hold at its cause: scan order by clock branch*). The own checks and the pin-order checks pass on both
builds of that run.

The late change built by the run of df96199 has SIGNOFF PASS in one whole run (configuration of commit
2228801): setup slack +16.1 ps, hold +6.8 ps, IR drop 1.55% on VDD and 1.87% on VSS, power 123.9 mW;
100 cells added, 48 removed, none moved and 188 nets rerouted against the frozen layout, with pins, pin
order and outline unchanged (record *Release run from a clean checkout*).

Known restrictions
~~~~~~~~~~~~~~~~~~

* Configurations in which a point where a vertical boundary meets a horizontal one lacks a horizontal span
  on either side (one region of the full height beside two stacked regions) are refused with error code 3.
* A picture whose only owner loses its configuration packet to a format error holds every later picture
  until a reset.
* A core whose region is a middle slice must send its side of a column's upper horizontal span before its
  side of the lower one; the other order can stop the stitcher.
* Only ``LINES`` = 4 is implemented; the RTL refuses any other value at elaboration.
* The SRAM macros have typical timing views only and a stated power figure, so macro path slacks, the
  Liberty arcs through the macros (listed in the manifest), the IR drop and the power are estimates. The
  GDS holds the macros as black boxes, because the kit has no layout for them.
* The kit has one set of extraction rules, so one SPEF serves the slow and the fast corner.
* The LEF abstract obstructs M1 to M9 over the whole die. In builds from commit 6f1ad9d on, each pin's
  layer is open around the pin by that layer's widest spacing; the builds of 10413ba still have the
  obstruction over the pin shapes too.
* Each scan flop inverts, and the chain order follows the clock tree, so it changes with the layout.
* Hold slack at sign-off is +6.8 ps; the block's hold inside a flat chip-level timing can read a few ps
  worse than alone.

Open items
~~~~~~~~~~

* Release 1.0 itself: one ``make signoff`` from a clean checkout that passes as a whole; the one of 10413ba
  signed off both builds (setup +14.9 and +16.1 ps, hold +6.8 ps) and failed its late hand-off check.
* Hold buffers: 3,755 against an aim of 2,000; the functional paths between gated clock branches and the
  input ports hold about 3,000 of them.
* Global routing overflow: 8,360 tracks before repair, all horizontal, with free tracks on every edge and
  no violation after detailed routing.
* Size: 91,466 cells after synthesis at ``LINES`` = 4, about twice the first estimate of 48,000 and under
  the ceiling of 96,000.
* Builds made before commit 1a3353b record no commit, and their hand-off manifest names the one checked
  out when it is gathered.
* The ``make signoff`` of 10413ba remakes the late change before gathering the hand-off, so its late
  hand-off names a GDS that the late run did not judge; commit 0237ce7 gathers the views already built and
  streams the GDS without timestamps.
