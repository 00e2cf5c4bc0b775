Stitcher integration notes
==========================

The stitcher is a hard block with a die of 328.752 by 206.280 um, with one clock, ``clk``, and one reset, ``rst_n``. It
takes four ingress streams from the decoding cores on its west and east edges, sends filtered samples to
the frame store's write buffer from its south edge, and reports done and error events on its north edge.
These notes tell you, as the chip integrator or the owner of a core or of the write buffer, what the block
needs at its boundary. The formats of every beat and event are in the *Stitcher interface* specification.
The floorplan and the derivation of the block's sizes are in the plan.

Ports by edge
-------------

West edge:

==============================  =====  =====  ================================================
Port                            Dir    Bits   Function
==============================  =====  =====  ================================================
``in0_valid``, ``in1_valid``    in     1      Ingress beat valid, cores 0 and 1
``in0_ready``, ``in1_ready``    out    1      Beat accepted
``in0_data``, ``in1_data``      in     128    Ingress beat
``in0_kind``, ``in1_kind``      in     2      Beat kind
``scan_in[3:0]``                in     4      Scan chains 0 to 3
``scan_out[3:0]``               out    4      Scan chains 0 to 3
==============================  =====  =====  ================================================

East edge:

==============================  =====  =====  ================================================
Port                            Dir    Bits   Function
==============================  =====  =====  ================================================
``in2_valid``, ``in3_valid``    in     1      Ingress beat valid, cores 2 and 3
``in2_ready``, ``in3_ready``    out    1      Beat accepted
``in2_data``, ``in3_data``      in     128    Ingress beat
``in2_kind``, ``in3_kind``      in     2      Beat kind
``scan_in[7:4]``                in     4      Scan chains 4 to 7
``scan_out[7:4]``               out    4      Scan chains 4 to 7
==============================  =====  =====  ================================================

South edge, with ``clk`` and ``rst_n`` at the centre and the write-back pins east of it:

==============================  =====  =====  ================================================
Port                            Dir    Bits   Function
==============================  =====  =====  ================================================
``clk``                         in     1      Clock
``rst_n``                       in     1      Reset, active low, synchronized inside
``scan_en``                     in     1      Scan enable
``wb_valid``                    out    1      Write-back beat valid
``wb_ready``                    in     1      The write buffer accepts the beat
``wb_data``                     out    256    24 samples of 10 bits
``wb_kind``                     out    2      Region quadrant, horizontal luma or chroma
``wb_x``, ``wb_y``              out    10     Anchor, in units of 4 luma samples
``wb_beat``                     out    2      Quadrant of a region beat
``wb_mask``                     out    3      Valid slots of a chroma beat
``wb_pic``                      out    4      Picture sequence number
==============================  =====  =====  ================================================

North edge:

==============================  =====  =====  ================================================
Port                            Dir    Bits   Function
==============================  =====  =====  ================================================
``done_valid``                  out    1      Event valid for one cycle
``done_kind``                   out    2      Span done, picture done or error
``done_code``                   out    4      Error code
``done_pic``                    out    4      Picture sequence number
``done_x``, ``done_y``          out    10     Span position, or the port at fault
==============================  =====  =====  ================================================

The block has 867 signal pins: 272 on each of the west and east edges, 292 on the south edge and 31 on the
north edge. The pin order, with each pin's edge, layer and offset, is in *Stitcher pin order*
(``doc/pin_order.rst``), which is generated from the placed pins and checked against each build. Build to
that order, not to these notes.

Budgets
-------

Every budget is the share of the 1.0 ns cycle that lies outside the block, counted from the mean arrival of
``clk`` at the block's registers. Your logic and wires must fit in it at the slow corner, with the same
30 ps setup uncertainty. Minimum delays are 0 ps on every port, so your side must not change an input
earlier than the block's own clock edge.

===========================================  ================  ===================================
Ports                                        Outside share     Note
===========================================  ================  ===================================
``inN_valid``, ``inN_data``, ``inN_kind``    400 ps            Registered at the pin inside
``inN_ready``                                400 ps            From a register
``wb_*`` outputs                             550 ps            From the write-back register, for
                                                               the distant write buffer
``wb_ready``                                 500 ps            Drives about 290 load enables
                                                               directly, with 470 ps inside
``done_*``                                   500 ps            From registers
``scan_in``, ``scan_out``, ``scan_en``       4.0 ns            Shift mode only, 10 ns period
``rst_n``                                    None              1.0 ns from the pin to the first
                                                               synchronizer flop, no hold check
===========================================  ================  ===================================

Every port is timed with a BUFx4_ASAP7_75t_R as its driver and a load of 4 fF. Drive the inputs with
nothing weaker and keep the outputs' loads near that value, or re-time the block with your own.

