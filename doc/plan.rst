Stitcher plan
=============

The stitcher is the part of the four-core 4K HEVC decoder that deblocks the boundaries between cores.
The decoder splits each picture into at most four rectangular regions (tiles or slices), and each core
decodes one of them and deblocks its interior. A core cannot filter an edge that it shares with another
core, because it holds only its own side. Instead it sends the stitcher the unfiltered samples on its
side of every shared boundary, with one parameter record for every four-sample segment. The stitcher pairs
the two sides of each segment, filters the edge with the HEVC Main 10 rules (ITU-T H.265, clause 8.7.2),
and returns the filtered samples on one write-back stream to the frame store's write buffer. The chip has
one stitcher.

The block is flat, on ASAP7, with one clock at 1.0 GHz. It contains 17 SRAM macros and about 48,000
standard cells. The line-level filtering order with transpose buffers at the corners follows *Design of an
Interlayer Deblocking Filter Architecture for H.264/SVC Based on a Novel Sample-Level Filtering Order*
(G. Corrêa, T. Silva, L. A. Cruz, L. Agostini), of which only the ordering is taken. Boundary strength and
thresholds follow HEVC.

The ports, packet and beat formats, error codes and filtering rules are given in the *Stitcher interface*
specification. This plan explains how the block meets them and how it is laid out. The integration notes
give the port budgets and what the chip must provide at the boundary.

Targets
-------

=================================  ==================================================================
Item                               Target
=================================  ==================================================================
Clock                              1.0 GHz at SS, 0.63 V, 100 C, with hold also checked at FF
Clock uncertainty                  Setup 30 ps, hold 8 ps
Throughput                         500 boundary segments each 1,000 cycles at ``LINES`` = 4
Segment latency                    15 cycles at most, uncontended (see Latency)
Outline                            Rectangle of width 1.6 times its height, 56% utilization
Scan shift                         100 MHz
Routing layers                     Signals on M1 to M7, with M8 and M9 for the chip's power
Threshold voltage mix              SLVT at most 32% of cells
Static IR drop                     2% of the supply on each rail
Test                               Full scan in 8 chains, with clock gating
=================================  ==================================================================

The size parameter ``LINES`` sets the luma lines that one filter pass handles. It is planned at 4 and
accepted from 2 to 8. At 2 a segment needs two passes (lines 0 and 3 first, because the decisions read
them), so the engine halves the rate. Above 4 the vertical banks and the write-back port hold the rate at
500 segments each 1,000 cycles, so a wider engine buys nothing.

Core contract
-------------

This section is for you if you own a decoding core. It says what your core sends and in which order. The
bit formats are in the *Stitcher interface* specification, section Ingress packets.

What a core sends
~~~~~~~~~~~~~~~~~

Every core that owns a region of a picture sends that picture's configuration packet (two beats) before
any of its data for the picture. The packet carries the picture size, the region rectangles and owners, the
Cb and Cr QP offsets and the tile flags. The stitcher compares the copies from all owners and refuses the
picture when they differ. A core sends all of one picture's data before the next picture's configuration.

For each segment of each boundary span that your region touches, you send one side: a record beat and two
strip beats. The record describes your 4x4 block next to the boundary, including its slice's beta and tC
offsets, its deblocking-disabled flag and ``cross_ok``, which you set from HEVC's slice boundary rule. The
stitcher uses the Q side's slice fields, as HEVC uses those of the slice that holds q0.

* For a vertical span you send your four luma columns and two chroma columns of each component next to the
  boundary, unfiltered, top to bottom in segments of four luma rows.
* For a horizontal span you send your four luma rows and two chroma rows next to the boundary, after your
  own vertical edges have been filtered, left to right in segments of four luma columns.

You may interleave the sides of your different spans in any order, except that a region between two
horizontal spans must send a column's upper span side before its lower span side. Within one span the
order above is fixed.

Crossing segments
~~~~~~~~~~~~~~~~~

Where a vertical span meets a horizontal edge, the two horizontal segments next to the boundary (luma
columns ``xb-4`` to ``xb-1`` and ``xb`` to ``xb+3``) read the vertical boundary's filtered samples. Your core
cannot filter them, so you leave them to the stitcher. Inside a vertical span you describe the crossing edge
in your vertical record (``xbs`` and ``xcross_ok``), since both of its blocks are yours. Its other
parameters come from your two vertical records above and below it.

