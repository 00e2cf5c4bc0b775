Stitcher interface
==================

The stitcher receives, from each of four decoding cores, the unfiltered samples on that core's side of
every boundary it shares with another core, together with one parameter record for each four-sample
segment. It pairs the two sides of every segment, filters the boundary edges with the HEVC Main 10
deblocking rules (ITU-T H.265, clause 8.7.2), and returns the filtered samples on one write-back stream.
This document gives every port, packet and beat format, the filtering rules, and the outcome wherever
requests meet on one address or resource. It is written so that a testbench can be built from it alone.

Coordinates are luma samples unless stated. A *segment* is four samples along an edge. Samples are
10 bits, chroma is 4:2:0, so a chroma coordinate is half the luma coordinate.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. A transfer takes place on a stream in every cycle
in which its ``valid`` and ``ready`` are both high.

================  =====  =====  ============================================================
Port              Dir    Bits   Function
================  =====  =====  ============================================================
``clk``           in     1      Clock, 1.0 GHz in functional mode, 100 MHz in scan shift
``rst_n``         in     1      Reset, active low, synchronized inside (three flops)
``inN_valid``     in     1      Ingress stream of core N (N = 0 to 3): beat valid
``inN_ready``     out    1      Ingress stream: the stitcher accepts the beat (registered)
``inN_data``      in     128    Ingress beat
``inN_kind``      in     2      Beat kind: 0 configuration, 1 record, 2 strip, 3 illegal
``wb_valid``      out    1      Write-back stream: beat valid
``wb_ready``      in     1      Write-back stream: the write buffer accepts the beat
``wb_data``       out    256    24 samples of 10 bits, sample i in bits 10i+9 to 10i; bits 255 to 240 are 0
``wb_kind``       out    2      0 region quadrant, 1 horizontal luma, 2 horizontal chroma
``wb_x``          out    10     Column of the beat's anchor, in units of 4 luma samples
``wb_y``          out    10     Row of the beat's anchor, in units of 4 luma rows
``wb_beat``       out    2      Quadrant of a region beat (kind 0); 0 otherwise
``wb_mask``       out    3      Valid segment slots of a horizontal chroma beat (kind 2); 0 otherwise
``wb_pic``        out    4      Picture sequence number
``done_valid``    out    1      Event valid, one cycle per event, no back-pressure
``done_kind``     out    2      0 vertical span done, 1 horizontal span done, 2 picture done, 3 error
``done_code``     out    4      Error code (kind 3), 0 otherwise
``done_pic``      out    4      Picture sequence number
``done_x``        out    10     Span position, in units of 4 luma samples (see Events)
``done_y``        out    10     Span position, in units of 4 luma rows
``scan_en``       in     1      Scan enable, held low in functional mode
``scan_in``       in     8      Scan chain inputs
``scan_out``      out    8      Scan chain outputs
================  =====  =====  ============================================================

Every output except the scan outputs comes from a register. Every input except ``wb_ready`` goes to a
register before any logic. ``wb_ready`` drives the load enable of the write-back register and its skid
buffer directly, because a registered copy would drop a beat or halve the rate.

Pictures and regions
--------------------

A picture is split into at most four rectangular regions, each decoded by one core. The configuration
packet lists the regions. The stitcher accepts a configuration when all of these hold:

* every region lies inside the picture and has a positive width and height;
* the regions do not overlap and together cover the picture;
* no core owns more than one region;
* every region edge that is not a picture edge lies on a multiple of 16 luma samples;
* the picture is at most 4,096 luma samples wide and 4,088 high;
* every point where a vertical boundary ends on, or passes, a horizontal boundary inside the picture has a
  horizontal span on both sides of it, so that both of its crossing segments are horizontal span segments.

The last rule accepts every layout of horizontal bands that are each split vertically (grids, slices, and
tiles grouped as in a 3x2 grid with T junctions), and refuses, for example, one region of the full height
beside two stacked regions. Such a layout is not supported by this design.

A picture may have several horizontal boundaries over one column (for example four full-width slices).