The hand-off gives each mode's constraints as written on the final layout (``dbf_stitcher_func.sdc`` and
``dbf_stitcher_shift.sdc``). They hold these budgets, with each one counted from one register clock pin that
lies near the mean arrival, and they source no other file. The hand-off Liberty views are written without
the driving cell, so an arc from an input starts at the pin; your own driver and wire add to it.

``wb_ready`` is the one input that reaches logic without a pin register, because a registered copy would
drop a beat or halve the rate. Its 470 ps inside leave no room to spare, so its outside share cannot
grow.

Clocking at the boundary
------------------------

The block has one synchronous domain. ``clk`` runs at 1.0 GHz in functional mode and at 100 MHz in scan shift,
and must keep running during reset. It enters at the centre of the south edge and feeds one tree inside, in
which the macros are clocked ahead of the registers. At the slow corner, in the layout of commit aba54d9, the
registers' clock arrives 319.8 to 396.6 ps after the ``clk`` pin (mean 343.6 ps, 76.7 ps of spread, over the
check's limit of 60 ps) and the macros' 216.5 to 231.9 ps after it, so the macros lead by about 121 ps. At the
fast corner the registers' clock arrives 183.1 to 238.1 ps after the pin (mean 201.2 ps, 55.0 ps of spread)
and the macros' 133.0 to 142.5 ps, a lead of about 64 ps. These are the project's clock check (``make
check-clock``, derates off) on that layout (record *Give-way only to a side that can go on, and the layout of
aba54d9*). The hand-off Liberty views give the delay from the ``clk`` pin to the registers' mean arrival at
each corner.
Balance your tree to that delay, so that the neighbouring cores' and write buffer's registers see the edge
that the budgets assume.

Reset
-----

``rst_n`` may change at any time relative to ``clk``, since it passes three synchronizer flops inside.
Hold it low for at least four cycles of a running clock, so that the synchronizer sees it at more than one
edge.

The ports close one cycle before the logic enters reset and open one cycle after it leaves. While they are
closed, ``inN_ready``, ``wb_valid`` and ``done_valid`` are low. A beat offered in the first cycle in which
``inN_ready`` is high again is accepted.

A reset loses every stored side, table and queued beat. The write buffer may already hold some beats of the
pictures that were in flight, so those pictures must be decoded again. After reset every core must start
with a configuration packet: each port discards beats until its next configuration beat 0, and a picture
whose configuration an owner skipped is dropped with error code 4. A core that was behind the others at
the reset and sends a picture older than one already taken gets code 4 for that copy, and its data is
discarded, so let such a core go on to the next picture.

Scan
----

Hold ``scan_en`` low in functional operation. For a scan test, raise ``scan_en`` and shift at 100 MHz or
slower. The block has 8 chains of 3,072 flops each, chains 0 to 3 on the west edge and 4 to 7 on the east
edge. The chains are ordered after the clock tree by clock gate and leaf, so their order changes with the
layout. Each scan flop inverts the data it passes on, so a chain's output is the complement of its input
when the chain length is odd. The scan report of the flow gives each chain's length.

The three reset synchronizer flops are not on any chain. Hold ``rst_n`` high during a scan test so that the
capture cycles see functional logic, not reset. The clock gates' test enable is tied to ``scan_en``, so
every register shifts.

What the write buffer must accept
---------------------------------

A beat is transferred in every cycle in which ``wb_valid`` and ``wb_ready`` are both high. You may lower
``wb_ready`` in any cycle and for any time. The stitcher then holds its beats, stops issuing filter passes
once its queue is full, and finally lowers its ingress ports' ``ready``. No beat is lost or repeated.

To keep the block's throughput, accept one beat every cycle. At the target rate a window of vertical
boundary work sends one beat each cycle, and so does a window of horizontal work, because a chroma beat
there holds one segment or two, so the write buffer may receive a beat in every cycle of either. Where the
middle cores of four columns each carry two vertical spans, the block does not reach the target: the bench's
four-column window gives 461 segments and 923 beats each 1,000 cycles (release notes, open items). The
sustained 2x2 4K workload sends 1.96 beats a segment, which is 978 beats each 1,000 cycles at the target,
as the plan derives.

================  ==============================================================================
``wb_kind``       Beat
================  ==============================================================================
0                 One quadrant (``wb_beat``) of an 8x8 luma region with its 4x4 Cb and Cr blocks
1                 Rows p2 to q2 of one horizontal segment's four luma columns
2                 Chroma rows p0 and q0 of up to three consecutive segments, slots in ``wb_mask``
================  ==============================================================================

Write every sample that a beat carries, and only those. At the picture's top edge a region sends only
quadrants 1 and 3, and at the bottom edge only 0 and 2. Bits 255 to 240 of ``wb_data`` are 0.

These order rules hold, and no others:

* The four quadrants of a region leave in the order 0, 1, 2, 3. Horizontal chroma beats may leave between
  the quadrants of a region, and no other beat does.