At a crossing point, where the vertical span ends on a horizontal span, the crossing segments are segments
of the horizontal span and you send them as part of it. The second side of such a segment is accepted at
once. Its record is kept beside the crossing buffer and its strip is dropped, because the crossing region
takes those samples from the vertical span. Where no vertical span lies on one half of the crossing point
(a T junction), that half of the crossing region lies inside one region. Its strips are then kept in the
crossing buffer as that half.

Partitions
~~~~~~~~~~

Every region edge that is not a picture edge must lie on a multiple of 16 luma samples. The table gives
the outcome for the layouts you are likely to use. A refused picture gets an error event and its data is
accepted and discarded, so your core never stalls on it.

=================================================  ===================================================
Layout                                             Outcome
=================================================  ===================================================
Grids of 2x2, 4x1, 3x1, 2x1 and 1x2 (columns by    Accepted
rows), one region per core
Four full-width slices, or any layout with         Accepted; each column serves its horizontal spans
several horizontal boundaries over one column      one at a time, top to bottom
T junctions, for example one full-width region     Accepted; the half region without a vertical span
above two regions side by side                     comes from the horizontal strips
One region covering the picture                    Accepted; the picture is done once its
                                                   configuration is complete
A core owning two regions                          Refused (code 3)
Overlap, gap, region outside the picture, or an    Refused (code 3)
edge off the 16-sample grid
A crossing segment that belongs to no horizontal   Refused (code 3); support is an open item
span, for example two regions stacked on the left
of one full-height region
Copies of the configuration that differ            Refused (code 2)
=================================================  ===================================================

A core owning two regions is refused because it deadlocks: with regions owned by cores 0, 1, 2, 3 and 0 in
a row, core 3 fills its 256-row window waiting for core 0's second rectangle, and back-pressure chains
through cores 2, 1 and 0. The refusal of a crossing segment outside every horizontal span is open. In the
example layout the right crossing segment lies inside
one region and is neither part of a horizontal span nor described by a vertical record, so no side carries
its parameters. Until a format for it is settled, such a layout is refused.

Several horizontal spans over a column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column of the horizontal store holds one first side at a time. The column is given to the horizontal
spans over it in picture order and, within a picture, from top to bottom. A first side for a lower span, or
for the next picture, is held by ``ready`` until the column's earlier spans have been read there. A core
that borders two horizontal spans over one column (a middle slice) must therefore send its side of the upper
span at that column before its side of the lower one. Otherwise its own held side blocks the side that would
release the column. Decoding a region from top to bottom gives this order without effort.

Two pictures in flight
~~~~~~~~~~~~~~~~~~~~~~

The stitcher keeps the configurations of the current and the next picture. The next picture's spans start
as soon as vertical slots and horizontal columns become free, so a fast core can run a picture ahead. A
configuration beyond the next picture is held until the current one is done.

Every configuration and record carries a 4-bit picture sequence number, and only sides with equal numbers
are paired. After a reset each port discards beats until its next configuration beat 0, and a picture whose
configuration an owner skipped is dropped (code 4). Sides of different pictures are thus never paired, even
when the cores come out of reset at different points of their streams.

Units and pipeline
------------------

=========================  ======================  ==========================================================
Unit                       Module                  Job
=========================  ======================  ==========================================================
Ingress                    ``ingress``             Four ports, each a two-entry skid buffer with registered
                                                   ``ready`` and an assembler that collects a record and two
                                                   strip beats; format checks; configuration to the tracker
Boundary tracker           ``boundary_tracker``    Span tables, side pointers, vertical slot windows, first
                                                   or second side, bank arbitration, the pass queue in HEVC
                                                   order, back-pressure, done and error events
Edge-parameter unit        ``edge_params``         Boundary strength, QpY average, beta and tC with the slice
                                                   offsets, QpC and tC for Cb and Cr
Filter engine              ``filter_engine``       ``LINES`` luma lanes and ``LINES`` chroma lanes; decisions,
                                                   strong and normal filters, chroma filter, output select per
                                                   side
Transpose buffers          ``transpose_buffer``    Half-regions around each crossing, written by rows and read
                                                   by columns; tile-crossing halves and second-side records
Packer                     ``packer``              Write-back beats, the write-back register and its skid
                                                   buffer
Strip store                ``strip_store``         Strip macros, write registers, bank select, direct path
Parameter queue            ``param_queue``         Record macros
Wrappers                   ``sram_256x128``,       The only modules that name a kit macro or cell
                           ``sram_256x64``,
                           ``clock_gate``,
                           ``reset_sync``
