First synthesis: the tracker's issue path
=========================================

The first synthesis of the whole block (RTL of the first integration, ``LINES`` = 4, slow corner) gave
90,145 standard cells and 17 macros, about twice the 48,000 cells of the estimate. Its timing estimate
missed the clock by 437 ps, and the 20 worst endpoints were all bits of the tracker's span-match
register, fed from an ingress port's beat counter.

::

    Startpoint g_ingress[3].u_ingress.count[1]  (clk)
    Endpoint   u_tracker.match[186]             (clk)
      169.7  597.8 ^  INVx1   fanout 41
      153.4  751.2 ^  BUFx4   fanout 28
               1378.3  arrival
                941.3  required
               -437.0  slack (violated)

Diagnosis
---------

The tracker matched an arriving record against every span of both pictures in the cycle in which the
side's last beat left the ingress register, so the beat count, the record decode, the span compares and
the allocation all fell into one cycle, behind a single inverter driving 41 loads.

Fix
---

The match now runs in the cycle in which the record beat is loaded, a beat or more before the side is
complete, and only a registered result enters the issue decision. A second path, from the reset
synchronizer to ``wb_valid`` through an AND after the output register, missed by 22 ps and broke the
rule that every output comes from a register; the second reset stage now clears that register itself.

=================================  ==============  ==================================
Figure                             Before          After
=================================  ==============  ==================================
Standard cells                     90,145          92,346
Worst path, synthesis estimate     -437 ps         -38 ps
Worst endpoint                     tracker match   crossing input select into E1
=================================  ==============  ==================================

The remaining -38 ps path (the crossing input select in front of the engine's first stage) was left to
placement, which met it (see the next records). ``LINES`` other than 4 is not implemented, so the count
could not be moved toward 48,000 by that parameter; ``LINES`` = 2 would come nearest.
