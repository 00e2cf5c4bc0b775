Static drop: M8 and M9 straps every 10 um
==========================================

The whole sign-off run of the frozen RTL (*Sign-off of the frozen RTL*) failed only its static drop:

::

    FAIL  ir   drop/VDD: 2.6823 % (at most 2), 18.8 mV at u_strip_store.g_vbank[0].u_vbank.u_ram (81.917, 22.272)
               drop/VSS: 3.2737 % (at most 2), 22.9 mV at u_strip_store.g_vbank[2].u_vbank.u_ram (106.637, 21.888)

Diagnosis
---------

The drop was not confined to the vertical group. Binned on a 20 um grid from that run's voltage report,
the VDD drop was 13 to 18 mV over the whole north wall and 15 to 19 mV over the vertical group, and the
VSS drop 8 to 13 mV nearly everywhere, against a budget of 14 mV. The solver put 124 mW on VDD. A
resistance budget shows why: the M8 and M9 straps, 1.6 um wide at 0.4 ohm a square, ran only under the
bumps, one strap of each supply every 50 um. Half a bump pitch of such a strap is about 6 ohm, and it
carries about 3 mA, so M8 and M9 alone took about 10 mV. The M7 straps, 10.8 um apart, then had to carry
the current up to 25 um sideways to reach an M8 strap, which added several millivolts more. Denser M5
and M6 over the vertical group, the fix that the previous record proposed, would not have reached this
part of the drop.

Fix
---

M8 and M9 carry no signals, so both now hold a strap of each supply every 10 um (``flow/pdn.tcl``,
commit f2d244c). The kit's 2 um width limit on M8 and M9 rules out fewer, wider straps. The 25 um
stagger between VDD and VSS bumps is an odd multiple of half the strap pitch, so every bump still stands
on a strap of its own supply, and the bump points are the same 84 on VDD and 72 on VSS. Placement, the
clock tree and routing are unchanged: their logs repeat exactly.

Result
------

=========  ================================  ================================
Rail       Before (straps under bumps)       After (straps every 10 um)
=========  ================================  ================================
VDD        2.68%, 18.8 mV                    1.42%, 9.97 mV
VSS        3.27%, 22.9 mV                    1.81%, 12.7 mV
=========  ================================  ================================

The figures after the fix come from the sign-off run of the picture-order layout (*Picture order and the
second sign-off*), which has the same grid; the run of the frozen RTL's layout with the new grid was
stopped after its VDD analysis (1.34%), when the picture-order change superseded that layout. The kit's
DRC deck shows more markers in the rules that stock blocks break too (109,280 against 80,942), from the
added straps; no judged rule fails. The macro power is the limits' figure, so the drop is an estimate.