=========================  ======================  ==========================================================

The engine runs three kinds of pass, one a cycle. A vertical pass filters one segment of a vertical span. A
horizontal pass filters one segment of a horizontal span. A crossing pass filters one crossing segment from
the 8x8 region around it, after the region's vertical edge has been filtered. Every region on an 8-row grid
line of a vertical span has two crossing passes, left and right.

Cycle 0 is the cycle in which the last beat that a pass needs is accepted.

=========  ================  ===================================================================
Cycle      Stage             Work
=========  ================  ===================================================================
1          Issue             The tracker issues the pass and drives the address to the macro pins,
                             or selects the direct path
2          Read              Strip and record read, bank select, engine input register
3          E1                Strength compares, gradients, QP average
4          E2                Strength, beta and tC, decision sums
5          E3                Decisions
6          E4                Filters, clipping, output select (no filter, strength 0, bypass side)
7, 8       Write-back        A horizontal segment's luma and chroma beats, or the vertical result
                             into its half-region buffer
=========  ================  ===================================================================

A crossing pass takes its region from its half-region buffer and from the vertical pass's E4 output, and
its beta and tC from its record, which the edge-parameter unit has processed ahead of time. The first
crossing pass enters E1 in cycle 7 and the second in cycle 8, and the region leaves in four beats in cycles
11 to 14. The decisions must stay inside E1 to E4, because the latency bound leaves one spare cycle.

Each vertical slot has two half-region buffers used by alternate regions. The completing vertical pass's own
half is forwarded from E4, and the tracker holds a slot's read while the half it would overwrite still has a
crossing pass queued. With one buffer a slot would overwrite rows ``8j-4`` to ``8j-1`` of region j before its
second crossing pass reads them.

The engine carries each side's bypass flag separately to its output select. The frozen design leaves the
whole edge unfiltered when either side is in bypass. A later change that keeps only the bypass side
unmodified is then a change of that select alone, and spare gates are placed beside the engine's output
stage and the edge-parameter unit for it.

Memories
--------

All macros are single-port ASAP7 fake RAMs. The first side of a segment to arrive is written, and the
second is filtered with it after one read. A segment therefore costs one write and one read in its bank
group, or one segment each two cycles for each group, which is the throughput target.

===========================  ==========================================  =================================
Group                        Macros                                      Holds
===========================  ==========================================  =================================
Horizontal lane k (0 to 3)   Strip banks H(2k) and H(2k+1), record       First sides of horizontal
                             macro Pk, all ``fakeram_256x128``           segments, 256 for each lane
Vertical group               Strip banks V0 to V3 (``fakeram_256x64``),  First sides of four vertical
                             record macro P4 (``fakeram_256x128``)       spans, 64 segments each
===========================  ==========================================  =================================

Horizontal lanes
~~~~~~~~~~~~~~~~

Segment s, which covers luma columns ``4s`` to ``4s+3``, lives in lane ``s mod 4`` at address ``s div 4``.
The four lanes hold 1,024 segments, which covers 4,096 luma columns.

=============  ====================================================================  ======
Macro          Word                                                                  Bits
=============  ====================================================================  ======
H(2k)          Luma columns 0 and 1 of the segment, four rows; Cb and Cr pair of     120
               chroma column 0, two rows
H(2k+1)        Luma columns 2 and 3, four rows; Cb and Cr pair of chroma column 1     120
Pk             The first side's record                                               123
=============  ====================================================================  ======

Vertical group
~~~~~~~~~~~~~~

Row r of a vertical span lives in bank ``r mod 4`` at address ``slot * 64 + (r div 4) mod 64``. Each slot
is a window of 64 segments (256 rows).

=============  ====================================================================  ======
Macro          Word                                                                  Bits
=============  ====================================================================  ======
Vj             Luma row j of the segment (four samples); chroma pair j, in the       60
               order Cb line 0, Cr line 0, Cb line 1, Cr line 1 for j = 0 to 3
P4             The first side's record, 64 for each slot                             123
=============  ====================================================================  ======

Unused bits are written as 0 and never read.

Bank access rule
~~~~~~~~~~~~~~~~

