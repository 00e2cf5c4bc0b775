First layout to GDS: hold repair after global routing
=====================================================

The first pass of the layout flow ran on the RTL of the first integration (before it was committed)
from synthesis to a streamed GDS, with the macros clocked ahead of the registers.

=========== ========= ====== ================ ============================================
Stage       WNS       TNS    Hold             Notes
=========== ========= ====== ================ ============================================
floorplan   --        --     --               core 325.7 x 203.6 um, 55.9% after scan
place       +39.0 ps  0      +0.9 ps          58% utilization (estimate parasitics)
cts         +33.3 ps  0      -37.8 ps         insertion 290 to 314 ps, skew 24.4 ps
route       --        --     --               8,336 hold buffers, 0 router violations
finish      +6.0 ps   0      -2.9 ps          extracted, 39,824 um2
eco         +6.0 ps   0      +1.8 ps          52 buffers, 104 nets rerouted, 0 violations
=========== ========= ====== ================ ============================================

Diagnosis
---------

Repairing hold both after the clock tree and after global routing added 11,300 buffers. Most endpoints
that the clock-tree stage padded were scan links between gated branches whose skew changes again once
the wires are routed, so that stage's buffers were wasted or had to be undone.

Fix
---

Hold is repaired once, after global routing, with the routed parasitics estimate; the ECO stage fixes
what extraction still shows. The buffer count fell to 8,400. The macros lead the registers by 121 ps at
the slow corner and 67 ps at the fast one, and no hold violation was found at a macro pin.

Not checked in this run: the full-die DRC deck, IR drop and the sign-off command.
