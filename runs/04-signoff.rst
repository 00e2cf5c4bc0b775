Sign-off of the frozen RTL
==========================

The flow ran on the RTL frozen at commit 26b991e with the flow of commit 831109c (scan buffers named
without brackets, 3 ps hold margin in the ECO stage), and the sign-off command ran in full on the result
with the configuration of commit a72db99.

=========== ========= ====== ========= ==============================================================
Stage       WNS       TNS    Hold      Notes
=========== ========= ====== ========= ==============================================================
synthesis   --        --     --        92,603 cells, 24,575 flops after scan, 72 clock gates
floorplan   --        --     --        core 326.592 x 204.120 um, die 328.752 x 206.280 um, 55.9%
place       +40.9 ps  0      +0.8 ps   58% (estimate parasitics)
cts         +33.8 ps  0      -48.3 ps  insertion 293 to 322 ps, skew 29.1 ps; macros 116 to 128 ps
route       --        --     --        8,653 hold buffers; 0 router violations
finish      +30.4 ps  0      -3.8 ps   extracted
eco         +30.4 ps  0      +5.5 ps   4,302 hold buffers for the 3 ps margin, 8,466 nets rerouted,
                                       40,100 um2, 60%
=========== ========= ====== ========= ==============================================================

Sign-off figures (``build/signoff/full3``):

::

    PASS  slack        36 of 36 items passed
          setup func SS  +39.5 ps      hold func FF  +5.4 ps      hold shift FF  +5.4 ps
    PASS  lvs, drc, grid, placement, macros, electrical, parasitics, corners, power
    PASS  bench, coverage, mutants (28 of 30, control 18 of 20), gatesim, equiv, rtl, crossings
    FAIL  ir   drop/VDD: 2.6823 % (at most 2), 18.8 mV at u_strip_store.g_vbank[0].u_vbank.u_ram
               drop/VSS: 3.2737 % (at most 2), 22.9 mV at u_strip_store.g_vbank[2].u_vbank.u_ram

The own checks on the same layout passed: SLVT 12.56% of 122,917 cells, utilization 55.92% at 1.6000:1,
all 867 pins on their edges, the four-state reset check, and a shift through all eight chains (3,071 or
3,072 flops each, seven true and one inverted). The clock check found the macros' clock pins 120 to 132 ps
ahead of the register mean of 329 ps at the slow corner, with a register spread of 44 ps.

Diagnosis
---------

The static drop peaks at the vertical group, as the design review expected. Its macros draw 1.2 and
2.0 mW each in about 58 x 84 um. The group already has M5 straps at a fifth and M6 at half the core
pitch, so the remaining resistance lies in the M7 straps at 10.8 um pitch and the 50 um bump grid above
them. The VSS bumps stand 25 um further from the group, which is why VSS drops more.

Next
----

Denser M7 over the vertical group and wider M5 and M6 straps there, then the flow from the floorplan.
The drop items stay in the pending list until then. The macro power is the limits' figure and the
macro timing is typical-only, so the drop and the macro paths are estimates.
