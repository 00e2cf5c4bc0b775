First whole sign-off run
========================

The flow ran from a clean build folder on commit 58f8fef (RTL before the bench's fixes of the tracker) to
the ECO stage, and the sign-off command then ran in full on that layout. The layout figures were:

=========== ========= ====== ========= ==============================================================
Stage       WNS       TNS    Hold      Notes
=========== ========= ====== ========= ==============================================================
synthesis   --        --     --        92,329 cells, 24,556 flops after scan
floorplan   --        --     --        core 326.6 x 204.1 um, 55.9% after scan
place       +40.8 ps  0      +0.3 ps   58% (estimate parasitics)
cts         +34.0 ps  0      -42.6 ps  insertion 282 to 309 ps, skew 26.9 ps
route       --        --     --        8,551 hold buffers, 0 router violations
finish      +2.1 ps   0      -4.8 ps   extracted
eco         +5.4 ps   0      +2.0 ps   92 hold buffers, 39,881 um2
=========== ========= ====== ========= ==============================================================

Sign-off passed lock, design, placement, grid, lvs, drc, macros, electrical and corners. It failed:

::

    FAIL  structure   16 constant outputs not listed: wb_data[240] ... wb_data[255]
    ERROR equiv       files.synth: there is no file build/flow/synth.v
    FAIL  crossings   unlisted/shift: 834 crossings with no [[crossing]] entry: in0_data[9] (asynchronous) ...
    FAIL  rtl         3247 of 24558 registers' next states differ from the RTL
                      loops: only in the RTL: the loop through u_tracker.allocate_ok_next[0] ...
    ERROR mutants     with no mutant on, run test=workload ... does not pass on the RTL as Yosys reads it
    ERROR power, ir   the parasitics do not fit the layout (instance scan_in_buffer\[0\]:A not found)
    FAIL  parasitics  28 of 122305 loaded nets have no or partial parasitics: scan_in[0] ...
    FAIL  slack       hold/func/FF: -1.6 ps, ...g_slot[2].g_half[0].u_buffer.right[122] to ...g_slot[0]...SI
                      hold/shift/SS: -34.8 ps, scan_in[1] to g_ingress[0].u_ingress.pin_data[27]/SI

The bench, coverage and gate-level runs failed only on the three runs that the later tracker fixes
mended. The run was stopped after the slack check, before the clocks, sdc, constrained and exceptions
checks had reported.

Diagnosis and fixes
-------------------

* The zero bits of ``wb_data`` are constant by specification: listed under ``[[allow]]``.
* The sign-off configuration named the wrong path of the synthesized netlist: corrected.
* The shift constraints cut every functional port, which made each one an asynchronous input in that
  mode. The functional budgets now stand in shift mode too, which 10 ns meets with room.
* The slot allocation flags were written by a variable index in one combinational block, which the RTL
  reader takes as a loop through their old value. The comparison of the layout with the RTL then diverged
  downstream of the tracker. Each flag now has one assignment, and lint fails on any loop.
* The merged chroma slot was written at a variable position. The RTL reader turned it into a shift by a
  negative offset, which the simulator places wrongly, so no mutant could be judged. A loop over the
  three slots gives the same logic without it.
* The scan input buffers carried escaped brackets in their names, which the parasitic reader did not
  match. That removed the parasitics of the ``scan_in`` nets, stopped power and IR drop, and made the
  shift-mode hold of the first flop of each chain look 35 ps short. They are now named without brackets.
* The four fast-corner hold misses of up to 1.6 ps lie on scan links between gated clock branches. The
  ECO stage now keeps a 3 ps hold margin over its own extraction.