Each of the five bank groups (four lanes and the vertical group) gives one access a cycle, read or write,
and reads go first. A write that loses waits in the group's write register. Two ports whose first sides
reach one group in the same cycle are written one a cycle in either order, and the other side waits in its
assembler with its port's ``ready`` low if its skid buffer fills. When both sides of a segment complete in
one cycle, or the second completes while the first waits in a write register, both go straight to the
engine input register and the segment is neither written nor read.

A vertical side more than 63 segments ahead of the oldest unread segment of its slot is held by ``ready``
until that segment has been read. The window follows the read pointer, not the count of paired segments,
because a paired segment may wait for its read behind a stalled write-back port, and its stored side must
not be overwritten in the meantime. A span takes a free slot when its first side arrives and frees it when
the span is done. A span with no free slot waits.

The strip read is fixed at one cycle. The tracker drives the address in the issue cycle, and in the next
cycle the macro output passes the bank select and its wire into the engine input register.

Latency
-------

Segment latency is counted with ``wb_ready`` held high and no other traffic, from the acceptance of the
last beat that the segment's filtered samples depend on to the acceptance of the last write-back beat that
carries them. The bound is 15 cycles. The *Stitcher interface* specification, section Timing of a segment,
defines which beat that is for each kind of segment.

For a horizontal segment the samples depend only on its own two sides, and its luma beat is accepted in
cycle 7. Its chroma beat may wait up to four cycles for chroma of the following segments of its span, which
still leaves it inside the bound. A vertical segment's samples also depend on the other segment of its 8x8
region, because HEVC filters the region's horizontal edge after both of its vertical segments, and at a
tile crossing also on the far side of the horizontal boundary. Its latency is therefore counted from the
later of those arrivals. The crossing case is the longest: the region's last beat is accepted in cycle 14,
one cycle inside the bound.

The testbench also prints a literal figure, counted from each segment's own second side. It exceeds the
defined latency by the time that the other half of the region (or the far horizontal side) arrives later
than the segment itself. The stitcher cannot shorten that wait, since the samples it writes are not final
until the later arrival has been filtered.

Throughput
----------

Throughput counts boundary segments, vertical and horizontal, with each crossing segment of the tile
boundary counted once, in the steady window of the sustained workload. The workload is a 3840x2160
picture in a 2x2 grid with the corner at (1920, 1088) and all four streams busy. The target is 500 segments
each 1,000 cycles at ``LINES`` = 4. The testbench prints it as ``FIGURE segments_per_kcycle N``.

When every side in a window is vertical, three resources run at exactly the target rate. The vertical group
makes one write and one read for each segment, 1,000 accesses each 1,000 cycles. The engine makes two passes
for each segment (one vertical and one crossing), 1,000 passes each 1,000 cycles. The write-back port, as
derived below, sends 1,000 beats each 1,000 cycles. None of them may lose a cycle.

In the bench's vertical-only windows (run ``vertical_windows``) the design gives 500 and 502 segments each
1,000 cycles in the two 2x2 windows, and 461 in the four-column window, where the two middle ports also carry
the outer spans' second sides. A port's next side can be taken two cycles after its last one at the
earliest, and a region's crossing passes are reserved in fixed slots after its lower pass (only the right
one may yield a slot for one cycle), so the middle ports wait behind runs of those slots and lose about 9%
of their beats. The engine serves sides that waited in the previous cycle first, and a first side eight or
more segments ahead of its partner gives way at its write register to a side that is not so far ahead and
can go on at once: a horizontal side whose column has been read, or a vertical side that holds a slot or
can be given one. A side that waits for another port is never given way to, since the ports could then
wait on each other for good (bench run ``split_band``). A model of the four-column window's 12-cycle period
(``scripts/vertical_schedule.py``) finds no schedule that fills the engine while the left crossing pass
keeps its slot, also with a one-cycle port turnaround; one exists when the left pass may move one slot as
well.

Write-back load
~~~~~~~~~~~~~~~

Beats are packed by region and across segments. A region of two vertical segments leaves in four beats. A
horizontal segment leaves its luma in one beat, and its chroma in a beat that holds up to three segments of
one span. A span's segments complete at least three cycles apart, because each of its two ports takes three
beats a side, and a chroma beat leaves four cycles after its first slot is filled, or as soon as a segment of
another span comes out. In streaming work a chroma beat therefore holds one or two segments, and three only
after passes have bunched behind a stall. The crossing segments leave inside their crossing region.