A *boundary span* is the part of a boundary shared by exactly two regions. A vertical span lies at column
``xb`` from row ``y0`` to row ``y1`` (exclusive), with region P on its left and region Q on its right. A
horizontal span lies at row ``yb`` from column ``x0`` to ``x1`` (exclusive), with region P above it and
region Q below it. The stitcher derives the spans from the regions.

A *crossing point* is a place where the end of a vertical span meets a horizontal span, at ``(xb, yb)``.
Its *crossing segments* are the two horizontal segments at row ``yb`` next to ``xb``: columns ``xb-4`` to
``xb-1`` (left) and ``xb`` to ``xb+3`` (right). In a 2x2 grid one crossing point has vertical spans above
and below it. Where only one vertical span ends at the point (a T junction), the other half of the crossing
region is inside one region and comes from that region's horizontal strips.

Edge filter flags
~~~~~~~~~~~~~~~~~

An edge of a boundary span is a tile boundary when the configuration's ``tiles`` flag is 1. Such an edge is
not filtered when ``across_tiles`` is 0. Slice rules are resolved by the cores: each record carries
``cross_ok``, which the core sets to 1 when HEVC's slice boundary rule allows filtering across this edge.
The stitcher uses the Q side's ``cross_ok`` (the side that holds q0), and the Q side's
``deblock_disabled``, ``beta_offset_div2`` and ``tc_offset_div2``.

Ingress packets
---------------

Each core sends, on its own stream, packets made of beats:

* a configuration packet: two beats of kind 0;
* a segment side: one record beat (kind 1) followed by two strip beats (kind 2).

Beats of one packet may be separated by idle cycles. A core sends the configuration packet of a picture
before any segment side of that picture, and sends all of one picture's data before the next picture's
configuration. Only cores that own a region send a configuration and data for that picture.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Region fields are in units of 8 luma samples. A region descriptor is 43 bits:

========  ======  ======================================================
Bits      Field   Meaning
========  ======  ======================================================
0         valid   The region exists
2:1       owner   Core that decodes it
12:3      x0      Left column / 8
22:13     y0      Top row / 8
32:23     x1      Right column / 8 (exclusive)
42:33     y1      Bottom row / 8 (exclusive)
========  ======  ======================================================

Beat 0:

=========  ================  ==================================================================
Bits       Field             Meaning
=========  ================  ==================================================================
0          beat              0
4:1        pic               Picture sequence number (modulo 16), one more for each picture
14:5       width             Picture width / 8
24:15      height            Picture height / 8
29:25      cb_qp_offset      ``pps_cb_qp_offset``, signed, -12 to 12
34:30      cr_qp_offset      ``pps_cr_qp_offset``, signed, -12 to 12
35         tiles             Region boundaries are tile boundaries
36         across_tiles      ``loop_filter_across_tiles_enabled_flag``
79:37      region 0          Region descriptor
122:80     region 1          Region descriptor
127:123    (zero)
=========  ================  ==================================================================

Beat 1:

=========  ================  ==================================================================
Bits       Field             Meaning
=========  ================  ==================================================================
0          beat              1
4:1        pic               Equal to beat 0's
47:5       region 2          Region descriptor
90:48      region 3          Region descriptor
127:91     (zero)
=========  ================  ==================================================================

Record beat
~~~~~~~~~~~

The record describes the block on its side of the segment: for a vertical span the 4x4 block whose right
(P side) or left (Q side) column touches ``xb``, for a horizontal span the block whose bottom (P) or top
(Q) row touches ``yb``.

=========  ==================  ===============================================================
Bits       Field               Meaning
=========  ==================  ===============================================================
3:0        pic                 Picture sequence number
4          dir                 0 vertical span, 1 horizontal span
5          side                0 P (left or upper), 1 Q (right or lower)
15:6       pos_x               Vertical: ``xb`` / 4. Horizontal: segment column / 4
25:16      pos_y               Vertical: segment row / 4. Horizontal: ``yb`` / 4
26         intra               The block is intra coded
27         coded               The block's luma transform block has non-zero coefficients
28         bypass              ``cu_transquant_bypass_flag``, or PCM with ``pcm_loop_filter_disabled_flag``
35:29      qp_y                QpY of the block, signed, -12 to 51
39:36      beta_offset_div2    ``slice_beta_offset_div2`` of the block's slice, signed
43:40      tc_offset_div2      ``slice_tc_offset_div2`` of the block's slice, signed
44         deblock_disabled    ``slice_deblocking_filter_disabled_flag`` of the block's slice
45         cross_ok            The slice rule allows filtering across this edge
46         pred_l0             The block predicts from list 0
47         pred_l1             The block predicts from list 1
51:48      ref_l0              Identity of the list 0 reference picture
55:52      ref_l1              Identity of the list 1 reference picture
71:56      mv_l0_x             Signed, quarter samples
87:72      mv_l0_y
103:88     mv_l1_x
119:104    mv_l1_y
121:120    xbs                 Vertical records only: boundary strength of the crossing edge
122        xcross_ok           Vertical records only: ``cross_ok`` of the crossing edge
127:123    (zero)
=========  ==================  ===============================================================