* A horizontal segment's luma beat leaves before its chroma beat.
* Beats of different segments and regions leave in the order in which their last filter pass completes.

Beats of two pictures may be interleaved, because the next picture starts while the current one finishes.
Use ``wb_pic`` to select the frame.

Events
------

``done_valid`` is high for one cycle for each event and has no back-pressure, so capture it in every cycle.
Events are queued inside and leave one a cycle in the order made, except that an event can wait at its
source for up to 129 cycles (a port's format and stray events wait for their port's turn) and so leave
after events made up to 129 cycles later.

==========  ==============================================================================
Kind        Meaning
==========  ==============================================================================
0           Vertical span done
1           Horizontal span done
2           Picture done: every span of the picture is done
3           Error, with its code in ``done_code``
==========  ==============================================================================

A span is done when the write buffer has accepted the beat that carries the last of its filtered samples.
The event says nothing of the frame store itself. If a reader of the frame store starts on a done event,
the write buffer must have committed every beat that it accepted before the event.

An error event refuses or drops a picture, or drops a side. The data of a refused picture is still accepted
and discarded, so the cores are never stalled by it. For the codes and the field that names the port at
fault, see the *Stitcher interface* specification, section Events.

Power
-----

The block's grid rises to M8 and M9, which carry the chip's power in straps 1.6 um wide, every 10 um for
each supply, and the analysis feeds it from the chip's bumps at 84 VDD and 72 VSS points on those straps.
Signals use M2 to M7, so no chip signal can be routed over the block. The static IR limit of 2% per rail is
the block's own share, and the drop from the package down to the bumps must be budgeted at chip level.
The layout of commit aba54d9 drops 1.27% on VDD and 1.50% on VSS for 129.1 mW in its sign-off run. These
figures rest on the macros' stated power and are estimates, as are the timing arcs of the hand-off views
that pass through the macros, whose views are typical only.

Keep-outs and halos
-------------------

The abstract obstructs M1 to M9 over the whole die but for its pins, so route nothing of the chip's across the
block; reach its pins from outside the die edge. Around each pin shape the obstruction of its layer is cut
back by that layer's widest spacing in the kit's technology LEF (0.072 um on M4 and M5, 1.0 um on M9), so that
a wire landing on a pin keeps its spacing and no other wire fits beside it; scripts/abstract_pins.py makes
that cut, and the hand-off check fails an obstruction within that spacing of a pin. The signal pins lie on the
die edge, on M4 (west and east edges) and M5 (south and north edges); the core starts four rows (1.08 um)
inside the die, so the block needs no halo of its own outside the die. Leave a routing channel along each pin
edge for the wires to the pins: each of the west and east edges holds 272 pins over 206 um. The M8 and M9
straps of the block's grid are its supply pins, which the chip's grid joins from above.

Inside, each SRAM macro has a 1.0 um keep-out for standard cells, and the north wall's pairs of macros face
8 um pin channels, and the write-back register is placed in a band 20 um deep along the south edge under
the write-back pins; these are the block's own and need nothing from the chip.

Rules for the cores' software
-----------------------------

The *Stitcher interface* specification gives the rules in full. Three of them restrict what the cores'
software may do, and the block does not recover from breaking them:

* Layouts: a configuration is refused with error code 3 if a point where a vertical boundary ends on, or
  passes, a horizontal boundary lacks a horizontal span on either side of it. One region of the full
  height beside two stacked regions is such a layout; bands that are each split vertically are accepted.
  The refused picture's data is still accepted and discarded.
* Format errors: after a format error the core must send the broken packet again before the next packet of
  that picture. A picture that lacks an owner's configuration packet or one of its sides is never done, and
  it holds every later picture until a reset, because configurations are taken in picture order.
* Middle slices: a core whose region lies between two horizontal spans must send its side of a column's
  upper span before its side of the same column's lower span. Decoding top to bottom gives this order; the
  other order can leave the core held by ``ready`` behind its own later data, and the stitcher then stops.

Which figures are estimates
---------------------------

The SRAM macros have typical timing views only, which the sign-off run derates by 10% at each corner, and
their power is the stated figure of the limits. So every slack on a path that starts or ends at a macro, the
hand-off Liberty arcs that pass through a macro (the manifest lists them for each view), the static IR drop
and the power are estimates. The register-to-register and port timing outside the macros, the clock
arrivals, the outline and the pins are measured on the layout.

Late change
-----------

The late change (keep only the bypass side unmodified) is built as an ECO on the frozen layout and keeps
its outline, pins and pin order, so its LEF and timing views replace the frozen build's without a change at
the top. ``make late-views`` writes them to ``build/late`` beside the GDS, DEF, netlist and SPEF of that
build. Use the late build's files once the codec team's rule applies.