The workload picture has 540 vertical segments (two spans of 272 and 268) and 960 horizontal segments (two
spans of 480, each with one crossing segment). The chroma count below is the one that the bench's workload
run printed (``write-back:`` line).

==========================  =========================================================  ==========
Beats                       Derivation                                                 Count
==========================  =========================================================  ==========
Interior regions            135 in the upper span and 133 in the lower, 4 beats each   1,072
Crossing region             One, 4 beats                                               4
Picture edge half regions   Top and bottom, 2 beats each                               4
Horizontal luma             960 segments less the 2 crossing segments                  958
Horizontal chroma           958 segments, 934 beats of one segment and 12 of two       946
Total                       For 1,500 segments                                         2,984
==========================  =========================================================  ==========

At 500 segments each 1,000 cycles the picture takes 3,000 cycles, so the port carries on average
2,984 / 3 = 995 beats each 1,000 cycles. The workload run took 3,051 cycles, an average of 978.

=============================  ========================  ==============================
Window                         Beats for each segment    Beats each 1,000 cycles
=============================  ========================  ==============================
Vertical sides only            2                         1,000
Horizontal sides only          2                         1,000
Whole 2x2 picture              2,984 / 1,500 = 1.99      995
=============================  ========================  ==============================

The port has no spare beat in a vertical-only or a horizontal-only window. Any beat lost to a late
``wb_ready`` would lower the rate for good, which is why ``wb_ready`` drives the load enable of the write-back register directly
instead of passing through a pin register.

Floorplan
---------

The core is a rectangle of width 1.6 times its height, sized so that standard cells and macros fill 56% of
it at the floorplan. Cells are counted after scan insertion. The sizes and margins are derived in the last
section from an estimate of the cell area, and the run records recompute them from the first synthesis.

.. code-block:: text

                              north: done_*
   +--------------------------------------------------------------------+
   |    | H0 H1 P0 | H2 H3 P1 | H4 H5 P2 | H6 H7 P3 |    north wall    |
   |    +----------------------------------------------+                |
   | in0     tracker, edge parameters                              in2  |
   | in1     transpose buffers    filter engine                    in3  |
   | scan    +------------+                        packer          scan |
   | 0-3     | V0 V2   P4 |                                        4-7  |
   |         | V1 V3      |                                             |
   +---------+------------+---------------------------------------------+
        south: vertical group west of centre, clk and rst_n at centre,
               scan_en, wb_* east of centre

* The north wall holds the four horizontal lanes, twelve macros flush with the north edge, lanes 0 to 3
  from west to east and each lane's three macros together. The macros are mirrored in pairs so that the pin
  edges (all pins are on one side, on M4) face a shared channel of about 8 um. The macros block M1 to M4
  only, so M5 to M7 cross over them.
* The vertical group stands flush with the south edge west of centre. V0 to V3 form two columns of two,
  facing each other across a channel, with P4 beside them and its pin edge toward the engine.
* The filter engine sits in the middle band below the wall, with the transpose buffers on the side of the
  vertical group. The tracker and the edge-parameter unit sit between the engine and the wall.
* Each ingress port has its registers at its pins on the west (cores 0 and 1) or east (cores 2 and 3) edge,
  below the wall. Write data reaches each macro group through a register stage placed beside the group,
  because both edges write every bank.
* The packer and the write-back pins are on the south edge east of centre. The ``done_*`` pins are on the
  north edge and are routed over the wall on M5 and above.
* The rows beside the macro pin edges keep room for the buffers that the macro inputs still need.

Macros and pins are placed by scripts that find them by name and by unit, not by coordinates typed in
by hand, so that a change of the outline moves them with it.

Clocking
--------

One clock tree from ``clk`` drives about 15,000 flops and the 17 macro clock pins. The macros join the
registers' tree, not a tree of their own, and their clock pins are balanced about 80 ps ahead of the
registers' mean arrival.

The early edge serves two paths. On the read path the macro's output is valid 240 ps after its clock (218 ps
in the typical-only model, derated by 10%), and the bank select, its wire and the engine input register's
setup must fit in the rest of the cycle. On the write and address paths the macros need 50 ps of input
hold. With the macro clock 80 ps early, data launched by a register at its own edge arrives at least 80 ps
after the macro's edge, which covers the hold and its 8 ps uncertainty without any buffer. Clocked with the
registers, the 2,090 macro inputs would need about 10,000 hold buffers. The cost is 80 ps less on the
paths into the macros. The margins are in the last section.