``xbs`` and ``xcross_ok`` describe the horizontal edge at the top of this segment, inside the core's own
region, in the four columns next to ``xb`` on this side (the crossing segment that the core leaves to the
stitcher). They are read only where the segment's top row is a multiple of 8 and lies inside the span. The
core gives 0 where no transform or prediction edge lies there. The crossing edge's other parameters come
from the two vertical records on its side: the segment's own record is its Q block and the record of the
segment above is its P block.

Strip beats
~~~~~~~~~~~

The two strip beats carry 24 samples as one 256-bit word (first beat in bits 127 to 0). Sample i sits in
bits 10i+9 to 10i. A side has four luma lines and, per chroma component, two lines. A line is a row for a
vertical span and a column for a horizontal span, numbered from the top or the left. Along a line, position
k counts from the boundary, so k = 0 is the sample next to it (p0 or q0).

==============================  =============================================
Samples                         Index i
==============================  =============================================
Luma, line l, position k        4l + k (l = 0 to 3, k = 0 to 3)
Chroma c, line m, position k    16 + 4c + 2m + k (c = 0 Cb, 1 Cr; m, k = 0 or 1)
==============================  =============================================

Bits 255 to 240 must be 0.

Order of segment sides
~~~~~~~~~~~~~~~~~~~~~~

Each core sends the sides of one span in order: top to bottom for a vertical span, left to right for a
horizontal span. It may interleave the sides of its different spans in any order, with one exception: where
its region lies between two horizontal spans (a middle slice), it must send its side of a column's upper span
before its side of the same column's lower span. Decoding top to bottom gives this order. A core that sends
the lower side first can be held by ``ready`` behind its own later data, and the stitcher then stops. The
horizontal span's sides include its crossing segments.

Write-back beats
----------------

The stitcher writes back three kinds of beat. The frame store writes every sample that a beat carries.

Region quadrant (kind 0)
~~~~~~~~~~~~~~~~~~~~~~~~

A region is the 8x8 luma block with its 4x4 Cb and Cr blocks around a point ``(xb, yc)`` on a vertical
span: rows ``yc-4`` to ``yc+3``, columns ``xb-4`` to ``xb+3``. Every sample of a vertical span leaves in a
region. The anchor is ``wb_x`` = ``xb``/4, ``wb_y`` = ``yc``/4. There are regions at:

* every multiple of 8 strictly inside the span (interior regions);
* every crossing point (crossing regions);
* a span end at the picture's top or bottom edge, where only the half inside the picture is written.

A region leaves as four quadrant beats. Quadrant ``wb_beat`` = 2h + v covers the luma columns ``xb-4+4h``
to ``xb-1+4h`` and rows ``yc-4+4v`` to ``yc-1+4v``, with the matching 2x2 blocks of Cb and Cr:

=======================================  ===================
Samples                                  Index i
=======================================  ===================
Luma, row r, column c of the quadrant    4r + c (0 to 15)
Cb, row r, column c (r, c = 0 or 1)      16 + 2r + c
Cr, row r, column c                      20 + 2r + c
=======================================  ===================

At the picture's top edge only quadrants 1 and 3 leave, at the bottom edge only 0 and 2. The quadrants
of a region leave in the order 0, 1, 2, 3. Horizontal chroma beats may leave between the quadrants of a region, and
no other beat does.

Horizontal luma (kind 1)
~~~~~~~~~~~~~~~~~~~~~~~~

