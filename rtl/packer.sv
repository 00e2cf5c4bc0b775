// Write-back packer

module packer
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_open,
  input  logic        scan_en,
  input  engine_out_t result,
  input  logic        wb_ready,
  output logic        wb_valid,
  output logic [255:0] wb_data,
  output logic [1:0]  wb_kind,
  output logic [9:0]  wb_x,
  output logic [9:0]  wb_y,
  output logic [1:0]  wb_beat,
  output logic [2:0]  wb_mask,
  output logic [3:0]  wb_pic,
  output logic [1:0]  credit_return,
  output logic [1:0]  ack_valid,
  output done_tag_t [1:0] ack_tag
);

  localparam int SLOT_BITS = 8 * SAMPLE_BITS;

  function automatic logic [SAMPLE_BITS-1:0] sample(strip_t strip, int index);
    return strip[SAMPLE_BITS*index +: SAMPLE_BITS];
  endfunction

  // Quadrant from a crossing-layout half, counted up from the edge (upper) or down from it (lower)
  function automatic logic [STRIP_BITS-1:0] quadrant(strip_t strip, logic upper);
    logic [STRIP_BITS-1:0] value;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        value[SAMPLE_BITS*(4*row+column) +: SAMPLE_BITS] = sample(strip, 4*column + (upper ? 3 - row : row));
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        value[SAMPLE_BITS*(16+2*row+column) +: SAMPLE_BITS] = sample(strip, 16 + 2*column + (upper ? 1 - row : row));
        value[SAMPLE_BITS*(20+2*row+column) +: SAMPLE_BITS] = sample(strip, 20 + 2*column + (upper ? 1 - row : row));
      end
    end
    return value;
  endfunction

  // Horizontal luma rows p2 to q2
  function automatic logic [STRIP_BITS-1:0] luma_rows(strip_t p_strip, strip_t q_strip);
    logic [STRIP_BITS-1:0] value;
    for (int row = 0; row < 6; row++) begin
      for (int column = 0; column < 4; column++) begin
        value[SAMPLE_BITS*(4*row+column) +: SAMPLE_BITS] = (row < 3) ? sample(p_strip, 4*column + 2 - row) : sample(q_strip, 4*column + row - 3);
      end
    end
    return value;
  endfunction

  // Horizontal chroma rows p0 and q0 of one segment
  function automatic logic [SLOT_BITS-1:0] chroma_slot(strip_t p_strip, strip_t q_strip);
    logic [SLOT_BITS-1:0] value;
    for (int component = 0; component < 2; component++) begin
      for (int column = 0; column < 2; column++) begin
        value[SAMPLE_BITS*(4*component+column) +: SAMPLE_BITS] = sample(p_strip, 16 + 4*component + 2*column);
        value[SAMPLE_BITS*(4*component+2+column) +: SAMPLE_BITS] = sample(q_strip, 16 + 4*component + 2*column);
      end
    end
    return value;
  endfunction

  // Decode the result
  logic horizontal;
  logic crossing;
  logic top_edge;
  logic bottom_edge;
  logic region;

  assign horizontal = result.valid && result.kind == PASS_H;
  assign crossing = result.valid && result.kind == PASS_XING;
  assign top_edge = result.valid && result.kind == PASS_V && result.tag.vdest == VDEST_TOP_EDGE;
  assign bottom_edge = result.valid && result.kind == PASS_V && result.tag.vdest == VDEST_BOTTOM_EDGE;
  assign region = crossing || top_edge || bottom_edge;

  // Form the two quadrant beats of a region result
  strip_t edge_upper_left;
  strip_t edge_upper_right;
  strip_t edge_lower_left;
  strip_t edge_lower_right;

  transpose_half #(
    .LOWER(1'b0)
  ) u_edge_upper (
    .rows_p(result.p_strip),
    .rows_q(result.q_strip),
    .left(edge_upper_left),
    .right(edge_upper_right)
  );

  transpose_half #(
    .LOWER(1'b1)
  ) u_edge_lower (
    .rows_p(result.p_strip),
    .rows_q(result.q_strip),
    .left(edge_lower_left),
    .right(edge_lower_right)
  );

  wb_entry_t first_quadrant;
  wb_entry_t second_quadrant;

  always_comb begin
    first_quadrant = '0;
    first_quadrant.kind = WB_REGION;
    first_quadrant.x = result.tag.x;
    first_quadrant.y = bottom_edge ? result.tag.y + 10'd1 : result.tag.y;
    first_quadrant.pic = result.tag.pic;
    second_quadrant = first_quadrant;
    second_quadrant.done0 = result.tag.done0;
    second_quadrant.done1 = result.tag.done1;
    if (crossing) begin
      first_quadrant.beat = {result.tag.xing_right, 1'b0};
      second_quadrant.beat = {result.tag.xing_right, 1'b1};
      first_quadrant.data = quadrant(result.p_strip, 1'b1);
      second_quadrant.data = quadrant(result.q_strip, 1'b0);
    end else if (top_edge) begin
      first_quadrant.beat = 2'd1;
      second_quadrant.beat = 2'd3;
      first_quadrant.data = quadrant(edge_lower_left, 1'b0);
      second_quadrant.data = quadrant(edge_lower_right, 1'b0);
    end else begin
      first_quadrant.beat = 2'd0;
      second_quadrant.beat = 2'd2;
      first_quadrant.data = quadrant(edge_upper_left, 1'b1);
      second_quadrant.data = quadrant(edge_upper_right, 1'b1);
    end
  end

  // Form the horizontal luma beat
  wb_entry_t luma_beat;

  always_comb begin
    luma_beat = '0;
    luma_beat.kind = WB_HLUMA;
    luma_beat.x = result.tag.x;
    luma_beat.y = result.tag.y;
    luma_beat.pic = result.tag.pic;
    luma_beat.data = luma_rows(result.p_strip, result.q_strip);
  end

  // Open chroma beat: up to three consecutive segments of one span
  logic merge_valid;
  logic [1:0] merge_count;
  logic [1:0] merge_age;
  logic [9:0] merge_x;
  logic [10:0] merge_next_x;
  logic [9:0] merge_y;
  logic [3:0] merge_pic;
  logic [SLOT_BITS-1:0] merge_slot [3];
  done_tag_t merge_done0;
  done_tag_t merge_done1;

  logic [SLOT_BITS-1:0] new_slot;
  logic next_segment;
  logic merge;
  logic flush_merged;
  logic flush_open;
  logic open_new;

  assign new_slot = chroma_slot(result.p_strip, result.q_strip);
  // Count the next column in 11 bits, so that column 0 of another span on the row never follows column 4,092
  assign next_segment = merge_pic == result.tag.pic && merge_y == result.tag.y
                        && merge_next_x == {1'b0, result.tag.x};
  assign merge = horizontal && merge_valid && next_segment;

  // Flush when full, on a segment of another span, or three cycles after the first slot (seen on the port a cycle later)
  assign flush_merged = merge && (merge_count == 2'd2 || merge_age == 2'd3);
  assign flush_open = merge_valid && !merge && (horizontal || merge_age == 2'd3);
  assign open_new = horizontal && !merge;

  // Merged beat, with the current segment in its next slot
  wb_entry_t chroma_beat;

  always_comb begin
    chroma_beat = '0;
    chroma_beat.kind = WB_HCHROMA;
    chroma_beat.x = merge_x;
    chroma_beat.y = merge_y;
    chroma_beat.pic = merge_pic;
    chroma_beat.done0 = merge_done0;
    chroma_beat.done1 = merge_done1;
    for (int slot = 0; slot < 3; slot++) begin
      if (2'(slot) < merge_count) begin
        chroma_beat.mask[slot] = 1'b1;
        chroma_beat.data[SLOT_BITS*slot +: SLOT_BITS] = merge_slot[slot];
      end
    end
  end

  wb_entry_t merged_beat;

  always_comb begin
    merged_beat = chroma_beat;
    for (int slot = 0; slot < 3; slot++) begin
      if (merge_count == 2'(slot)) begin
        merged_beat.mask[slot] = 1'b1;
        merged_beat.data[SLOT_BITS*slot +: SLOT_BITS] = new_slot;
      end
    end
    if (result.tag.done0.valid) begin
      merged_beat.done0 = result.tag.done0;
    end
    if (result.tag.done1.valid) begin
      merged_beat.done1 = result.tag.done1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_count <= 2'd0;
      merge_age <= 2'd0;
    end else if (open_new) begin
      merge_valid <= 1'b1;
      merge_count <= 2'd1;
      merge_age <= 2'd1;
    end else if (flush_merged || flush_open) begin
      merge_valid <= 1'b0;
      merge_count <= 2'd0;
      merge_age <= 2'd0;
    end else if (merge_valid) begin
      merge_count <= merge_count + 2'(merge);
      merge_age <= merge_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      merge_x <= result.tag.x;
      merge_next_x <= {1'b0, result.tag.x} + 11'd1;
      merge_y <= result.tag.y;
      merge_pic <= result.tag.pic;
      merge_done0 <= result.tag.done0;
      merge_done1 <= result.tag.done1;
    end else if (merge) begin
      merge_next_x <= merge_next_x + 11'd1;
      merge_done0 <= merged_beat.done0;
      merge_done1 <= merged_beat.done1;
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_merge_slot
    always_ff @(posedge clk) begin
      if ((open_new && slot == 0) || (merge && merge_count == 2'(slot))) begin
        merge_slot[slot] <= new_slot;
      end
    end
  end

  // Order this cycle's beats: the open chroma beat, luma, the merged chroma beat, then quadrants
  logic [1:0] push_count;
  wb_entry_t push_entry [3];

  assign push_count = 2'(flush_open) + 2'(horizontal) + 2'(flush_merged) + (region ? 2'd2 : 2'd0);

  always_comb begin
    if (flush_open) begin
      push_entry[0] = chroma_beat;
    end else if (horizontal) begin
      push_entry[0] = luma_beat;
    end else begin
      push_entry[0] = first_quadrant;
    end

    if (flush_open) begin
      push_entry[1] = horizontal ? luma_beat : first_quadrant;
    end else begin
      push_entry[1] = horizontal ? merged_beat : second_quadrant;
    end

    push_entry[2] = second_quadrant;
  end

  // Queue and output register
  logic out_valid;
  logic accepted;
  wb_entry_t out_entry;

  writeback_queue u_queue (
    .clk(clk),
    .rst(rst),
    .port_open(port_open),
    .scan_en(scan_en),
    .push_count(push_count),
    .push_entry(push_entry),
    .wb_ready(wb_ready),
    .out_valid(out_valid),
    .out_entry(out_entry),
    .accepted(accepted)
  );

  // Drive wb_valid straight from its register, which the second reset stage clears
  assign wb_valid = out_valid;
  assign wb_data = {16'd0, out_entry.data};
  assign wb_kind = out_entry.kind;
  assign wb_x = out_entry.x;
  assign wb_y = out_entry.y;
  assign wb_beat = out_entry.beat;
  assign wb_mask = out_entry.mask;
  assign wb_pic = out_entry.pic;

  // Return a credit for each accepted beat and each chroma segment merged into an earlier beat
  // A span's done tags ride on the last beat that carries its samples: a region's last quadrant
  // or a horizontal segment's chroma beat, which always leaves after its luma beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 2'd0;
      ack_valid <= 2'b00;
    end else begin
      credit_return <= 2'(accepted) + 2'(merge);
      ack_valid <= {accepted && out_entry.done1.valid, accepted && out_entry.done0.valid};
    end
  end

  always_ff @(posedge clk) begin
    ack_tag[0] <= out_entry.done0;
    ack_tag[1] <= out_entry.done1;
  end

  // Check that merging never drops a done tag
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(merge && ((result.tag.done0.valid && merge_done0.valid) || (result.tag.done1.valid && merge_done1.valid))))
        else $error("two done tags meet in one chroma beat slot");
    end
  end

endmodule