Registers on port paths stay within the sign-off limit of the mean clock arrival, because the port budgets
are counted from that mean. Register groups with a load enable are clocked through ``clock_gate``, an
integrated clock gate whose test enable is tied to ``scan_en``.

Reset
-----

``rst_n`` passes three synchronizer flops, and both its assertion and its release are synchronous, so the
clock must run during reset. The second stage's output, registered, forces every ``inN_ready``,
``wb_valid`` and ``done_valid`` low. The third stage resets the logic. The ports therefore close one cycle
before the logic enters reset and open one cycle after it leaves, and no beat is accepted or sent by logic
in reset.

Every register that holds state resets. Data registers behind a valid bit do not. The path from ``rst_n``
to the first flop is bounded at 1.0 ns and has no hold check.

Scan
----

Every flop except the three synchronizer flops is a scan flop. The flops form 8 chains, balanced within one
flop, so each chain holds about 1,875 flops and a shift takes about 18.75 us at 100 MHz. Chains 0 to 3 lie
west and chains 4 to 7 east of the vertical line that splits the flops in half. That line is not the middle
of the die: the half-region buffers (about 5,000 flops) lie on the vertical group's side, which puts about
10,380 flops west of the middle and 4,620 east.

The scan flops are swapped in after the floorplan, and the chains are stitched by location after a first
global placement. ASAP7's scan flop has only an inverted output, so each flop inverts the data it passes
on, and the shift simulation expects it. ``scan_en`` gets a buffer tree of its own.

Power grid
----------

======================  ===========================================================================
Layers                  Use
======================  ===========================================================================
M1, M2                  Rails along the standard-cell rows
M5, M6                  Straps; M5 straps over the macros reach their M4 supply pins
M7                      Straps joining M6 to the chip's grid
M8, M9                  Straps 1.6 um wide every 10 um for each supply, fed from the bumps
======================  ===========================================================================

The block is fed from the chip's bumps, taken as a VDD and a VSS bump each on a 50 um grid, the two grids
staggered by 25 um, with 16 um pads. M8 and M9 carry no signals, so their straps repeat every 10 um for
each supply, five times as often as the bumps. The layers' 2 um width limit rules out fewer, wider straps.
A 25 um stagger is an odd multiple of half the strap pitch, so every bump stands on a strap of its own
supply. Sign-off's power sources are points on the M9 strap under each pad, not whole straps, so that the
drop along M9 stays in the analysis.

The static drop must stay within 2% of the supply on each rail. The macro power is taken as 2.0 mW for each
``fakeram_256x128`` and 1.2 mW for each ``fakeram_256x64``, and the cells' power comes from the sustained
workload's activity. The vertical group is the densest load, near 1.4 W/mm2. With even straps the design
review estimated about 2.3% over it, so it gets the densest M5 and M6 straps. The IR limit is the block's own share. The chip's drop down to the bumps is budgeted outside it.

Sizes and margins
-----------------

The macro sizes are those of the kit's LEF views. The cell area is the architecture's estimate. It is
derived here from the flop count, and the run records recompute every figure below from the first
synthesis, after scan insertion.

=================================  ========================================================  ================
Quantity                           Derivation                                                Value
=================================  ========================================================  ================
``fakeram_256x128``                16.72 x 84.00 um                                          1,404.48 um2
``fakeram_256x64``                 16.72 x 42.00 um                                          702.24 um2
Macro area                         13 x 1,404.48 + 4 x 702.24                                21,067 um2
Scan flops (estimate)              15,000 x 0.3645 um2 (SDFHx1, 1.35 x 0.27 um)              5,470 um2
Other cells (estimate)             33,000 x 0.08 um2, between a NAND2xp5 and an AO22x1        2,640 um2
Cells after scan (estimate)        Sum of the two                                            8,100 um2
Core area                          (8,100 + 21,067) / 0.56                                   52,080 um2
Core height                        Square root of 52,080 / 1.6, to whole 0.27 um rows         180.4 um
Core width                         1.6 x 180.4                                               288.6 um
Macro share of the core            21,067 / 52,080                                           40%
Cell density outside macros        8,100 / (52,080 - 21,067)                                 26%
North wall                         12 x 16.72 + 6 channels x 8 um, by 84 um                  249 x 84 um
Vertical group                     3 x 16.72 + one 8 um channel, by 84 um                    58 x 84 um
Gap between wall and group         180.4 - 2 x 84                                            12.4 um
Macro inputs (clock aside)         13 x (8 + 128 + 2) + 4 x (8 + 64 + 2)                      2,090
Read path after macro output       1,000 + 80 - 240 - 30 ps, before the register's setup     810 ps
Paths into the macros              1,000 - 80 - 50 - 30 ps                                   840 ps
Macro hold margin                  80 - 50 - 8 ps, before the register's clock-to-output     22 ps
Macro power                        13 x 2.0 + 4 x 1.2 mW                                     30.8 mW
Vertical group power density       (4 x 1.2 + 2.0) mW over 58 x 84 um                        1.39 W/mm2
North wall power density           12 x 2.0 mW over 249 x 84 um                              1.15 W/mm2
IR budget                          2% of 0.70 V at the typical corner                        14 mV
Scan chain length                  15,000 / 8                                                1,875 flops
``wb_ready`` inside the block      1,000 - 500 - 30 ps, to about 290 load enables             470 ps
=================================  ========================================================  ================