One beat for each segment of a horizontal span that is not a crossing segment. Anchor: the segment's column
/ 4 and ``yb`` / 4. It carries rows ``yb-3`` to ``yb+2`` (p2 to q2) of the segment's four columns: sample
i = 4r + c for row ``yb-3+r`` and column ``4*wb_x + c``.

Horizontal chroma (kind 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Chroma rows ``yb/2-1`` and ``yb/2`` (p0 and q0) of up to three consecutive segments of one span. The anchor
is the first segment (``wb_x`` its column / 4, ``wb_y`` = ``yb``/4); slot t (0 to 2) is segment
``wb_x + t`` and is valid when ``wb_mask[t]`` is 1. Slot t carries, for its two chroma columns:

=======================================  ======================
Samples                                  Index i
=======================================  ======================
Cb, row ``yb/2-1+r``, column c (0 or 1)  8t + 2r + c
Cr, row ``yb/2-1+r``, column c           8t + 4 + 2r + c
=======================================  ======================

A chroma beat leaves once it holds three segments, or when the next horizontal segment out of the filter is
not the next one of the same span, or four cycles after its first slot was filled, whichever comes first.
A beat of kind 1 or 2 never carries a crossing segment.

Order of beats
~~~~~~~~~~~~~~

A horizontal segment's luma beat leaves before its chroma beat. Beats of different segments and regions
leave in the order in which their last filter pass completes, except a horizontal chroma beat, which leaves
when it is flushed and may follow beats of later passes. The write buffer must not rely on any other order.

Events
------

An event is one cycle of ``done_valid``. Events are queued inside and leave one a cycle in the order made,
except that an event can wait at its source for up to 129 cycles (a port's format and stray events wait for
their port's turn) and so leave after events made up to 129 cycles later. Each port's own events leave in
the order made. A format event is made when its beat reaches the port's assembler, which can be later than
the beat's acceptance while a side waits there. A port's ``ready`` is held low while four of its format
events wait to be queued, and a stray side waits in its assembler while the port's previous stray event
waits, so no event is lost.

==========  =====================  ===========================================================
Kind        Position               Meaning
==========  =====================  ===========================================================
0           ``xb``/4, ``y0``/4     Vertical span done
1           ``x0``/4, ``yb``/4     Horizontal span done
2           0, 0                   Picture done: every span of the picture is done
3           see codes              Error
==========  =====================  ===========================================================

A span is done when the write-back beat that carries the last of its filtered samples has been accepted
(its crossing regions included). A picture is done after the last of its spans, or, for a picture of one
region, as soon as its configuration is complete. Picture-done events come in picture order, except that of a
picture of one region, which may come before an earlier picture's.

Error codes (kind 3); ``done_x`` holds the core's number where one port is at fault:

====  ========================  ================================================================
Code  Name                      Cause and outcome
====  ========================  ================================================================
1     format                    A beat out of place on port ``done_x``: kind 3, a strip beat not after a
                                record or first strip, a record or configuration beat inside a side, or a
                                configuration beat 1 not after beat 0. The partial packet is dropped and the
                                port waits for the next record or configuration beat 0. A record or
                                configuration beat 0 that breaks a packet starts the next packet. Until one
                                arrives, every other beat is dropped without an event. ``done_pic`` is 0.
2     mismatch                  Configuration copies of picture ``done_pic`` differ. The picture is refused.
                                Copies differ when any bit but the zero fields differs, the fields of an
                                invalid region descriptor included. ``done_x`` is the port whose copy
                                differed from the first.
3     refused                   Configuration of picture ``done_pic`` breaks a rule of Pictures and regions.
                                The picture is refused. One event is given for each owner's copy, with
                                ``done_x`` the port that sent it.
4     abandoned                 After a reset, a core that owns a region of picture ``done_pic`` sent a
                                later picture's configuration before this one was complete, and the picture
                                is dropped (``done_x`` is the owner that sent the later configuration); or
                                core ``done_x`` sent the configuration of picture ``done_pic``
                                after a later picture was taken, and its copy and data are dropped.
5     stray                     A side on port ``done_x`` belongs to no span of its picture, or its picture
                                has no configuration (no copy of it is in the table). The side is dropped.
                                ``done_pic`` is the side's picture.
====  ========================  ================================================================

The data of a refused or dropped picture is accepted and discarded.

Filtering
---------

The stitcher filters each segment with the rules of ITU-T H.265, clause 8.7.2, for 10-bit samples, as
summarized here.

Boundary strength (clause 8.7.2.4) of a span edge, from the two records:

* 2 if either side is intra;
* otherwise 1 if either side is coded;
* otherwise 1 if the sides use different reference pictures or a different number of motion vectors
  (the pictures compared are ``ref_l0`` where ``pred_l0`` and ``ref_l1`` where ``pred_l1``, regardless of
  list);
* otherwise, with one motion vector on each side, 1 if the horizontal or vertical components differ by 4 or
  more;
* otherwise, with two motion vectors for two different pictures on each side, 1 if the two vectors for the
  same picture differ by 4 or more in a component;
* otherwise, with two motion vectors for the same picture on each side, 1 if the list 0 pair or the list 1
  pair differs by 4 or more in a component, and also one of the crossed pairs (P list 0 with Q list 1,
  P list 1 with Q list 0) differs by 4 or more in a component;
* otherwise 0.

A crossing segment inside a vertical span uses ``xbs`` and ``xcross_ok`` of the lower vertical record. A
crossing segment at a crossing point is a horizontal span segment and uses its own two records.

Thresholds: qPL = (QpQ + QpP + 1) >> 1. beta = beta'(Clip3(0, 51, qPL + 2 * beta_offset_div2)) * 4 and
tC = tC'(Clip3(0, 53, qPL + 2 * (bS - 1) + 2 * tc_offset_div2)) * 4, with the offsets of the Q side.
For each chroma component, QpC comes from the 4:2:0 table at qPi = qPL + ``cb_qp_offset`` (or
``cr_qp_offset``), and its tC is tC'(Clip3(0, 53, QpC + 2 + 2 * tc_offset_div2)) * 4.

Table values:

* beta'(Q): 0 for Q below 16; 6 to 18 for Q = 16 to 28 (one a step); 20 to 64 for Q = 29 to 51 (two a step).
* tC'(Q): 0 for Q below 18; 1 for 18 to 26; 2 for 27 to 30; 3 for 31 to 34; 4 for 35 to 37; 5 for 38 and 39;
  6 for 40 and 41; then 7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24 for Q = 42 to 53.
* QpC(qPi): qPi below 30; 29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37 for qPi = 30 to 43;
  qPi - 6 above 43.

An edge is filtered when bS is above 0, the Q side's ``deblock_disabled`` is 0, the Q side's ``cross_ok``
is 1, the tile rule allows it (crossing edges inside a vertical span are inside one region, so the tile
rule does not apply to them), and neither side is in bypass. Note that HEVC keeps only the bypass side
unmodified; this design leaves the whole edge unfiltered when either side is in bypass. The late-change
build (*Late change: the bypass side alone is kept*) follows HEVC here: a side in bypass keeps its
samples and the other side is filtered.

Luma (clauses 8.7.2.5.3 and 8.7.2.5.6): the decisions dE, dEp and dEq come from lines 0 and 3 of the
segment, then each line is filtered with the strong or the normal filter. Chroma (clause 8.7.2.5.5):
filtered only where bS is 2, with p0 and q0 changed. Chroma edges lie on the 8x8 chroma grid, which every
span edge meets; the chroma of a crossing segment inside a vertical span is filtered only where its row is a
multiple of 16. Each luma segment's bS and tC serve its two chroma lines.

Order: every vertical edge of a region is filtered before its horizontal edges, as HEVC requires.

Flow through the stitcher
-------------------------

Pairing
~~~~~~~

The first side of a segment to arrive is stored, and the second is filtered with it. When both sides are
complete in the same cycle, or the second completes while the first is still waiting in a write register,
both go straight to the filter and the segment is neither written nor read. The result is the same in
every case.

Vertical spans run in four slots, each a window of 64 segments (256 rows). A side more than 63 segments
ahead of the oldest segment of its slot that has not been read is held (its port's ``ready`` stays low)
until that segment has been read, so a stored side is never overwritten before it is read. A span takes a
free slot when its first side arrives, and frees it when it is done; a span with no free slot waits.

Horizontal spans store the first side at the segment's column. One column serves the horizontal spans over
it one at a time, in picture order and, within a picture, from top to bottom. A side for a lower span, or a
later picture, is held until the column's earlier spans have been read there. The crossing segments of a
crossing point use no column: both sides are accepted at once, their records are kept beside the crossing
buffer, and their strips are dropped, or, where no vertical span lies on their half of the crossing point,
kept in the crossing buffer as that half.

Resources where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==========================================================
Requests                                   Outcome
=========================================  ==========================================================
Both sides of a segment in one cycle       Filtered together, no write and no read.
Second side while the first waits in its   Filtered together from the write register, no read.
write register
Two ports' first sides for one bank group  One is written each cycle; the order is free. The other
in one cycle                               waits in its assembler, and its port may see ``ready`` low.
A read and a write of one bank group in    The read goes first; the write waits in the write register.
one cycle
Configuration against data                 A side of picture P is accepted only once every owner's copy
                                           of P's configuration has arrived and agreed; until then its
                                           port is held. A side of a picture with some but not all of its
                                           copies is held. A configuration beyond the current and the next
                                           picture is held until the current picture is done.
Refused or dropped configuration           Error event; the picture's data is accepted and discarded.
Write-back held not ready                  Beats wait in the write-back queue; when it is full the
                                           stitcher issues no filter pass, the assemblers fill, and the
                                           ports' ``ready`` falls. No beat is lost or repeated.
Two events in one cycle                    Both are queued and leave one a cycle (see Events).
=========================================  ==========================================================

Two pictures may be in flight: the stitcher keeps the configurations of the current and the next picture,
and the next picture's spans start as slots and columns become free. Configurations are taken in picture
order. The first configuration after a reset is taken whatever its number. After it, a configuration is
taken only when its number follows the last one taken, and a copy of a later picture waits at its port,
even when the table is empty. A copy of a picture that is not in the table and is not later than the last
one taken comes from a core that was behind the others at a reset: it is taken and dropped with code 4,
and that core's data of the picture is discarded. The exception is a copy of the last picture that was
refused or dropped, which is discarded with its data as that picture's other copies were: with its own
code 3 event after a refusal, and with no event after a mismatch or an abandonment.

A copy is later when its number is 1 to 7 above the last picture taken, modulo 16. At 8 to 15 above, it
counts as earlier and is dropped with code 4. So a core must not send the configuration of picture P until
picture P - 7 is done, refused or dropped. When copies of two pictures are offered together as the first
after a reset, either may be taken first. The other then waits or is dropped with code 4, as above.

After a format error the core must send the broken packet again before the next packet of that picture. A
picture that lacks an owner's configuration packet or one of its sides is never done, and it holds every
later picture until a reset.

Reset
~~~~~

``rst_n`` resets the whole block, which has one clock domain. The ports close one cycle before the logic
enters reset and open one cycle after it leaves. Each of ``inN_ready``, ``wb_valid`` and ``done_valid`` is a
register that the second synchronizer stage clears: it is low from the cycle after that stage falls until the
cycle after the third stage rises, and no beat is accepted or sent in that time. A transfer in the cycle in
which the second stage falls still completes, and is then lost with the reset. Every stored side, table and queued
beat is lost. After reset each port discards beats until its next configuration beat 0, and a picture whose
configuration a core has skipped is dropped (code 4), so that sides of different pictures are never paired.
A beat offered in the first cycle in which ``ready`` is high again is accepted.

Timing of a segment
-------------------

Segment latency is counted, with ``wb_ready`` held high and no other traffic, from the cycle in which the
last beat that the segment's filtered samples depend on is accepted, to the cycle in which the last
write-back beat carrying them is accepted. For a horizontal segment that beat is the last strip beat of its
second side. For a vertical segment it is the later of its own second side and the second side of the other
segment of its region, or, at a crossing point, the last of the sides and records that the crossing region
needs. The bound is 15 cycles.

Throughput is one four-line luma segment, with its chroma, every two cycles: 500 segments each 1,000
cycles, counting vertical and horizontal segments and each crossing segment once.
