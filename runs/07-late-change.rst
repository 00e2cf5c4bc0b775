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