Synthesis and the floorplan replace the estimates as follows. The flop count is higher than planned
because the region half-buffers, the write-back queue and the ingress skid buffers are held in flops. The
first column is the RTL frozen first, from which the outline was derived; the second is the RTL of the
freeze that stands, in the same outline.

=================================  ==============================  ==============================
Quantity                           RTL 26b991e                     RTL 110cf07
=================================  ==============================  ==============================
Standard cells after synthesis     92,603 (``LINES`` = 4)          91,466 (``LINES`` = 4)
Flops after the scan swap          24,575                          24,576
Cells after scan                   16,212 um2                      16,152 um2
Core                               326.592 x 204.120 um            326.592 x 204.120 um
Die                                328.752 x 206.280 um            328.752 x 206.280 um
Core area                          66,664 um2                      66,664 um2
Die area                           67,814 um2                      67,814 um2
Utilization at the floorplan       55.9%, 56.3% with the taps      55.8%, 56.3% with the taps
=================================  ==============================  ==============================

Choice of ``LINES``
-------------------

``LINES`` is set to 4. The other values that the architecture accepts were weighed by the part of the
block that they scale, the engine's lanes and its stage registers, since the region half-buffers, the
write-back queue, the tracker and the ingress do not depend on it. ``make unit-cells`` synthesizes the
engine and its parts alone at the slow corner.

=================================  ==============================
Unit at ``LINES`` = 4              Cells, synthesized alone
=================================  ==============================
``filter_engine``                  14,646
``luma_filter`` (one lane)         1,703
``chroma_filter`` (one lane)       215
``luma_decision``                  1,024
``edge_params``                    1,073
=================================  ==============================

At ``LINES`` = 2 the engine would lose two luma and two chroma lanes (3,836 cells) and half of the samples
in its four stage registers (960 flops), and gain a store for the decisions between a segment's two passes.
The block would then hold about 86,700 cells (from 91,466 at 4), still far above 48,000, and filter 250 segments each 1,000
cycles against the throughput target of 500. At ``LINES`` = 8 the block would grow by about the same amount
to about 101,000 cells, over the ceiling of 96,000, with no gain in throughput. These two counts are
estimates from the table above. The RTL implements ``LINES`` = 4 only, so neither was synthesized as a
whole block.

With the estimated outline, the wall leaves about 40 um of the width free, split between the north-west and north-east corners beside
the ingress ports. The 12.4 um between the wall and the vertical group is the narrowest gap in the core.
Cells may be placed there, and the signals between the two groups cross it on M5 to M7.

RTL freeze
----------

The RTL was frozen at commit 26b991e, the last RTL change that the first whole sign-off run called for.
From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit
message. One such change followed: a bench stimulus showed that the tracker took any picture number into
an empty table, which could deadlock, so commit 110cf07 takes configurations strictly in picture order as
the specification states. The freeze stands at that commit. The outline and the pins were frozen with it
at the values in the table above, and the floorplan script keeps them. The late change to the bypass rule is made as an ECO on the frozen design, not in this RTL.

Verification
------------

The testbench is written from the *Stitcher interface* specification against a reference model and
compares every sample that the stitcher writes, and every event, with the model's. Its sustained workload
prints the throughput and supplies the activity for the power analysis. Its latency run prints
``FIGURE latency_max_cycles N`` by the definition above, with the literal figure beside it. The design
review lists which run covers each finding.
