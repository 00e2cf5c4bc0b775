Picture order and the second sign-off
=====================================

After the RTL freeze, a bench stimulus hung the tracker. With the picture table empty, picture 6 of cores
1 and 3 arrived before picture 5 of cores 0 and 2. The tracker took any number into an empty table, so it
took picture 6 and then picture 7 of all four cores, which waited for cores 0 and 2 while they were held
behind picture 5:

::

    ERROR at cycle 8031: event kind 2 code 0 picture 6 at (0, 0), but picture 5 was taken before it
    BENCH FAIL: no progress for 4000 cycles: queues 241 140 241 140 beats, 2 pictures open, ...

The specification already asked for strict order after the first picture following a reset. Commit
110cf07 makes the tracker keep it, and drops with code 4 a copy that is not later than the last picture
taken, which only a core that was behind at a reset can send. The freeze moved to that commit. The
floorplan script now keeps the frozen outline (326.592 x 204.120 um), which the change would otherwise
have moved by 0.4 um, since the script derived it from the cell area.

The flow ran from synthesis on RTL 110cf07 with the flow of commit c0bc267 and the power grid of
*Static drop: M8 and M9 straps every 10 um*.

=========== ========= ====== ========= ==============================================================
Stage       WNS       TNS    Hold      Notes
=========== ========= ====== ========= ==============================================================
synthesis   --        --     --        91,466 cells, 24,576 flops after scan
floorplan   --        --     --        frozen outline, 55.8% after scan, 56.3% with taps
place       +40.3 ps  0      -3.4 ps   58% (estimate parasitics)
cts         +33.0 ps  0      -52.6 ps  register latency 280 to 310 ps, skew 30.3 ps; 119 hold buffers
route       -27.8 ps  -0.3 ns +0.5 ps  on global routes; 8,808 hold buffers; 0 router violations
finish      +14.1 ps  0      -7.2 ps   extracted
eco         +14.1 ps  0      +5.3 ps   4,363 hold buffers for the 3 ps margin, 8,648 nets rerouted,
                                       40,116 um2, 60%
=========== ========= ====== ========= ==============================================================

Global routing left 6,156 tracks over the router's adjusted capacity on 5,569 gcell edges
(``congestion_repaired.rpt``), all with free tracks; detailed routing left no violation.

Sign-off
--------

The sign-off command ran in full on this layout with the configuration of commit 41467cd, from a
worktree of that commit (``build/signoff/full7``):

::

    PASS  slack        36 of 36 items passed
          setup func SS  +21.2 ps      hold func FF  +5.0 ps      hold shift FF  +5.0 ps
    PASS  ir           drop/VDD 1.42%, drop/VSS 1.81% (at most 2)
    PASS  lvs, drc, grid, placement, macros, electrical, parasitics, corners, power
    PASS  bench, coverage, mutants (30 of 30, control set 18 of 20), gatesim, equiv, rtl, crossings, structure

The mutants that survived the frozen RTL's run in the tracker's pairing logic (the window constant and a
pair taken without a crossing slot) are now caught by the bench. The two survivors left are in the
configuration table, and neither can change an output that the specification defines: an odd non-zero
``x0`` is always refused by the rule on the neighbouring region's odd ``x1``, and the lookup of a second
crossing point is only reached in layouts that another rule refuses. A brute-force count of the tilings
up to 7 by 7 units, made outside the project, found no layout that tells either mutant apart.

The own checks on the same layout pass: SLVT 11.50% of 123,908 cells, utilization 55.83% at 1.6000:1,
867 pins on their edges, register insertion 300 to 340 ps with 40.4 ps of spread and the macros 110 to
125 ps ahead, the four-state reset check, and a shift through all eight chains of 3,072 flops. The scan
trace first stopped at a clock inverter that timing repair had put on a link of chain 2; the trace now
counts it as an inversion (commit 28ec805).
