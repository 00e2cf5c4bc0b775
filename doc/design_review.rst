Design review
=============

The plan was reviewed by reading, before any design work, against the requirements. Concrete cases were
worked through it, and only faults that could be shown are listed, each with its failing case. Findings 1 to 12 come from the first round. Findings 13 to 18 come from a second round on
slices, T junctions, stalls and reset, which also withdrew part of the fix for finding 6. Every fix is in
the plan and in the *Stitcher interface* specification.

Bench runs are named by their ``+test`` argument. Flow figures are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 32 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``wb_ready`` registered at its pin. The write-back register picks its next beat from the previous
       cycle's ready, so a one-cycle drop of ready loses a beat, or every beat must be held two cycles
       (250 segments each 1,000 cycles).
     - Serious
     - ``wb_ready`` drives the load enable of the write-back register and its skid buffer directly, a
       stated exception to the pin-register rule, with 470 ps for its buffer tree.
     - ``test=ready_drops``; port timing at sign-off
   * - 2
     - A crossing region changes 60 luma and up to 24 chroma samples, which overflows a two-beat format
       for each segment. At 500 segments each 1,000 cycles the port then has no spare beat.
     - Serious
     - Beats packed by region and across segments: a region in four beats, the chroma of up to three
       horizontal segments of one span in one, which in streaming work holds one or two. The plan derives
       the port's load (1,000 beats each 1,000 cycles in a vertical-only or a horizontal-only window).
     - ``test=workload``
   * - 3
     - A vertical segment's latency, counted from its own second side, cannot meet 15 cycles. HEVC order
       makes its samples wait for the other half of its region, and at a tile crossing for the far
       horizontal side, which may arrive later.
     - Serious
     - Latency counted from the last arrival that the samples depend on. The literal figure is printed
       too, and the plan explains the difference.
     - ``test=latency``
   * - 4
     - Both sides of a segment complete in the same cycle. The first side's write lands two or three cycles
       later and the read waits for it, so the region leaves in cycle 16 or 17.
     - Serious
     - Both sides go from their assemblers, or from the write register, straight to the engine input
       register, with no write and no read. Reads take any free bank cycle.
     - ``test=latency`` (same-cycle sides on two ports), with an assertion that no read of a segment
       precedes its write
   * - 5
     - Reset in mid-traffic. ``inN_ready`` is still high in the first cycle of reset, so a beat is accepted
       and lost. ``wb_valid`` and ``done_valid`` behave alike.
     - Serious
     - Three-flop synchronizer. Stage two forces the handshake outputs low and stage three resets the
       logic, so the ports close one cycle before reset and open one cycle after it.
     - ``test=reset``
   * - 6
     - Five regions in a row owned by cores 0, 1, 2, 3 and 0. Core 3 fills its 256-row window waiting for
       core 0's second rectangle, back-pressure chains through cores 2, 1 and 0, and the block deadlocks
       in the first picture.
     - Serious
     - A configuration that gives a core a second rectangle is refused with an error event and its data
       discarded. The first round also refused two horizontal boundaries over one column; finding 13
       replaced that refusal.
     - ``test=refused``, each refused picture followed by a good one that completes
   * - 7
     - ``pps_cr_qp_offset`` = +5, QpY 37, intra edge. HEVC gives chroma tC 20, but one QpC taken from QpY
       gives 16, and a Cr step 400/600 filters to 416/584 instead of 420/580. Slice beta and tC offsets
       were also taken per picture.
     - Serious
     - The configuration carries the Cb and Cr QP offsets, and QpC and tC are derived for each component.
       Each record carries its slice's offsets, and those of the Q side are used.
     - ``test=qp_offsets``; the model's own check of the Cr case
   * - 8
     - 2x2 grid, corner at (1920, 1088). Core 1 sends its side of horizontal segment 480, a crossing
       segment whose pass waits for vertical segment 271, before its side of 271. The second side waits
       in the assembler, ``in1_ready`` stays low, and the side of 271 never arrives.
     - Serious
     - The second side of a crossing segment at a crossing point is accepted at once. Its record is kept
       beside the crossing buffer and its strip is dropped. Cores may interleave spans in any order.
     - ``test=corner_order``, both orders on every core
   * - 9
     - One region buffer for each slot. At full load a region's crossing passes get only every other E1
       slot, and the next vertical result overwrites rows ``8j-4`` to ``8j-1`` before the second crossing
       pass reads them, so the edge at row ``8j`` is filtered from the wrong rows.
     - Serious
     - Two half-region buffers for each slot, used by alternate regions. The completing vertical pass's
       half is forwarded from E4, and the tracker holds a read that would overwrite a half with a crossing
       pass still queued.
     - Testbench assertion on every region buffer; ``test=workload`` and ``test=two_pictures``
       against the model
   * - 10
     - The region buffers (about 5,000 flops) on the west side leave 10,380 flops west and 4,620 east, so
       chains confined to halves of the die cannot be balanced.
     - Minor
     - Chains split at the vertical line that halves the flop count.
     - Scan shift script through every chain, with the chain-length check
   * - 11
     - Configuration only on ``in0_``. Picture N+1's table waits behind core 0's data of picture N, and
       four pictures in flight on a 4x1 grid need more than four slots.
     - Minor
     - Every owner sends the configuration ahead of its own data, and the copies must agree. The next
       picture's spans wait for free slots instead of being refused.
     - ``test=two_pictures`` (cores at different speeds); ``test=refused`` (copies that differ)
   * - 12
     - About 2,000 macro inputs need 50 ps of hold at every corner, about 10,000 hold buffers if the macros
       are clocked with the registers. IR drop with one source point for each bump was estimated at about
       2.3% over the vertical group.
     - Minor
     - Macros clocked about 80 ps ahead of the registers. Power sources are points under each 16 um pad,
       and the vertical group gets the densest straps.
     - Run records: hold-buffer count after the clock tree, and the IR drop at sign-off
   * - 13
     - Four full-width slices. Every column has three horizontal boundaries over it, and refusing such a
       picture refuses a normal slice layout.
     - Serious
     - Accepted. Each column serves its boundaries one at a time, top to bottom in picture order, and the
       early side of a lower boundary is held by ``ready`` until the column is free.
     - ``test=slices_tiles``
   * - 14
     - Two slices of one picture, one allowing filtering across slices and one not. A single flag for the
       picture filters or skips the wrong edges.
     - Serious
     - Each record carries ``cross_ok``, set by the core from its slice, and the Q side's is used.
     - ``test=qp_offsets`` (per-slice ``cross_ok``)
   * - 15
     - T junction. One half of the crossing region has no vertical span, so neither a vertical side nor a
       vertical result supplies it.
     - Serious
     - That half comes from the horizontal strips of the region that contains it, kept in the crossing
       buffer.
     - ``test=slices_tiles``
   * - 16
     - One side of a vertical span runs ahead while the write-back port stalls. If the 64-segment window
       follows the segments received on both sides, a paired segment still waiting for its read has its
       stored side overwritten.
     - Serious
     - The window follows the oldest unread segment of the slot, so a side is held until the address it
       would write has been read.
     - ``test=ready_drops``, with ``wb_ready`` held low while one side of a vertical span runs 64 segments
       ahead
   * - 17
     - Reset with the cores out of step. One core restarts with a new picture while another is still
       sending the old one, and sides of different pictures are paired.
     - Serious
     - The picture sequence number is in every configuration and record, and only equal numbers pair.
       After reset each port discards beats until a configuration beat 0, and a picture whose
       configuration an owner skipped is dropped (code 4).
     - ``test=reset`` (cores out of step)
   * - 18
     - A span's done event sent when its last filter pass completes, while its beats still wait behind a
       stalled ``wb_ready``. The frame store is read before the samples are written.
     - Serious
     - The done tag travels with the span's last beat, and the event is made when that beat is accepted.
     - ``test=last_beat_hold``
   * - 19
     - Two regions stacked beside one region of the full height. The crossing segment on the tall region's
       side lies inside that region and belongs to no horizontal span, so no side carries its parameters.
     - Serious
     - Refused with code 3. The rule is in the specification; supporting the layout is an open item.
     - ``test=refused`` (column beside a stack)
   * - 20
     - Found by the message model. A core between two horizontal spans sends its lower span's side of a
       column first while the column still serves the upper span. Its side is held, and its own upper side
       waits behind it.
     - Serious
     - The specification requires the upper span's side of a column first, which top-to-bottom decoding
       gives.
     - ``make model`` (message model); ``test=slices_tiles`` sends the order required
   * - 21
     - Found by the pipeline model. Lower vertical passes of two spans issued one cycle apart want the
       engine's first stage for two crossing passes in one cycle.
     - Serious
     - The tracker issues a lower pass only when both of its crossing cycles are free.
     - ``make model`` (pipeline model, at 8 credits); assertion in the engine on both inputs valid
   * - 22
     - Found by the testbench after the RTL freeze. With the picture table empty, picture 6 of cores 1 and
       3 arrives before picture 5 of cores 0 and 2. The tracker took any number into an empty table, so it
       took picture 6, then picture 7 of all four cores, which waits for cores 0 and 2 while they are held
       behind picture 5.
     - Serious
     - The tracker takes configurations strictly in picture order after the first one following a reset,
       as the specification states. A copy that is not later than the last picture taken is dropped with
       code 4, because only a core that was behind at a reset can send one.
     - ``test=two_pictures`` (picture 6 before picture 5); ``test=reset`` (a stale copy after a reset)
