Late change as an ECO
=====================

The codec team's late change keeps only the bypass side of an edge unmodified (*Late change: the bypass
side alone is kept*). It was built with ``make late`` on the frozen layout of RTL 110cf07, flow of commit
c0bc267, with the ECO files of commit c4538cd.

Method
------

The frozen select filters a side only when neither side's flag is set, and synthesis made that one select
for both sides. The stage followed the two flag registers to the ``e4_p`` and ``e4_q`` result registers:
851 cells read the flags, of which 47 serve both sides, 404 only the P side and 400 only the Q side. Each
of the 47 got one copy for each side, with the other side's flag input tied high (4 ties), and the 469
load pins of one side moved onto that side's copies. The 47 originals were removed.

::

    late_change: 851 cells read the side flags: 47 serve both sides, 404 only P and 400 only Q
    late_change: 98 cells added (4 ties), 47 removed, 469 load pins moved to a side's copy
    late_change: 111 nets routed again
    late_change: late_routed, setup 13.9 ps, hold 5.3 ps
    layout_report: build/late, setup 13.9 ps, hold 5.3 ps

The new cells were legalized with every other cell locked, and only the 111 nets whose pins changed or
moved were routed again, with no router violation left. Setup and hold on the flow's extraction stayed
where the frozen layout had them, so the stage made no repair round.

Checks
------

``make late-prove`` proved the changed synthesis equal to the changed RTL and the changed layout equal to
that synthesis. As a check of the check, the frozen layout against the changed synthesis fails, on the
select's cells. With both patches the bench passes all 12 runs; either patch alone fails ten of them
(the RTL patch with the frozen model, and the frozen RTL with the changed model). In the bypass run, edges
with exactly one side in bypass occur in both directions, on the P and on the Q side, with the strong and
the normal luma filter and with chroma.

Sign-off
--------

The sign-off command ran in full on the late build with ``signoff/dbf_stitcher_late.toml`` of commit
c4538cd, from a worktree of commit 41467cd, in 90 minutes with 12 cores (``build/signoff/late7``):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 87 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 118 s
    PASS  crossings    5 of 5 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  design       14 of 14 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 367 s
    PASS  frozen       3 of 3 items passed, 393 s
    PASS  gatesim      24 of 24 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 632 s
    PASS  drc          3 of 3 items passed, 913 s
    PASS  rtl          7 of 7 items passed, 1016 s
    PASS  grid         7 of 7 items passed, 1064 s
    PASS  power        3 of 3 items passed, 1362 s
    PASS  macros       11 of 11 items passed, 1651 s
    PASS  placement    4 of 4 items passed, 1656 s
    PASS  electrical   13 of 13 items passed, 1708 s
    PASS  parasitics   3 of 3 items passed, 1710 s
    PASS  slack        36 of 36 items passed, 1716 s
    PASS  corners      11 of 11 items passed, 1716 s
    PASS  ir           2 of 2 items passed, 1784 s
    PASS  exceptions   3 of 3 items passed, 4841 s
    PASS  constrained  19 of 19 items passed, 4842 s
    PASS  clocks       10 of 10 items passed, 4842 s
    PASS  sdc          22 of 22 items passed, 4843 s
    PASS  routing      5 of 5 items passed, 5404 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dbf_stitcher_late (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check that judges the design passed: bench, coverage and mutants on the changed RTL and bench, the
equivalence of the changed layout with the resynthesized RTL (``equiv``) and with the changed RTL
(``rtl``), ``frozen`` (pins, pin order and outline kept), slack (setup +21.1 ps at SS, hold +5.0 ps at
FF), IR (1.42% and 1.81%), DRC and LVS. The frozen check measured 98 cells added, 47 removed, 0 resized,
0 moved and 167 nets rerouted.

The run failed only in ``goals``, on the configuration: its goal on moved cells named a figure
``frozen_cells_moved``, while the check reports it as ``cells_moved``. The goal now names
``cells_moved``, and a partial run of ``frozen`` and ``goals`` with that
configuration (commit 62aa9ca) followed, with the bench so that every goal has its figure
(``build/signoff/late7_goals2``):

::

    PASS  bench        15 of 15 items passed, 95 s
    PASS  frozen       3 of 3 items passed, 233 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PARTIAL dbf_stitcher_late (not signed off): 3 passed; not run: lock, design, coverage, ...

A whole run of the late build with the corrected configuration has not been made, so the late build is
not signed off.
